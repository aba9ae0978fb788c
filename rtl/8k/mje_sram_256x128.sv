// 256x128 single-port payload bank with its BIST collar.
// In BIST the collar drives the macro pins from the broadcast test bus and
// compares every read against the expected background one cycle later. The
// fail flag is sticky until the next BIST start. The macro's clock is gated
// by its own enable, because its view charges clock-pin power on every edge.
module mje_sram_256x128 (
  input  logic         clk,
  input  logic         rst,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         check_pending;
  logic         check_expect;
  logic         mismatch;

  // pin mux
  assign macro_ce    = bist_sel ? (bist_we | bist_re) : ce;
  assign macro_we    = bist_sel ? bist_we : we;
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {128{bist_data}} : wdata;

  // Without an edge the macro keeps its last read word, where an edge with
  // the enable low leaves it unknown, so no reader can tell the two apart.
  // The macro holds no scan state, so the gate has no test enable, and in
  // shift the macro sees an edge only when its shifted enable is high.
  mje_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // read compare
  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      check_expect  <= 1'b0;
    end else begin
      check_pending <= bist_sel & bist_re & ~bist_we;
      check_expect  <= bist_expect;
    end
  end

  assign mismatch = rdata != {128{check_expect}};

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
