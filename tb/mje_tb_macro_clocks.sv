// Memory clock pins rise only in cycles that use the macro
`timescale 1ns/1ps

module mje_tb_macro_clock_check (
  input logic clock,
  input logic enable
);

  // The enable is taken as sampled before the edge. The registers that drive
  // it change in the same time step as the gated edge, so a plain always
  // block on the pin would race them.
  enabled_edge: assert property (@(posedge clock) enable)
    else $error("%m: clock pin rose with its enable low");

endmodule

// The macro models stand in both the RTL and the netlists, so the checks are
// bound to them rather than to the wrappers.
bind fakeram_256x64 mje_tb_macro_clock_check u_clock_check (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeregfile_128x64 mje_tb_macro_clock_check u_read_clock_check (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_128x64 mje_tb_macro_clock_check u_write_clock_check (
  .clock  (wclk),
  .enable (wen_in)
);
