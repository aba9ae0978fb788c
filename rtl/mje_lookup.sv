// Probe lookup: code map, payload table, reorder buffer and result port.
// Each row of LANES probe codes gets a reorder-buffer slot in the lane stage,
// and its codes queue at the eight map banks, then at the eight payload banks.
// Every bank serves its queue oldest first, so entries come back out of order
// and the reorder buffer puts the rows back in order before the compactor
// packs each row's results into one beat.
module mje_lookup
  import mje_pkg::*, mje_part_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_enable,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_codes,
  input  logic [31:0]  beat_row,
  input  logic         flush_hint,

  input  logic [15:0]  code_base,
  input  logic [13:0]  probe_size,
  input  logic         semi_join,
  output logic         lookup_idle,

  input  logic         answer_valid,
  output logic         answer_ready,
  input  logic [63:0]  answer_data,

  input  logic         pay_wr_valid,
  input  logic [PAIR_INDEX_BITS-1:0] pay_wr_index,
  input  logic [63:0]  pay_wr_data,

  output logic [3:0]   range_miss_inc,
  output logic [3:0]   result_lanes_inc,

  input  logic         map_wr_valid,
  input  logic [2:0]   map_wr_bank,
  input  logic [7:0]   map_wr_word,
  input  logic [63:0]  map_wr_data,

  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic [7:0]   bist_fail_map,
  output logic [7:0]   bist_fail_payload,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [511:0] result_data,
  output logic [3:0]   result_count,
  output logic         result_cfg
);

  localparam int SLOT_BITS = $clog2(ROB_ROWS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int TAG_BITS = SLOT_BITS + LANE_BITS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int MAP_REQUEST_BITS = TAG_BITS + 10;
  localparam int PAYLOAD_REQUEST_BITS = TAG_BITS + PAYLOAD_ENTRY_BITS + 8;

  // rows into the lane stage
  logic                   row_valid;
  logic                   row_ready;
  logic [LANES-1:0][15:0] row_codes;
  logic [LANES-1:0]       row_lanes;
  logic [31:0]            row_first;
  logic                   holding;

  if (LANES < BEAT_CODES) begin : gearbox
    mje_lookup_gearbox u_gearbox (
      .clk        (clk),
      .rst        (rst),
      .beat_valid (beat_valid),
      .beat_ready (beat_ready),
      .beat_codes (beat_codes),
      .beat_row   (beat_row),
      .flush_hint (flush_hint),
      .row_valid  (row_valid),
      .row_ready  (row_ready),
      .row_codes  (row_codes),
      .row_lanes  (row_lanes),
      .row_first  (row_first),
      .holding    (holding)
    );
  end else begin : direct
    assign row_valid = beat_valid;
    assign beat_ready = row_ready;
    assign row_codes = beat_codes;
    assign row_lanes = '1;
    assign row_first = beat_row;
    assign holding = 1'b0;
  end

  // lane stage
  logic                                   slot_free;
  logic [SLOT_BITS-1:0]                   slot_next;
  logic                                   slot_take;
  logic                                   init_valid;
  logic [SLOT_BITS-1:0]                   init_slot;
  logic [LANES-1:0]                       init_done;
  logic [31:0]                            init_row;
  logic [7:0][COUNT_BITS-1:0]             map_queue_free;
  logic                                   send;
  logic [7:0][LANES-1:0]                  send_request;
  logic [LANES-1:0][MAP_REQUEST_BITS-1:0] send_data;
  logic [LANES-1:0][LANES-1:0]            lane_order;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int q = 0; q < LANES; q++) begin
        lane_order[q][p] = q < p;
      end
    end
  end

  mje_lookup_lanes u_lanes (
    .clk            (clk),
    .rst            (rst),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_codes      (row_codes),
    .row_lanes      (row_lanes),
    .row_first      (row_first),
    .code_base      (code_base),
    .probe_size     (probe_size),
    .slot_free      (slot_free),
    .slot_next      (slot_next),
    .slot_take      (slot_take),
    .init_valid     (init_valid),
    .init_slot      (init_slot),
    .init_done      (init_done),
    .init_row       (init_row),
    .queue_free     (map_queue_free),
    .send           (send),
    .send_request   (send_request),
    .send_data      (send_data),
    .range_miss_inc (range_miss_inc)
  );

  // crossbar 1 and the code-map banks
  logic [7:0]                map_head_valid;
  logic [7:0]                map_head_match;
  logic [7:0][BUILD_CODE_BITS-1:0] map_head_code;
  logic [7:0][TAG_BITS-1:0]  map_head_tag;
  logic [7:0]                map_head_pop;

  for (genvar b = 0; b < 8; b++) begin : map_bank
    logic [MAP_REQUEST_BITS-1:0] queue_head;
    logic                        credit;
    logic                        write;
    logic                        grant;
    logic [63:0]                 read_data;

    mje_xbar_queue #(
      .PORTS (LANES),
      .WIDTH (MAP_REQUEST_BITS)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push_enable  (send),
      .request      (send_request[b]),
      .request_data (send_data),
      .older        (lane_order),
      .accept       (),
      .free         (map_queue_free[b]),
      .grant_enable (credit & ~write),
      .grant        (grant),
      .head_data    (queue_head)
    );

    assign write = map_wr_valid & (map_wr_bank == 3'(b));

    mje_sram_256x64 u_ram (
      .clk         (clk),
      .rst         (rst),
      .ce          (grant | write),
      .we          (write),
      .addr        (write ? map_wr_word : queue_head[7:0]),
      .wdata       (map_wr_data),
      .rdata       (read_data),
      .bist_sel    (bist_sel),
      .bist_clear  (bist_clear),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail_map[b])
    );

    mje_lookup_map_buffer #(
      .TAG_BITS (TAG_BITS)
    ) u_buffer (
      .clk         (clk),
      .rst         (rst),
      .grant       (grant),
      .grant_tag   (queue_head[MAP_REQUEST_BITS-1:10]),
      .grant_entry (queue_head[9:8]),
      .credit      (credit),
      .read_data   (read_data),
      .head_valid  (map_head_valid[b]),
      .head_match  (map_head_match[b]),
      .head_code   (map_head_code[b]),
      .head_tag    (map_head_tag[b]),
      .pop         (map_head_pop[b])
    );
  end

  // crossbar 2 requests, and done-only writes for codes without a match
  logic [7:0][7:0]                      payload_request;
  logic [7:0][7:0]                      payload_accept;
  logic [7:0][PAYLOAD_REQUEST_BITS-1:0] payload_request_data;
  logic [7:0]                           map_done_valid;
  logic [7:0][7:0]                      payload_order;
  logic [7:0][TAG_BITS-1:0]             age;
  logic [SLOT_BITS-1:0]                 rob_head;

  // older rows first, then lower lanes
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      age[m] = {map_head_tag[m][TAG_BITS-1:LANE_BITS] - rob_head, map_head_tag[m][LANE_BITS-1:0]};
    end
    for (int m = 0; m < 8; m++) begin
      payload_order[m][m] = 1'b0;
      for (int n = 0; n < m; n++) begin
        payload_order[n][m] = age[n] < age[m];
        payload_order[m][n] = ~payload_order[n][m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      payload_request_data[m] = {map_head_tag[m], payload_entry(map_head_code[m]), map_head_code[m][11:4]};
      map_done_valid[m] = map_head_valid[m] & ~map_head_match[m];
      map_head_pop[m] = map_done_valid[m];
      for (int q = 0; q < 8; q++) begin
        payload_request[q][m] = map_head_valid[m] & map_head_match[m]
                              & (map_head_code[m][3:1] == 3'(q));
        map_head_pop[m] = map_head_pop[m] | payload_accept[q][m];
      end
    end
  end

  // payload banks
  localparam int TWO_ENTRY_BANKS = PAYLOAD_READ_MODIFY_WRITE ? 0 : 8;
  localparam int WIDE_BANKS = PAYLOAD_READ_MODIFY_WRITE ? 8 : 0;

  logic [7:0]                payload_valid;
  logic [7:0][TAG_BITS-1:0]  payload_tag;
  logic [7:0]                payload_presence;
  logic [7:0][30:0]          payload_data;
  logic [7:0]                payload_taken;

  for (genvar q = 0; q < TWO_ENTRY_BANKS; q++) begin : payload_bank
    logic [PAYLOAD_REQUEST_BITS-1:0] queue_head;
    logic                            write;
    logic                            room;
    logic                            grant;
    logic [PAYLOAD_WORD_BITS-1:0]    read_data;

    // The room offered leaves out the head that leaves this cycle, which
    // keeps the return buses' take off crossbar 2's accept. Requests beyond
    // the three oldest wait in their map output buffers.
    mje_xbar_queue #(
      .PORTS         (8),
      .PUSHES        (3),
      .COUNT_LEAVING (1'b0),
      .WIDTH         (PAYLOAD_REQUEST_BITS)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push_enable  (1'b1),
      .request      (payload_request[q]),
      .request_data (payload_request_data),
      .older        (payload_order),
      .accept       (payload_accept[q]),
      .free         (),
      .grant_enable (room & ~write),
      .grant        (grant),
      .head_data    (queue_head)
    );

    assign write = pay_wr_valid & (pay_wr_index[2:0] == 3'(q));

    mje_sram_256x64 u_ram (
      .clk         (clk),
      .rst         (rst),
      .ce          (grant | write),
      .we          (write),
      .addr        (write ? pay_wr_index[10:3] : queue_head[7:0]),
      .wdata       (pay_wr_data),
      .rdata       (read_data),
      .bist_sel    (bist_sel),
      .bist_clear  (bist_clear),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail_payload[q])
    );

    mje_lookup_payload_result #(
      .TAG_BITS (TAG_BITS)
    ) u_result (
      .clk           (clk),
      .rst           (rst),
      .grant         (grant),
      .grant_tag     (queue_head[PAYLOAD_REQUEST_BITS-1:PAYLOAD_ENTRY_BITS+8]),
      .grant_entry   (queue_head[8 +: PAYLOAD_ENTRY_BITS]),
      .room          (room),
      .read_data     (read_data),
      .semi_join     (semi_join),
      .head_valid    (payload_valid[q]),
      .head_tag      (payload_tag[q]),
      .head_presence (payload_presence[q]),
      .head_payload  (payload_data[q]),
      .taken         (payload_taken[q])
    );
  end

  // Banks of four entries a word have no write mask, so a pair is written
  // by reading its word, merging the pair into its half and writing the word
  // back in the next cycle. The decoder takes nothing in between.
  for (genvar q = 0; q < WIDE_BANKS; q++) begin : wide_payload_bank
    logic [PAYLOAD_REQUEST_BITS-1:0] queue_head;
    logic                            write_read;
    logic                            write_back;
    logic [PAYLOAD_WORD_BITS-1:0]    write_word;
    logic                            room;
    logic                            grant;
    logic [PAYLOAD_WORD_BITS-1:0]    read_data;

    mje_xbar_queue #(
      .PORTS         (8),
      .PUSHES        (3),
      .COUNT_LEAVING (1'b0),
      .WIDTH         (PAYLOAD_REQUEST_BITS)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push_enable  (1'b1),
      .request      (payload_request[q]),
      .request_data (payload_request_data),
      .older        (payload_order),
      .accept       (payload_accept[q]),
      .free         (),
      .grant_enable (room & ~write_read & ~write_back),
      .grant        (grant),
      .head_data    (queue_head)
    );

    // pair read-modify-write
    assign write_read = pay_wr_valid & (pay_wr_index[2:0] == 3'(q));

    always_ff @(posedge clk) begin
      if (rst) begin
        write_back <= 1'b0;
      end else begin
        write_back <= write_read;
      end
    end

    always_comb begin
      write_word = read_data;
      if (pay_wr_index[PAIR_INDEX_BITS-1]) begin
        write_word[PAYLOAD_WORD_BITS-1:64] = pay_wr_data;
      end else begin
        write_word[63:0] = pay_wr_data;
      end
    end

    mje_sram_256x128 u_ram (
      .clk         (clk),
      .rst         (rst),
      .ce          (grant | write_read | write_back),
      .we          (write_back),
      .addr        ((write_read | write_back) ? pay_wr_index[10:3] : queue_head[7:0]),
      .wdata       (write_word),
      .rdata       (read_data),
      .bist_sel    (bist_sel),
      .bist_clear  (bist_clear),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail_payload[q])
    );

    mje_lookup_payload_result #(
      .TAG_BITS (TAG_BITS)
    ) u_result (
      .clk           (clk),
      .rst           (rst),
      .grant         (grant),
      .grant_tag     (queue_head[PAYLOAD_REQUEST_BITS-1:PAYLOAD_ENTRY_BITS+8]),
      .grant_entry   (queue_head[8 +: PAYLOAD_ENTRY_BITS]),
      .room          (room),
      .read_data     (read_data),
      .semi_join     (semi_join),
      .head_valid    (payload_valid[q]),
      .head_tag      (payload_tag[q]),
      .head_presence (payload_presence[q]),
      .head_payload  (payload_data[q]),
      .taken         (payload_taken[q])
    );
  end

  // return buses into the reorder buffer
  logic [LANES-1:0][3:0]                bus_valid;
  logic [LANES-1:0][3:0][SLOT_BITS-3:0] bus_row;
  logic [LANES-1:0][3:0]                bus_presence;
  logic [LANES-1:0][3:0][30:0]          bus_payload;

  mje_lookup_return u_return (
    .rob_head       (rob_head),
    .offer_valid    (payload_valid),
    .offer_tag      (payload_tag),
    .offer_presence (payload_presence),
    .offer_payload  (payload_data),
    .taken          (payload_taken),
    .bus_valid      (bus_valid),
    .bus_row        (bus_row),
    .bus_presence   (bus_presence),
    .bus_payload    (bus_payload)
  );

  // reorder buffer
  logic                     rob_empty;
  logic                     retire_valid;
  logic                     retire_ready;
  logic [31:0]              retire_row;
  logic [LANES-1:0]         retire_mask;
  logic [LANES-1:0][30:0]   retire_payload;

  mje_rob u_rob (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_take        (slot_take),
    .slot_free        (slot_free),
    .slot_next        (slot_next),
    .empty            (rob_empty),
    .init_valid       (init_valid),
    .init_slot        (init_slot),
    .init_done        (init_done),
    .init_row         (init_row),
    .map_done_valid   (map_done_valid),
    .map_done_tag     (map_head_tag),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_presence     (bus_presence),
    .bus_payload      (bus_payload),
    .head             (rob_head),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_row       (retire_row),
    .retire_mask      (retire_mask),
    .retire_payload   (retire_payload)
  );

  assign lookup_idle = ~holding & rob_empty;

  // compactor and result port
  logic [7:0][63:0] packed_lanes;
  logic [3:0]       packed_count;

  mje_result_compactor u_compactor (
    .row     (retire_row),
    .mask    (retire_mask),
    .payload (retire_payload),
    .lanes   (packed_lanes),
    .count   (packed_count)
  );

  mje_result_output u_output (
    .clk              (clk),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .row_valid        (retire_valid),
    .row_ready        (retire_ready),
    .row_lanes        (packed_lanes),
    .row_count        (packed_count),
    .answer_valid     (answer_valid),
    .answer_ready     (answer_ready),
    .answer_data      (answer_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_count     (result_count),
    .result_cfg       (result_cfg),
    .result_lanes_inc (result_lanes_inc)
  );

endmodule
