// Troyes-MJE testbench: cases added after Release 1.0, on the same harness
package mje_tb_extra_pkg;
  import mje_tb_pkg::*;
  import mje_tb_tests_pkg::*;

  class mje_tb_extra_bench extends mje_tb_bench;

    // Every conflict-free beat within the specified 8 edges, isolated and
    // back to back. Each group of eight beats puts every lane once on every
    // map bank and every payload bank, so a bank queue that holds back its
    // first request for a cycle shows as a beat of 9 edges.
    task test_latency();
      mje_tb_job job;
      int plan[$];
      int base;
      int samples_before;
      base = $urandom_range(30000, 0);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(1024, 100);
      for (int i = 0; i < 1024; i++) plan.push_back(0);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      start_job(job);
      wait_merge_done();
      drain();

      latency_count.delete();
      latency_limit = 8;

      samples_before = latency_samples;
      repeat (24) send_conflict_free_group(base, 1'b1);
      report_peak_phase("single", 192, samples_before);

      samples_before = latency_samples;
      repeat (24) send_conflict_free_group(base, 1'b0);
      drain();
      report_peak_phase("back-to-back", 192, samples_before);
      latency_limit = 0;
      read_all_registers();
    endtask

    task run_test();
      case (test_name)
        "latency": test_latency();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      while (build_q.size() > 0 || pdict_q.size() > 0) @(tick);
      step(20);
      if (model.expect_q.size() != 0) fail($sformatf("%0d expected beats never came", model.expect_q.size()));
      summary();
    endtask
  endclass

endpackage
