// Reset input register and fan-out tree, one reset driver per unit.
module mje_reset_tree (
  input  logic clk,
  input  logic rst_n,

  output logic rst_config,
  output logic rst_merge,
  output logic rst_lookup,
  output logic rst_mbist,
  output logic tree_idle,
  output logic port_enable
);

  logic reset_in;
  logic reset_stage;

  logic rst_config_q;
  logic rst_merge_q;
  logic rst_lookup_q;
  logic rst_mbist_q;

  // Input register
  always_ff @(posedge clk) begin
    reset_in <= ~rst_n;
  end

  // First tree stage
  always_ff @(posedge clk) begin
    reset_stage <= reset_in;
  end

  // Unit resets
  // The four registers are equivalent, so they carry keep to stop synthesis
  // from merging them. Every unit reset then has its own driver that
  // placement can put next to the unit.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_config_q <= reset_stage;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_merge_q <= reset_stage;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_lookup_q <= reset_stage;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_mbist_q <= reset_stage;
  end

  assign rst_config = rst_config_q;
  assign rst_merge  = rst_merge_q;
  assign rst_lookup = rst_lookup_q;
  assign rst_mbist  = rst_mbist_q;

  // Tree idle
  // Low from the edge that first samples rst_n low until the units have
  // reset, so that the decoder does not act on a beat or packet that was
  // taken at that edge.
  assign tree_idle = ~reset_in & ~reset_stage
                   & ~(rst_config_q | rst_merge_q | rst_lookup_q | rst_mbist_q);

  // Handshake enable
  // The raw port is in the term, so the ready registers already load low at
  // the first edge that samples rst_n low, well before the units reset.
  assign port_enable = rst_n & tree_idle;

endmodule
