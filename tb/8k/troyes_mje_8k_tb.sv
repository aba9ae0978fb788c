// Self-checking testbench of Troyes-MJE 8K on the released bench's harness
`timescale 1ns/1ps

module troyes_mje_8k_tb;
  import mje_tb_pkg::*;
  import mje_8k_tb_tests_pkg::*;

  // clock
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic bdict_valid = 1'b0;
  logic bdict_ready;
  logic [127:0] bdict_data = '0;
  logic [4:0] bdict_len = '0;
  logic bdict_last = 1'b0;
  logic pdict_valid = 1'b0;
  logic pdict_ready;
  logic [127:0] pdict_data = '0;
  logic [4:0] pdict_len = '0;
  logic pdict_last = 1'b0;
  logic probe_valid = 1'b0;
  logic probe_ready;
  logic [127:0] probe_data = '0;
  logic probe_cfg = 1'b0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [511:0] result_data;
  logic [3:0] result_count;
  logic result_cfg;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  troyes_mje_8k dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bdict_valid  (bdict_valid),
    .bdict_ready  (bdict_ready),
    .bdict_data   (bdict_data),
    .bdict_len    (bdict_len),
    .bdict_last   (bdict_last),
    .pdict_valid  (pdict_valid),
    .pdict_ready  (pdict_ready),
    .pdict_data   (pdict_data),
    .pdict_len    (pdict_len),
    .pdict_last   (pdict_last),
    .probe_valid  (probe_valid),
    .probe_ready  (probe_ready),
    .probe_data   (probe_data),
    .probe_cfg    (probe_cfg),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_count (result_count),
    .result_cfg   (result_cfg),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  mje_8k_tb_bench bench;

  // what the last sample saw; the transfers happen at the next edge
  logic rst_at_edge = 1'b0;
  bit reset_low_prev = 1'b0;
  bit take_probe = 1'b0;
  bit take_build = 1'b0;
  bit take_pdict = 1'b0;
  bit take_result = 1'b0;
  bit seen_result_valid = 1'b0;
  logic [511:0] seen_result_data = '0;
  logic [3:0] seen_result_count = '0;
  logic seen_result_cfg = 1'b0;

  // Transfers are booked a quarter period after the edge, where the inputs
  // also change, and the outputs are sampled three quarters in.
  initial begin : cycle_loop
    bit low;
    bit first_low;
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (bench != null) begin
        bench.edge_count++;
        low = (rst_at_edge === 1'b0);
        first_low = low && !reset_low_prev;
        bench.edge_transfers(low, first_low, take_probe, take_build, take_pdict, take_result,
                             seen_result_cfg, seen_result_count, seen_result_data, !low && reset_low_prev);
        if (take_probe || first_low) probe_valid = 1'b0;
        if (take_build || first_low) bdict_valid = 1'b0;
        if (take_pdict || first_low) pdict_valid = 1'b0;
        reset_low_prev = low;
        drive_inputs();

        #(period_ns * 0.5);
        bench.check_outputs(reset_low_prev, bdict_ready, pdict_ready, probe_ready, result_valid, result_data,
                            result_count, result_cfg, seen_result_valid, take_result, seen_result_data,
                            seen_result_count, seen_result_cfg);
        take_probe = probe_valid && (probe_ready === 1'b1);
        take_build = bdict_valid && (bdict_ready === 1'b1);
        take_pdict = pdict_valid && (pdict_ready === 1'b1);
        take_result = (result_valid === 1'b1) && result_ready;
        seen_result_valid = (result_valid === 1'b1);
        seen_result_data = result_data;
        seen_result_count = result_count;
        seen_result_cfg = result_cfg;
        rst_at_edge = rst_n;
        ->bench.tick;
      end
    end
  end

  function automatic void drive_inputs();
    if (bench.reset_cycles_left > 0) begin
      rst_n = 1'b0;
      bench.reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end

    // Idle data lines carry noise. A reset on offer is one low sample at
    // the edge that may take the item.
    if (!probe_valid) begin
      if (bench.probe_q.size() > 0 && !bench.chance(bench.probe_gap)) begin
        probe_valid = 1'b1;
        probe_cfg = bench.probe_q[0].cfg;
        probe_data = bench.probe_q[0].data;
        if (bench.reset_on_offer) begin
          rst_n = 1'b0;
          bench.reset_on_offer = 1'b0;
        end
      end else begin
        probe_cfg = 1'($urandom);
        probe_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    if (!bdict_valid) begin
      if (bench.build_q.size() > 0 && !bench.model.hold[SIDE_BUILD] && !bench.chance(bench.dict_gap)) begin
        bdict_valid = 1'b1;
        bdict_data = bench.build_q[0].data;
        bdict_len = bench.build_q[0].len;
        bdict_last = bench.build_q[0].last;
      end else begin
        bdict_data = {$urandom, $urandom, $urandom, $urandom};
        bdict_len = 5'($urandom);
        bdict_last = 1'($urandom);
      end
    end

    if (!pdict_valid) begin
      if (bench.pdict_q.size() > 0 && !bench.model.hold[SIDE_PROBE] && !bench.chance(bench.dict_gap)) begin
        pdict_valid = 1'b1;
        pdict_data = bench.pdict_q[0].data;
        pdict_len = bench.pdict_q[0].len;
        pdict_last = bench.pdict_q[0].last;
      end else begin
        pdict_data = {$urandom, $urandom, $urandom, $urandom};
        pdict_len = 5'($urandom);
        pdict_last = 1'($urandom);
      end
    end

    result_ready = bench.chance(bench.ready_percent);
  endfunction

  initial begin : main
    bench = new();
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("max_cycles=%d", bench.max_cycles));
    void'($urandom(bench.seed));
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    bench.setup_stuck_memory();

    // power-up reset of one to three cycles
    rst_n = 1'b0;
    bench.reset_cycles_left = $urandom_range(3, 1) - 1;
    while (!bench.first_reset_seen || bench.reset_cycles_left > 0
           || bench.edge_count < bench.reset_last_low_edge + 5
           || bench.reset_last_low_edge < bench.reset_first_edge) @(bench.tick);

    bench.run_test();
    $finish;
  end

endmodule
