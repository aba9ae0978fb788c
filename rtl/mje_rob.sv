// Reorder buffer of ROB_ROWS rows of LANES entries, retired in order.
// The lane stage sets up each row and marks lanes without a lookup done, the
// map stage marks no-match lanes done, and the payload results arrive on one
// return bus for each lane and slot group, so an entry loads its bus without
// a select. The oldest row leaves once all its entries are done, through the
// compactor into the port register, or silently if it has no result.
module mje_rob
  import mje_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_ROWS),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int TAG_BITS = SLOT_BITS + LANE_BITS,
  localparam int ROWS_BITS = $clog2(ROB_ROWS + 1)
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        slot_take,
  output logic                        slot_free,
  output logic [SLOT_BITS-1:0]        slot_next,
  output logic                        empty,
  output logic [SLOT_BITS-1:0]        head,

  input  logic                        init_valid,
  input  logic [SLOT_BITS-1:0]        init_slot,
  input  logic [LANES-1:0]            init_done,
  input  logic [31:0]                 init_row,

  input  logic [7:0]                  map_done_valid,
  input  logic [7:0][TAG_BITS-1:0]    map_done_tag,

  input  logic [LANES-1:0][3:0]                  bus_valid,
  input  logic [LANES-1:0][3:0][SLOT_BITS-3:0]   bus_row,
  input  logic [LANES-1:0][3:0]                  bus_presence,
  input  logic [LANES-1:0][3:0][30:0]            bus_payload,

  output logic                        retire_valid,
  input  logic                        retire_ready,
  output logic [31:0]                 retire_row,
  output logic [LANES-1:0]            retire_mask,
  output logic [LANES-1:0][30:0]      retire_payload
);

  logic [SLOT_BITS-1:0]                   tail;
  logic [ROWS_BITS-1:0]                   rows;

  logic [ROB_ROWS-1:0]                    live;
  logic [ROB_ROWS-1:0][LANES-1:0]         done;
  logic [ROB_ROWS-1:0][LANES-1:0]         result;
  logic [ROB_ROWS-1:0][31:0]              first_row;
  logic [ROB_ROWS-1:0][LANES-1:0][30:0]   payload;

  logic [ROB_ROWS-1:0]                    complete;
  logic                                   head_complete;
  logic                                   head_results;
  logic                                   retire;

  function automatic logic [SLOT_BITS-1:0] next_slot(logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(ROB_ROWS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // allocation
  assign slot_free = rows < ROWS_BITS'(ROB_ROWS);
  assign slot_next = tail;
  assign empty = rows == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      rows <= '0;
    end else begin
      if (slot_take) begin
        tail <= next_slot(tail);
      end
      if (retire) begin
        head <= next_slot(head);
      end
      rows <= rows + ROWS_BITS'(slot_take) - ROWS_BITS'(retire);
    end
  end

  // rows
  for (genvar s = 0; s < ROB_ROWS; s++) begin : row
    logic        set_up;
    logic        row_clk;
    logic [31:0] row_number;

    assign set_up = init_valid & (init_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        live[s] <= 1'b0;
      end else if (set_up) begin
        live[s] <= 1'b1;
      end else if (retire & (head == SLOT_BITS'(s))) begin
        live[s] <= 1'b0;
      end
    end

    mje_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_up),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_number <= init_row;
    end

    assign first_row[s] = row_number;

    assign complete[s] = live[s] & (&done[s]);

    // entries
    for (genvar l = 0; l < LANES; l++) begin : lane
      localparam logic [TAG_BITS-1:0] TAG = {SLOT_BITS'(s), LANE_BITS'(l)};

      logic        mapped;
      logic        written;
      logic        presence;
      logic [30:0] data;
      logic        entry_clk;
      logic [30:0] stored_data;

      always_comb begin
        mapped = 1'b0;
        for (int m = 0; m < 8; m++) begin
          mapped = mapped | (map_done_valid[m] & (map_done_tag[m] == TAG));
        end
      end

      assign written = bus_valid[l][s % 4] & (bus_row[l][s % 4] == (SLOT_BITS - 2)'(s / 4));
      assign presence = bus_presence[l][s % 4];
      assign data = bus_payload[l][s % 4];

      always_ff @(posedge clk) begin
        if (set_up) begin
          done[s][l] <= init_done[l];
          result[s][l] <= 1'b0;
        end else begin
          if (mapped | written) begin
            done[s][l] <= 1'b1;
          end
          if (written) begin
            result[s][l] <= presence;
          end
        end
      end

      mje_clock_gate u_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= data;
      end

      assign payload[s][l] = stored_data;
    end
  end

  // in-order retire
  assign head_complete = complete[head];
  assign head_results = |result[head];
  assign retire = head_complete & (~head_results | retire_ready);

  assign retire_valid = head_complete & head_results;
  assign retire_row = first_row[head];
  assign retire_mask = result[head] & {LANES{head_complete}};
  assign retire_payload = payload[head];

endmodule
