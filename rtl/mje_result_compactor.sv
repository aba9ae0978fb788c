// Packs a retired row's results into the low lanes of one result beat
module mje_result_compactor
  import mje_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES)
)
(
  input  logic [31:0]               row,
  input  logic [LANES-1:0]          mask,
  input  logic [LANES-1:0][30:0]    payload,
  output logic [7:0][63:0]          lanes,
  output logic [3:0]                count
);

  logic [LANES-1:0][2:0]         target;
  logic [7:0]                    filled;
  logic [7:0][LANE_BITS-1:0]     source;
  logic [7:0][30:0]              selected;

  // place of each result in the beat
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      target[l] = '0;
      for (int k = 0; k < l; k++) begin
        target[l] = target[l] + 3'(mask[k]);
      end
    end
  end

  // source lane and payload of each beat lane
  // Only the lane number travels through the select, and the row number is
  // added behind it, which keeps the 32-bit row out of the select.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      filled[k] = 1'b0;
      source[k] = '0;
      selected[k] = '0;
      for (int l = k; l < LANES; l++) begin
        if (mask[l] & (target[l] == 3'(k))) begin
          filled[k] = 1'b1;
          source[k] = source[k] | LANE_BITS'(l);
          selected[k] = selected[k] | payload[l];
        end
      end
      lanes[k] = filled[k] ? {row + 32'(source[k]), 1'b1, selected[k]} : 64'd0;
    end
  end

  always_comb begin
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + 4'(mask[l]);
    end
  end

endmodule
