// Troyes-MJE 8K top level: the common top built on the derivative's part package
module troyes_mje_8k (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bdict_valid,
  output logic         bdict_ready,
  input  logic [127:0] bdict_data,
  input  logic [4:0]   bdict_len,
  input  logic         bdict_last,

  input  logic         pdict_valid,
  output logic         pdict_ready,
  input  logic [127:0] pdict_data,
  input  logic [4:0]   pdict_len,
  input  logic         pdict_last,

  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [127:0] probe_data,
  input  logic         probe_cfg,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [511:0] result_data,
  output logic [3:0]   result_count,
  output logic         result_cfg,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  troyes_mje u_core (.*);

endmodule
