// Map builder: gathers retired probe entries into map words.
// A group of 32 probe codes fills one word in each of the 8 banks. Bank b's word
// is written as soon as entry 24+b of the group arrives, so the accumulator is
// reused at once without a second buffer. After the last probe entry the rest of
// a partial group is written with zeros in its unused entries.
module mje_merge_map
  import mje_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,

  input  logic        retire_valid,
  input  logic        retire_match,
  input  logic [BUILD_CODE_BITS-1:0] retire_code,
  input  logic        retire_last,

  output logic        map_wr_valid,
  output logic [2:0]  map_wr_bank,
  output logic [7:0]  map_wr_word,
  output logic [63:0] map_wr_data,

  output logic        busy
);

  logic        entry_valid;
  logic [15:0] entry_value;
  logic        entry_last;
  logic [12:0] entry_index;
  logic [15:0] group [32];

  logic        flushing;
  logic [2:0]  flush_bank;
  logic [7:0]  flush_word;
  logic [4:0]  flush_limit;

  logic        word_done;
  logic [2:0]  select_bank;
  logic [15:0] stored [4];
  logic [63:0] flush_data;

  // retired entry
  always_ff @(posedge clk) begin
    if (rst | start) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      entry_value <= retire_match ? {1'b1, (15 - BUILD_CODE_BITS)'(0), retire_code} : 16'h0000;
      entry_last <= retire_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      entry_index <= '0;
    end else if (entry_valid) begin
      entry_index <= entry_index + 13'd1;
    end
  end

  // accumulator
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      group[entry_index[4:0]] <= entry_value;
    end
  end

  assign word_done = entry_valid & (entry_index[4:3] == 2'd3);
  assign select_bank = flushing ? flush_bank : entry_index[2:0];

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      stored[entry] = group[{2'(entry), select_bank}];
      flush_data[16*entry +: 16] = ({2'(entry), flush_bank} <= flush_limit) ? stored[entry] : 16'h0000;
    end
  end

  // partial group
  always_ff @(posedge clk) begin
    if (rst | start) begin
      flushing <= 1'b0;
    end else if (entry_valid & entry_last & (entry_index[4:0] != 5'd31)) begin
      flushing <= 1'b1;
    end else if (flush_bank == 3'd7) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid & entry_last) begin
      flush_bank <= word_done ? entry_index[2:0] + 3'd1 : 3'd0;
      flush_word <= entry_index[12:5];
      flush_limit <= entry_index[4:0];
    end else if (flushing) begin
      flush_bank <= flush_bank + 3'd1;
    end
  end

  // map write
  always_ff @(posedge clk) begin
    if (rst | start) begin
      map_wr_valid <= 1'b0;
    end else begin
      map_wr_valid <= word_done | flushing;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done | flushing) begin
      map_wr_bank <= select_bank;
      map_wr_word <= flushing ? flush_word : entry_index[12:5];
      map_wr_data <= flushing ? flush_data : {entry_value, stored[2], stored[1], stored[0]};
    end
  end

  assign busy = entry_valid | flushing | map_wr_valid;

endmodule
