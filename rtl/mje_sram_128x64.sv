// 128x64 register file (one read, one write port) with its BIST collar.
// The test bus carries 256-word addresses, so the collar stays idle while
// address bit 7 is set; otherwise word 128 would alias word 0 and fail a
// good macro. Each port's clock is gated by that port's enable.
module mje_sram_128x64 (
  input  logic        clk,
  input  logic        rst,

  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        read_clk;
  logic        write_clk;
  logic        macro_re;
  logic        macro_we;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        check_pending;
  logic        check_expect;
  logic        mismatch;

  assign bist_in_range = ~bist_addr[7];

  // pin mux
  assign macro_re    = bist_sel ? (bist_re & ~bist_we & bist_in_range) : re;
  assign macro_we    = bist_sel ? (bist_we & bist_in_range) : we;
  assign macro_raddr = bist_sel ? bist_addr[6:0] : raddr;
  assign macro_waddr = bist_sel ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wdata;

  // port clocks, with no test enable as the macro holds no scan state
  mje_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_re),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  mje_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_we),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // read compare
  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      check_expect  <= 1'b0;
    end else begin
      check_pending <= macro_re & bist_sel;
      check_expect  <= bist_expect;
    end
  end

  assign mismatch = rdata != {64{check_expect}};

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
