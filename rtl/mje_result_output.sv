// Result port register and answer injection.
// result_valid comes straight from a register. The register loads when it is
// empty or its beat is taken, so result_ready reaches the reorder buffer's
// retire decision. Answers enter here because rows in this stage count as left.
module mje_result_output (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             port_enable,

  input  logic             row_valid,
  output logic             row_ready,
  input  logic [7:0][63:0] row_lanes,
  input  logic [3:0]       row_count,

  input  logic             answer_valid,
  output logic             answer_ready,
  input  logic [63:0]      answer_data,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [511:0]     result_data,
  output logic [3:0]       result_count,
  output logic             result_cfg,
  output logic [3:0]       result_lanes_inc
);

  logic port_free;
  logic port_load;
  logic port_clk;

  // rows first, answers only when no row waits
  assign port_free = ~result_valid | result_ready;
  assign row_ready = port_free;
  assign answer_ready = port_free & ~row_valid;
  assign port_load = port_free & (row_valid | answer_valid);

  always_ff @(posedge clk) begin
    result_valid <= port_enable & (port_load | ~port_free);
  end

  // port register
  // The row lanes are all zero when no row is offered, so an answer only
  // needs to be ORed into lane 0.
  mje_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    result_cfg <= ~row_valid;
    result_count <= row_count;
    result_data <= {row_lanes[7:1], row_lanes[0] | (row_valid ? 64'd0 : answer_data)};
  end

  assign result_lanes_inc = (result_valid & result_ready) ? result_count : 4'd0;

endmodule
