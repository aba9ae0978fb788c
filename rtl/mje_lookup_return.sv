// Payload return buses, one for each lane and reorder slot group.
// Every payload bank offers the head of its result buffer on the bus of its
// lane and slot group (slot bits 1:0). Each bus takes the oldest offer, counted
// in rows from the reorder head. Offers on one bus share the lane and differ
// in slot, so ages never tie, and an offer that is not taken waits.
module mje_lookup_return
  import mje_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_ROWS),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int TAG_BITS = SLOT_BITS + LANE_BITS,
  localparam int GROUPS = 4
)
(
  input  logic [SLOT_BITS-1:0]                        rob_head,

  input  logic [7:0]                                  offer_valid,
  input  logic [7:0][TAG_BITS-1:0]                    offer_tag,
  input  logic [7:0]                                  offer_presence,
  input  logic [7:0][30:0]                            offer_payload,
  output logic [7:0]                                  taken,

  output logic [LANES-1:0][GROUPS-1:0]                bus_valid,
  output logic [LANES-1:0][GROUPS-1:0][SLOT_BITS-3:0] bus_row,
  output logic [LANES-1:0][GROUPS-1:0]                bus_presence,
  output logic [LANES-1:0][GROUPS-1:0][30:0]          bus_payload
);

  logic [7:0][LANE_BITS+1:0] bus;
  logic [7:0][SLOT_BITS-1:0] age;
  logic [7:0][7:0]           blocks;

  // bus and age of each offer
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      bus[q] = {offer_tag[q][LANE_BITS-1:0], offer_tag[q][LANE_BITS+1:LANE_BITS]};
      age[q] = offer_tag[q][TAG_BITS-1:LANE_BITS] - rob_head;
    end
  end

  // an older offer on the same bus holds the other back
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      taken[q] = offer_valid[q];
      for (int r = 0; r < 8; r++) begin
        blocks[r][q] = (r != q) & offer_valid[r] & (bus[r] == bus[q]) & (age[r] < age[q]);
        taken[q] = taken[q] & ~blocks[r][q];
      end
    end
  end

  // bus contents
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        bus_valid[l][g] = 1'b0;
        bus_row[l][g] = '0;
        bus_presence[l][g] = 1'b0;
        bus_payload[l][g] = '0;
        for (int q = 0; q < 8; q++) begin
          if (taken[q] & (bus[q] == {LANE_BITS'(l), 2'(g)})) begin
            bus_valid[l][g] = 1'b1;
            bus_row[l][g] = bus_row[l][g] | offer_tag[q][TAG_BITS-1:LANE_BITS+2];
            bus_presence[l][g] = bus_presence[l][g] | offer_presence[q];
            bus_payload[l][g] = bus_payload[l][g] | offer_payload[q];
          end
        end
      end
    end
  end

endmodule
