// Map bank output buffer with its read credits.
// A granted read lands in the buffer one cycle later and cannot be held back,
// so a read is granted only while a buffer slot is free for it, counting the
// read in flight. The head leaves for crossbar 2, or as a done-only write
// when the code has no match.
module mje_lookup_map_buffer
  import mje_pkg::*, mje_part_pkg::*;
#(
  parameter  int TAG_BITS = 7,
  localparam int COUNT_BITS = $clog2(MAP_OUT_DEPTH + 1)
)
(
  input  logic                clk,
  input  logic                rst,

  input  logic                grant,
  input  logic [TAG_BITS-1:0] grant_tag,
  input  logic [1:0]          grant_entry,
  output logic                credit,

  input  logic [63:0]         read_data,

  output logic                head_valid,
  output logic                head_match,
  output logic [BUILD_CODE_BITS-1:0] head_code,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                pop
);

  typedef struct packed {
    logic                match;
    logic [BUILD_CODE_BITS-1:0] code;
    logic [TAG_BITS-1:0] tag;
  } buffer_entry_t;

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic [1:0]          read_entry;

  logic [15:0]         selected;
  buffer_entry_t       arriving;

  buffer_entry_t [MAP_OUT_DEPTH-1:0] entry;
  logic [COUNT_BITS-1:0]             count;
  logic [COUNT_BITS-1:0]             kept;
  logic [COUNT_BITS-1:0]             credits;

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

  // entry select
  assign selected = read_data[16*read_entry +: 16];
  assign arriving = '{match: selected[15], code: selected[BUILD_CODE_BITS-1:0], tag: read_tag};

  // shift buffer, head in entry 0
  assign kept = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < MAP_OUT_DEPTH; i++) begin
      if (read_valid & (kept == COUNT_BITS'(i))) begin
        entry[i] <= arriving;
      end else if (pop & (i < MAP_OUT_DEPTH - 1)) begin
        entry[i] <= entry[(i < MAP_OUT_DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      credits <= COUNT_BITS'(MAP_OUT_DEPTH);
    end else begin
      count <= kept + COUNT_BITS'(read_valid);
      credits <= credits - COUNT_BITS'(grant) + COUNT_BITS'(pop);
    end
  end

  assign credit = credits != '0;

  assign head_valid = count != '0;
  assign head_match = entry[0].match;
  assign head_code = entry[0].code;
  assign head_tag = entry[0].tag;

endmodule
