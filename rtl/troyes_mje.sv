// Troyes-MJE top level
module troyes_mje
  import mje_pkg::*, mje_part_pkg::*;
(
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

  // Resets
  logic rst_config;
  logic rst_merge;
  logic rst_lookup;
  logic rst_mbist;
  logic tree_idle;
  logic port_enable;

  // Configuration to lookup
  logic                 beat_valid;
  logic                 beat_ready;
  logic [127:0]         beat_codes;
  logic [ROW_BITS-1:0]  beat_row;
  logic                 flush_hint;
  logic                 lookup_idle;
  logic [CODE_BITS-1:0] code_base;
  logic [13:0]          probe_size;
  logic                 semi_join;
  logic                 answer_valid;
  logic                 answer_ready;
  logic [63:0]          answer_data;
  logic                 pay_wr_valid;
  logic [PAIR_INDEX_BITS-1:0] pay_wr_index;
  logic [63:0]          pay_wr_data;
  logic [3:0]           range_miss_inc;
  logic [3:0]           result_lanes_inc;

  // Configuration to merge
  logic        merge_start;
  logic [BUILD_SIZE_BITS-1:0] build_size;
  logic        merge_active;
  logic [1:0]  dict_error_inc;

  // Map builder
  logic        map_wr_valid;
  logic [2:0]  map_wr_bank;
  logic [7:0]  map_wr_word;
  logic [63:0] map_wr_data;

  // Memory test
  logic                     bist_start;
  logic                     bist_running;
  logic                     bist_done;
  logic [BIST_MEMORIES-1:0] bist_fail;
  logic                     bist_sel;
  logic                     bist_clear;
  logic                     bist_we;
  logic                     bist_re;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_expect;
  logic [7:0]               bist_fail_map;
  logic [7:0]               bist_fail_payload;
  logic [3:0]               bist_fail_staging;

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  assign bist_fail[FAIL_MAP_LSB +: 8]     = bist_fail_map;
  assign bist_fail[FAIL_PAYLOAD_LSB +: 8] = bist_fail_payload;
  assign bist_fail[FAIL_STAGING_LSB +: 4] = bist_fail_staging;

  mje_reset_tree u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_config  (rst_config),
    .rst_merge   (rst_merge),
    .rst_lookup  (rst_lookup),
    .rst_mbist   (rst_mbist),
    .tree_idle   (tree_idle),
    .port_enable (port_enable)
  );

  mje_config u_config (
    .clk              (clk),
    .rst              (rst_config),
    .tree_idle        (tree_idle),
    .port_enable      (port_enable),
    .probe_valid      (probe_valid),
    .probe_ready      (probe_ready),
    .probe_data       (probe_data),
    .probe_cfg        (probe_cfg),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_codes       (beat_codes),
    .beat_row         (beat_row),
    .flush_hint       (flush_hint),
    .lookup_idle      (lookup_idle),
    .code_base        (code_base),
    .probe_size       (probe_size),
    .build_size       (build_size),
    .semi_join        (semi_join),
    .answer_valid     (answer_valid),
    .answer_ready     (answer_ready),
    .answer_data      (answer_data),
    .pay_wr_valid     (pay_wr_valid),
    .pay_wr_index     (pay_wr_index),
    .pay_wr_data      (pay_wr_data),
    .range_miss_inc   (range_miss_inc),
    .result_lanes_inc (result_lanes_inc),
    .merge_start      (merge_start),
    .merge_active     (merge_active),
    .dict_error_inc   (dict_error_inc),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  mje_merge u_merge (
    .clk               (clk),
    .rst               (rst_merge),
    .port_enable       (port_enable),
    .scan_en           (scan_en),
    .bdict_valid       (bdict_valid),
    .bdict_ready       (bdict_ready),
    .bdict_data        (bdict_data),
    .bdict_len         (bdict_len),
    .bdict_last        (bdict_last),
    .pdict_valid       (pdict_valid),
    .pdict_ready       (pdict_ready),
    .pdict_data        (pdict_data),
    .pdict_len         (pdict_len),
    .pdict_last        (pdict_last),
    .merge_start       (merge_start),
    .probe_size        (probe_size),
    .build_size        (build_size),
    .merge_active      (merge_active),
    .dict_error_inc    (dict_error_inc),
    .map_wr_valid      (map_wr_valid),
    .map_wr_bank       (map_wr_bank),
    .map_wr_word       (map_wr_word),
    .map_wr_data       (map_wr_data),
    .bist_sel          (bist_sel),
    .bist_clear        (bist_clear),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_fail_staging (bist_fail_staging)
  );

  mje_lookup u_lookup (
    .clk               (clk),
    .rst               (rst_lookup),
    .port_enable       (port_enable),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_codes        (beat_codes),
    .beat_row          (beat_row),
    .flush_hint        (flush_hint),
    .code_base         (code_base),
    .probe_size        (probe_size),
    .semi_join         (semi_join),
    .lookup_idle       (lookup_idle),
    .answer_valid      (answer_valid),
    .answer_ready      (answer_ready),
    .answer_data       (answer_data),
    .pay_wr_valid      (pay_wr_valid),
    .pay_wr_index      (pay_wr_index),
    .pay_wr_data       (pay_wr_data),
    .range_miss_inc    (range_miss_inc),
    .result_lanes_inc  (result_lanes_inc),
    .map_wr_valid      (map_wr_valid),
    .map_wr_bank       (map_wr_bank),
    .map_wr_word       (map_wr_word),
    .map_wr_data       (map_wr_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_count      (result_count),
    .result_cfg        (result_cfg),
    .bist_sel          (bist_sel),
    .bist_clear        (bist_clear),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_fail_map     (bist_fail_map),
    .bist_fail_payload (bist_fail_payload)
  );

  mje_mbist u_mbist (
    .clk          (clk),
    .rst          (rst_mbist),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_sel     (bist_sel),
    .bist_clear   (bist_clear),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect)
  );

endmodule
