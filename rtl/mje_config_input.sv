// Probe input register with a skid register behind it.
// The head register is the input register that the pipeline counts as edge
// 0. A beat that arrives while the head cannot leave goes to the skid, and
// probe_ready then drops for as long as the skid is full.
module mje_config_input
  import mje_pkg::*, mje_part_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [127:0] probe_data,
  input  logic         probe_cfg,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_cfg,
  input  logic         head_take
);

  logic         transfer;
  logic         head_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_cfg;
  logic         skid_valid_next;
  logic         payload_arrives;

  assign transfer  = probe_valid & probe_ready;
  assign head_free = ~head_valid | head_take;

  // Head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (skid_valid || transfer)) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_cfg  <= skid_cfg;
      end else begin
        head_data <= probe_data;
        head_cfg  <= probe_cfg;
      end
    end
  end

  // Skid register
  // probe_ready is low whenever the skid is full, so no beat can arrive
  // while the skid drains into the head.
  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (transfer) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && transfer) begin
      skid_data <= probe_data;
      skid_cfg  <= probe_cfg;
    end
  end

  // Payload write at the port
  // Where a payload write is a read-modify-write, the port also takes
  // nothing in the cycle after one, so that the stream sees the same gap as
  // the decoder.
  if (PAYLOAD_READ_MODIFY_WRITE) begin : payload_gap
    assign payload_arrives = transfer & probe_cfg & (probe_data[3:0] == OP_PAYLOAD_WRITE);
  end else begin : payload_direct
    assign payload_arrives = 1'b0;
  end

  // Ready register
  always_ff @(posedge clk) begin
    probe_ready <= port_enable & ~skid_valid_next & ~payload_arrives;
  end

endmodule
