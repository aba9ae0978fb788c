// Payload bank read tag and two-entry result buffer.
// The macro's read data cannot be held back, so a read is granted only while
// the buffer will hold at most one result at the end of the cycle, counting
// the head that leaves now and the read in flight. The head leaves when its
// return bus takes it.
module mje_lookup_payload_result
  import mje_part_pkg::*;
#(
  parameter  int TAG_BITS = 7
)
(
  input  logic                clk,
  input  logic                rst,

  input  logic                grant,
  input  logic [TAG_BITS-1:0] grant_tag,
  input  logic [PAYLOAD_ENTRY_BITS-1:0] grant_entry,
  output logic                room,
  input  logic [PAYLOAD_WORD_BITS-1:0] read_data,
  input  logic                semi_join,

  output logic                head_valid,
  output logic [TAG_BITS-1:0] head_tag,
  output logic                head_presence,
  output logic [30:0]         head_payload,
  input  logic                taken
);

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic                presence;
    logic [30:0]         payload;
  } result_t;

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic [PAYLOAD_ENTRY_BITS-1:0] read_entry;
  logic [31:0]         selected;
  result_t             arriving;

  result_t [1:0]       entry;
  logic [1:0]          count;
  logic [1:0]          kept;

  // read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_tag <= grant_tag;
      read_entry <= grant_entry;
    end
  end

  // entry select, payload cleared for a semi-join
  always_comb begin
    selected = read_data[31:0];
    for (int e = 1; e < PAYLOAD_ENTRIES; e++) begin
      if (read_entry == PAYLOAD_ENTRY_BITS'(e)) begin
        selected = read_data[32*e +: 32];
      end
    end
  end
  assign arriving = '{tag: read_tag, presence: selected[31], payload: semi_join ? 31'd0 : selected[30:0]};

  // shift buffer, head in entry 0
  assign kept = count - 2'(taken);
  assign room = (kept + 2'(read_valid)) <= 2'd1;

  always_ff @(posedge clk) begin
    if (read_valid & (kept == 2'd0)) begin
      entry[0] <= arriving;
    end else if (taken) begin
      entry[0] <= entry[1];
    end
    if (read_valid & (kept == 2'd1)) begin
      entry[1] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= kept + 2'(read_valid);
    end
  end

  assign head_valid = count != '0;
  assign head_tag = entry[0].tag;
  assign head_presence = entry[0].presence;
  assign head_payload = entry[0].payload;

endmodule
