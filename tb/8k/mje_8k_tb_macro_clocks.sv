// Memory clock check of the 256x128 payload macros of Troyes-MJE 8K
`timescale 1ns/1ps

bind fakeram_256x128 mje_tb_macro_clock_check u_clock_check (
  .clock  (clk),
  .enable (ce_in)
);
