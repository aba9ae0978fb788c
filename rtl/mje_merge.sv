// Merge unit: merges the sorted build and probe dictionaries into the code map.
// Each side stages its entries in two register files and keeps its current entry
// in registers. Every cycle we compare one 16-byte chunk of both current entries
// and take one action: retire the probe entry (with the build code on equality),
// retire the build entry, or step both to the next chunk. The map builder turns
// the probe retires into map words.
module mje_merge
  import mje_part_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         scan_en,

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

  input  logic         merge_start,
  input  logic [13:0]  probe_size,
  input  logic [BUILD_SIZE_BITS-1:0] build_size,
  output logic         merge_active,
  output logic [1:0]   dict_error_inc,

  output logic         map_wr_valid,
  output logic [2:0]   map_wr_bank,
  output logic [7:0]   map_wr_word,
  output logic [63:0]  map_wr_data,

  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  output logic [3:0]   bist_fail_staging
);

  // build side
  logic         build_ram_we;
  logic [6:0]   build_ram_waddr;
  logic [127:0] build_ram_wdata;
  logic         build_ram_re;
  logic [6:0]   build_ram_raddr;
  logic [127:0] build_ram_rdata;
  logic         build_written;
  logic [6:0]   build_length;
  logic         build_error;
  logic [5:0]   build_retired;
  logic         build_valid;
  logic         build_present;
  logic [127:0] build_compare_data;
  logic [16:0]  build_compare_mask;

  // probe side
  logic         probe_ram_we;
  logic [6:0]   probe_ram_waddr;
  logic [127:0] probe_ram_wdata;
  logic         probe_ram_re;
  logic [6:0]   probe_ram_raddr;
  logic [127:0] probe_ram_rdata;
  logic         probe_written;
  logic [6:0]   probe_length;
  logic         probe_error;
  logic [5:0]   probe_retired;
  logic         probe_valid;
  logic         probe_present;
  logic [127:0] probe_compare_data;
  logic [16:0]  probe_compare_mask;

  // decision
  logic         probe_less;
  logic         equal;
  logic         can_compare;
  logic         match;
  logic         probe_match;
  logic         chunk_step;
  logic         probe_advance;
  logic         build_advance;
  logic         retire_pending;
  logic         any_advance;
  logic [13:0]  probe_left;
  logic [BUILD_SIZE_BITS-1:0] build_left;
  logic         probe_done;
  logic         build_done;
  logic [BUILD_CODE_BITS-1:0] build_code;
  logic         map_busy;

  // dictionary inputs
  mje_merge_input #(
    .COUNT_WIDTH (BUILD_SIZE_BITS)
  ) u_build_input (
    .clk           (clk),
    .rst           (rst),
    .port_enable   (port_enable),
    .scan_en       (scan_en),
    .start         (merge_start),
    .size          (build_size),
    .dict_valid    (bdict_valid),
    .dict_ready    (bdict_ready),
    .dict_data     (bdict_data),
    .dict_len      (bdict_len),
    .dict_last     (bdict_last),
    .retired       (build_retired),
    .ram_we        (build_ram_we),
    .ram_waddr     (build_ram_waddr),
    .ram_wdata     (build_ram_wdata),
    .entry_written (build_written),
    .entry_length  (build_length),
    .entry_error   (build_error)
  );

  mje_merge_input #(
    .COUNT_WIDTH (14)
  ) u_probe_input (
    .clk           (clk),
    .rst           (rst),
    .port_enable   (port_enable),
    .scan_en       (scan_en),
    .start         (merge_start),
    .size          (probe_size),
    .dict_valid    (pdict_valid),
    .dict_ready    (pdict_ready),
    .dict_data     (pdict_data),
    .dict_len      (pdict_len),
    .dict_last     (pdict_last),
    .retired       (probe_retired),
    .ram_we        (probe_ram_we),
    .ram_waddr     (probe_ram_waddr),
    .ram_wdata     (probe_ram_wdata),
    .entry_written (probe_written),
    .entry_length  (probe_length),
    .entry_error   (probe_error)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dict_error_inc <= '0;
    end else begin
      dict_error_inc <= 2'(build_error) + 2'(probe_error);
    end
  end

  // staging memories, [0] holds bits 63:0
  for (genvar half = 0; half < 2; half++) begin : staging_build
    mje_sram_128x64 u_ram (
      .clk         (clk),
      .rst         (rst),
      .re          (build_ram_re),
      .raddr       (build_ram_raddr),
      .rdata       (build_ram_rdata[64*half +: 64]),
      .we          (build_ram_we),
      .waddr       (build_ram_waddr),
      .wdata       (build_ram_wdata[64*half +: 64]),
      .bist_sel    (bist_sel),
      .bist_clear  (bist_clear),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail_staging[half])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : staging_probe
    mje_sram_128x64 u_ram (
      .clk         (clk),
      .rst         (rst),
      .re          (probe_ram_re),
      .raddr       (probe_ram_raddr),
      .rdata       (probe_ram_rdata[64*half +: 64]),
      .we          (probe_ram_we),
      .waddr       (probe_ram_waddr),
      .wdata       (probe_ram_wdata[64*half +: 64]),
      .bist_sel    (bist_sel),
      .bist_clear  (bist_clear),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail_staging[2+half])
    );
  end

  // staging readers
  mje_merge_fetch u_build_fetch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (merge_start),
    .entry_written (build_written),
    .entry_length  (build_length),
    .ram_re        (build_ram_re),
    .ram_raddr     (build_ram_raddr),
    .ram_rdata     (build_ram_rdata),
    .advance       (build_advance),
    .restart       (any_advance),
    .step          (chunk_step),
    .current_valid (build_valid),
    .chunk_present (build_present),
    .compare_data  (build_compare_data),
    .compare_mask  (build_compare_mask),
    .retired       (build_retired)
  );

  mje_merge_fetch u_probe_fetch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (merge_start),
    .entry_written (probe_written),
    .entry_length  (probe_length),
    .ram_re        (probe_ram_re),
    .ram_raddr     (probe_ram_raddr),
    .ram_rdata     (probe_ram_rdata),
    .advance       (probe_advance),
    .restart       (any_advance),
    .step          (chunk_step),
    .current_valid (probe_valid),
    .chunk_present (probe_present),
    .compare_data  (probe_compare_data),
    .compare_mask  (probe_compare_mask),
    .retired       (probe_retired)
  );

  // comparator
  mje_merge_compare u_compare (
    .probe_data (probe_compare_data),
    .probe_mask (probe_compare_mask),
    .build_data (build_compare_data),
    .build_mask (build_compare_mask),
    .probe_less (probe_less),
    .equal      (equal)
  );

  // decision
  // After a match the build entry retires in the next cycle without a compare,
  // because the next probe entry is known to be larger. Once one side is used up
  // the other side retires one entry a cycle without compares.
  assign can_compare = probe_present & build_present & ~retire_pending & ~probe_done & ~build_done;
  assign match = equal & ~probe_compare_mask[16];
  assign probe_match = can_compare & match;
  assign chunk_step = can_compare & equal & probe_compare_mask[16];

  assign probe_advance = (can_compare & probe_less) | probe_match
                       | (build_done & ~probe_done & probe_valid);
  assign build_advance = retire_pending
                       | (can_compare & ~probe_less & ~equal)
                       | (probe_done & ~build_done & build_valid);

  assign any_advance = probe_advance | build_advance;

  always_ff @(posedge clk) begin
    if (rst | merge_start) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= probe_match;
    end
  end

  // side counts
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_left <= '0;
      build_left <= '0;
      probe_done <= 1'b1;
      build_done <= 1'b1;
      build_code <= '0;
    end else if (merge_start) begin
      probe_left <= probe_size;
      build_left <= build_size;
      probe_done <= probe_size == '0;
      build_done <= build_size == '0;
      build_code <= '0;
    end else begin
      if (probe_advance) begin
        probe_left <= probe_left - 14'd1;
        probe_done <= probe_left == 14'd1;
      end
      if (build_advance) begin
        build_left <= build_left - BUILD_SIZE_BITS'(1);
        build_done <= build_left == BUILD_SIZE_BITS'(1);
        build_code <= build_code + BUILD_CODE_BITS'(1);
      end
    end
  end

  // map builder
  mje_merge_map u_map (
    .clk          (clk),
    .rst          (rst),
    .start        (merge_start),
    .retire_valid (probe_advance),
    .retire_match (probe_match),
    .retire_code  (build_code),
    .retire_last  (probe_left == 14'd1),
    .map_wr_valid (map_wr_valid),
    .map_wr_bank  (map_wr_bank),
    .map_wr_word  (map_wr_word),
    .map_wr_data  (map_wr_data),
    .busy         (map_busy)
  );

  // merge state
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_active <= 1'b0;
    end else if (merge_start) begin
      merge_active <= 1'b1;
    end else if (probe_done & build_done & ~retire_pending & ~map_busy) begin
      merge_active <= 1'b0;
    end
  end

endmodule
