// Memory clock checks of Troyes-MJE 8K
`timescale 1ns/1ps

bind fakeram_256x128 mje_tb_macro_clock_check u_clock_check (
  .clock  (clk),
  .enable (ce_in)
);

// BIST runs as the bench sees them
// The bench opens a run at the edge that takes an accepted BIST_START and
// closes it at the edge that takes the STATUS answer with the done bit. Both
// change a quarter period after the edge, where no macro clock rises.
package mje_8k_tb_bist_runs;
  // March C- operations a word, element by element
  localparam int ELEMENTS = 6;
  localparam int READS[ELEMENTS] = '{0, 1, 1, 1, 1, 1};
  localparam int WRITES[ELEMENTS] = '{1, 1, 1, 1, 1, 0};

  int runs = 0;
  int start_edge = 0;
  int end_edge = 0;
  bit open = 1'b0;
  bit settled = 1'b0;
  bit cut = 1'b0;
  int ends = 0;

  // first edge of the run that writes every 256-word macro at once
  int wide_macros = 0;
  realtime write_time = -1.0;
  int writers = 0;
  realtime march_time = -1.0;

  function automatic int march_count(int words, bit reads, bit writes);
    int count;
    count = 0;
    for (int element = 0; element < ELEMENTS; element++) begin
      if (reads) count += words * READS[element];
      if (writes) count += words * WRITES[element];
    end
    return count;
  endfunction

  function automatic void start(int edge_now, bit earlier_done);
    runs++;
    start_edge = edge_now;
    open = 1'b1;
    settled = earlier_done;
    cut = 1'b0;
    write_time = -1.0;
    writers = 0;
    march_time = -1.0;
  endfunction

  function automatic void finish(int edge_now, bit by_reset);
    if (!open) return;
    end_edge = edge_now;
    open = 1'b0;
    cut = by_reset;
    ends++;
  endfunction

  function automatic void note_write(realtime now);
    if (now != write_time) begin
      write_time = now;
      writers = 0;
    end
    writers++;
    if (writers == wide_macros && march_time < 0.0) march_time = now;
  endfunction
endpackage

// enabled edges of one macro pin in each BIST run
module mje_8k_tb_bist_enable_count #(
  parameter string PIN = "ce_in",
  parameter int WORDS = 256,
  parameter bit READS = 1'b1,
  parameter bit WRITES = 1'b1
) (
  input logic clock,
  input logic enable,
  input logic write
);

  int expected;
  int run = 0;
  realtime edges[$];
  realtime from_time;
  int count;
  string origin;

  initial begin
    expected = mje_8k_tb_bist_runs::march_count(WORDS, READS, WRITES);
    if (WORDS == 256) mje_8k_tb_bist_runs::wide_macros++;
  end

  // The pins are taken as sampled before the edge, as in the clock check.
  clocking sample @(posedge clock);
    input enable;
    input write;
  endclocking

  always @(sample) begin
    if (mje_8k_tb_bist_runs::open && sample.enable === 1'b1) begin
      if (run != mje_8k_tb_bist_runs::runs) begin
        run = mje_8k_tb_bist_runs::runs;
        edges.delete();
      end
      edges.push_back($realtime);
      if (WORDS == 256 && sample.write === 1'b1) mje_8k_tb_bist_runs::note_write($realtime);
    end
  end

  // A start taken while earlier rows or payload writes may still use the
  // memories is counted from March C-'s first write, which reaches every
  // 256-word macro at one edge and which no other traffic can match, since
  // the map is written only in a merge and the payload one bank at a time.
  // A reset in the middle of a run leaves no count to compare.
  always @(mje_8k_tb_bist_runs::ends) begin
    if (mje_8k_tb_bist_runs::ends > 0 && !mje_8k_tb_bist_runs::cut) begin
      if (run != mje_8k_tb_bist_runs::runs) edges.delete();
      if (mje_8k_tb_bist_runs::settled) begin
        from_time = 0.0;
        origin = "the start";
      end else begin
        from_time = mje_8k_tb_bist_runs::march_time;
        origin = "the first write";
      end
      count = 0;
      foreach (edges[i]) begin
        if (from_time >= 0.0 && edges[i] >= from_time) count++;
      end
      if (count != expected) begin
        $error("%m: BIST run %0d (edges %0d to %0d, counted from %s): %s high at %0d clock edges, March C- gives %0d",
               mje_8k_tb_bist_runs::runs, mje_8k_tb_bist_runs::start_edge, mje_8k_tb_bist_runs::end_edge,
               origin, PIN, count, expected);
      end
    end
  end

endmodule

// The macro models stand in the RTL and the netlists alike, so the counts
// are bound to them rather than to the wrappers.
bind fakeram_256x64 mje_8k_tb_bist_enable_count #(.PIN("ce_in")) u_bist_enable_count (
  .clock  (clk),
  .enable (ce_in),
  .write  (we_in)
);

bind fakeram_256x128 mje_8k_tb_bist_enable_count #(.PIN("ce_in")) u_bist_enable_count (
  .clock  (clk),
  .enable (ce_in),
  .write  (we_in)
);

bind fakeregfile_128x64 mje_8k_tb_bist_enable_count #(.PIN("ren_in"), .WORDS(128), .WRITES(1'b0))
  u_bist_read_count (
  .clock  (rclk),
  .enable (ren_in),
  .write  (1'b0)
);

bind fakeregfile_128x64 mje_8k_tb_bist_enable_count #(.PIN("wen_in"), .WORDS(128), .READS(1'b0))
  u_bist_write_count (
  .clock  (wclk),
  .enable (wen_in),
  .write  (1'b0)
);
