// Troyes-MJE 8K testbench: stimulus and tests at 8,192 build codes
package mje_8k_tb_tests_pkg;
  import mje_tb_pkg::*;
  import mje_tb_tests_pkg::*;
  import mje_8k_tb_pkg::*;

  // table of the reset-edge cases: pairs 0 to 31 and their other halves
  localparam int EDGE_PAIRS = 32;
  localparam int EDGE_CODES = 2 * EDGE_PAIRS;

  // The released bench's helpers that never touch the payload table are
  // used as they stand. Every method that writes or reads payload entries
  // is given again here, and the tests call them through this class, since
  // none of the released methods is virtual.
  class mje_8k_tb_bench extends mje_tb_bench;
    mje_8k_tb_model model_8k;

    // pacing of payload writes, and resets placed behind one
    int payload_write_edge = -100;
    int payload_writes_taken = 0;
    int reset_after_payload = 0;
    int reset_countdown = 0;

    // Answers leave in order, so an answered read shows that every probe
    // beat and payload write taken before it has finished with the memories.
    int memory_item_edge = -1;
    int read_edges[$];
    int answered_read_edge = -1;
    longint answers_seen = 0;

    // the item that the last first low sample transferred
    bit taken_at_reset = 1'b0;
    probe_item_t item_at_reset;
    bit strict_reset_edge = 1'b0;
    int reset_cases = 0;
    int skid_cases = 0;
    int head_hold = 0;

    function new();
      super.new();
      model_8k = new();
      model = model_8k;
      max_cycles = 400000;
    endfunction

    //--------------------------------------------------------------------------
    // harness hooks

    // The released transfers run first with the probe item held back, and
    // the item then goes to this model. A reset clears the released list of
    // unconfirmed writes, so their entries are marked unknown before it.
    function void edge_transfers(bit low, bit first_low, bit take_probe, bit take_build, bit take_pdict,
                                 bit take_result, logic seen_cfg, logic [3:0] seen_count,
                                 logic [511:0] seen_data, bit released);
      probe_item_t item;
      int merges;
      int bists;
      logic [31:0] refused;
      bit bist_was_running;
      bist_was_running = model_8k.bist_running;
      if (first_low) begin
        taken_at_reset = take_probe && probe_q.size() > 0;
        if (taken_at_reset) item_at_reset = probe_q[0];
        model_8k.lose_unconfirmed_payload();
        // A payload write taken at this edge is dropped. The reset-edge
        // cases hold its pair to the old entries, and elsewhere, as in the
        // bursts of the reset run, the pair is marked unknown.
        if (taken_at_reset && !strict_reset_edge && probe_q[0].cfg && probe_q[0].data[3:0] == OP_PAYLOAD_WRITE) begin
          model_8k.lose_pair(int'(probe_q[0].data[27:16]));
        end
      end
      super.edge_transfers(low, first_low, 1'b0, take_build, take_pdict, take_result,
                           seen_cfg, seen_count, seen_data, released);

      // A BIST run ends where the bench reads its done bit or where a reset
      // cuts it short.
      if (bist_was_running && !model_8k.bist_running) mje_8k_tb_bist_runs::finish(edge_count, first_low);

      while (answers_seen < answers) begin
        answers_seen++;
        if (read_edges.size() > 0) answered_read_edge = read_edges.pop_front();
      end
      if (first_low) begin
        memory_item_edge = -1;
        read_edges.delete();
      end

      if (take_probe && !low && probe_q.size() > 0) begin
        item = probe_q.pop_front();
        last_progress_edge = edge_count;
        if (check_first_take) begin
          check_first_take = 1'b0;
          if (edge_count != reset_last_low_edge + 5) begin
            fail($sformatf("first probe item after reset taken at edge %0d, the first edge with probe_ready high is %0d",
                           edge_count, reset_last_low_edge + 5));
          end
        end

        // nothing is taken in the cycle after an accepted payload write
        if (edge_count == payload_write_edge + 1) begin
          fail($sformatf("probe item (cfg %0b, opcode %0d) taken at edge %0d, right after the payload write taken at edge %0d",
                         item.cfg, item.data[3:0], edge_count, payload_write_edge));
        end

        note_probe_item(item);
        if (!item.cfg) memory_item_edge = edge_count;
        if (item.cfg && item.data[3:0] == OP_REG_READ) read_edges.push_back(edge_count);
        merges = model_8k.merges_accepted;
        bists = model_8k.bists_accepted;
        refused = model_8k.refused;
        model_8k.process_item(item.cfg, item.data, edge_count, lanes_since_reset);
        if (model_8k.merges_accepted != merges) merge_start_edge = edge_count;
        if (model_8k.bists_accepted != bists) begin
          bist_start_edge = edge_count;
          mje_8k_tb_bist_runs::start(edge_count, memory_item_edge < answered_read_edge || memory_item_edge < 0);
        end

        if (item.cfg && item.data[3:0] == OP_PAYLOAD_WRITE && model_8k.refused == refused) begin
          payload_write_edge = edge_count;
          memory_item_edge = edge_count;
          payload_writes_taken++;
          if (reset_after_payload > 0) begin
            reset_countdown = reset_after_payload;
            reset_after_payload = 0;
          end
        end
      end

      // the harness drives rst_n low right after this call
      if (reset_countdown > 0) begin
        reset_countdown--;
        if (reset_countdown == 0) reset_cycles_left = 1;
      end
      collect_model_faults();
    endfunction

    function void summary();
      $display("SUMMARY payload_writes=%0d", payload_writes_taken);
      super.summary();
    endfunction

    //--------------------------------------------------------------------------
    // payload table

    function void send_payload(int pair, logic [31:0] even, logic [31:0] odd);
      logic [127:0] data;
      data = packet(OP_PAYLOAD_WRITE);
      data[27:16] = 12'(pair);
      data[95:64] = even;
      data[127:96] = odd;
      send_item(1'b1, data);
    endfunction

    // Pairs w and w + 2,048 share a word, so above 4,096 codes the two
    // halves of each word go back to back.
    function void load_payload(int codes, int present_percent);
      int pairs;
      pairs = (codes + 1) / 2;
      for (int w = 0; w < PAYLOAD_PAIRS / 2; w++) begin
        if (w < pairs) send_payload(w, new_payload(present_percent), new_payload(present_percent));
        if (w + PAYLOAD_PAIRS / 2 < pairs) begin
          send_payload(w + PAYLOAD_PAIRS / 2, new_payload(present_percent), new_payload(present_percent));
        end
      end
    endfunction

    function void reload_unknown_payload(int present_percent);
      for (int w = 0; w < PAYLOAD_PAIRS; w++) begin
        if (!model_8k.payload_entry_known[2 * w] || !model_8k.payload_entry_known[2 * w + 1]) begin
          send_payload(w, new_payload(present_percent), new_payload(present_percent));
        end
      end
    endfunction

    function void set_stuck_cell(string target, int address, int bit_index, bit value);
      super.set_stuck_cell(target, address, bit_index, value);
      fakeram_256x128_faults::set_cell(target, address, bit_index, value);
    endfunction

    task read_identity();
      void'(send_read(REG_REVISION));
      void'(send_read(REG_BUILD_CAPACITY));
      drain();
    endtask

    // Probe entry i matches the i-th lowest of the given build codes, and
    // the build codes between them have no probe entry.
    function mje_tb_job make_code_job(int codes[$]);
      int plan[$];
      int next;
      codes.sort();
      next = 0;
      foreach (codes[i]) begin
        if (codes[i] < next) continue;
        while (next < codes[i]) begin
          plan.push_back(2);
          next++;
        end
        plan.push_back(0);
        next++;
      end
      return make_planned_job(plan, 16, 1'b0, 1'b0, 0, 0);
    endfunction

    function int highest_match(mje_tb_job job);
      int highest;
      highest = -1;
      foreach (job.map_code[p]) if (job.map_code[p] > highest) highest = job.map_code[p];
      return highest;
    endfunction

    // Probe entries spread evenly over the build side, about half of them
    // matched, so that the matches reach its highest build codes.
    function mje_tb_job make_spread_job(int probe_n, int build_n, int max_len = 16, bit long_mode = 1'b0);
      int plan[$];
      int probe_left;
      int build_left;
      probe_left = probe_n;
      build_left = build_n;
      while (probe_left > 0 || build_left > 0) begin
        if (probe_left > 0 && $urandom_range(probe_left + build_left - 1) < probe_left) begin
          if (build_left > 0 && $urandom_range(1) == 1) begin
            plan.push_back(0);
            build_left--;
          end else begin
            plan.push_back(1);
          end
          probe_left--;
        end else begin
          plan.push_back(2);
          build_left--;
        end
      end
      return make_planned_job(plan, max_len, long_mode, 1'b0, 0);
    endfunction

    // distinct lower-half pair indices, so that w + 2,048 is the other half
    function void pick_words(int count, ref int words[$]);
      bit taken[int];
      words.delete();
      while (words.size() < count) begin
        int w;
        w = $urandom_range(PAYLOAD_PAIRS / 2 - 1);
        if (taken.exists(w)) continue;
        taken[w] = 1'b1;
        words.push_back(w);
      end
    endfunction

    //--------------------------------------------------------------------------
    // tests

    task test_workload();
      mje_tb_job job;
      int base;
      int first;
      int last;
      real rate;
      base = $urandom_range(20000, 300);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 80);
      job = make_job(8192, BUILD_CODES, 50, 16, 1'b0, 0);
      start_job(job);
      wait_merge_done();
      drain();
      $display("workload job: %0d/%0d entries, %0d matches, highest matched build code %0d",
               job.probe_count(), job.build_count(), job.match_count(), highest_match(job));

      record_beats = 1'b1;
      beat_edges.delete();
      send_random_codes(2400, base, base + 8191);
      drain();
      record_beats = 1'b0;
      first = beat_edges[200];
      last = beat_edges[2200];
      rate = 2000.0 * 8.0 / real'(last - first);
      $display("FIGURE sustained_codes_per_cycle %0.3f", rate);
      $display("workload window from %0.1f ns to %0.1f ns", (real'(first) - 0.5) * period_ns,
               (real'(last) - 0.5) * period_ns);
      if (rate < 6.0) fail($sformatf("sustained rate %0.3f codes a cycle is below 6", rate));

      send_random_codes(100, base - 200, base + 8400);
      drain();
      send_resting_bank_runs(job, base);
      drain();
      read_all_registers();
    endtask

    // The released case of reorder rows reused while payload banks rest,
    // over the whole table. A marker beat gives a resting bank a known last
    // row, and the 16 beats behind it use only the other half of the banks,
    // the last of them with a present match in every lane on the marker's
    // row slot.
    task send_resting_bank_runs(mje_tb_job job, int base);
      int present[8][$];
      int matched[8][$];
      int no_match[$];
      int lane_results[8];
      int high_codes;
      foreach (lane_results[k]) lane_results[k] = 0;
      high_codes = 0;
      foreach (job.map_code[p]) begin
        int b;
        b = job.map_code[p];
        if (b < 0) begin
          no_match.push_back(p);
          continue;
        end
        matched[(b >> 1) % 8].push_back(p);
        if (model_8k.payload_present(b)) begin
          present[(b >> 1) % 8].push_back(p);
          if (b >= 4096) high_codes++;
        end
      end
      foreach (present[bank]) begin
        if (present[bank].size() == 0) fail($sformatf("bench: no present match on payload bank %0d", bank));
      end
      if (no_match.size() == 0) fail("bench: no probe entry without a match");

      for (int half = 0; half < 2; half++) begin
        for (int rotation = 0; rotation < 8; rotation++) begin
          repeat (16) begin
            logic [15:0] codes[8];

            foreach (codes[k]) begin
              int bank;
              bank = (k + rotation) % 8;
              bank = (bank < 4) ? 4 * half + bank : 4 * (1 - half) + $urandom_range(3);
              codes[k] = 16'(base + present[bank][$urandom_range(present[bank].size() - 1)]);
              lane_results[k]++;
            end
            send_codes(codes);

            for (int i = 0; i < 16; i++) begin
              foreach (codes[k]) begin
                int bank;
                int kind;
                int p;
                bank = 4 * (1 - half) + $urandom_range(3);
                kind = (i == 15) ? 0 : $urandom_range(99);
                if (kind < 55) p = present[bank][$urandom_range(present[bank].size() - 1)];
                else if (kind < 75) p = matched[bank][$urandom_range(matched[bank].size() - 1)];
                else if (kind < 93) p = no_match[$urandom_range(no_match.size() - 1)];
                else p = job.probe_count() + $urandom_range(300);
                if (p < job.probe_count() && job.map_code[p] >= 0 && model_8k.payload_present(job.map_code[p])) begin
                  lane_results[k]++;
                end
                codes[k] = 16'(base + p);
              end
              send_codes(codes);
            end

            // the active banks fall behind, so the next marker waits for them
            drain();
          end
        end
      end
      $display("resting payload bank runs: 256 markers, %0d present codes above 4,095, results by lane %0d %0d %0d %0d %0d %0d %0d %0d",
               high_codes, lane_results[0], lane_results[1], lane_results[2], lane_results[3],
               lane_results[4], lane_results[5], lane_results[6], lane_results[7]);
    endtask

    task test_merge_short();
      mje_tb_job job;
      int base;
      int cycles;
      real rate;
      base = $urandom_range(50000, 300);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 85);
      job = make_job(8192, BUILD_CODES, 60, 16, 1'b0, 0, 0);
      send_sizes(job);
      queue_dictionaries(job);
      drain();

      time_merge(cycles);
      rate = real'(job.probe_count() + job.build_count()) / real'(cycles);
      $display("merge of %0d probe and %0d build entries (%0d matches, highest matched build code %0d) took %0d cycles",
               job.probe_count(), job.build_count(), job.match_count(), highest_match(job), cycles);
      $display("FIGURE merge_entries_per_cycle %0.4f", rate);
      if (rate < 0.99) fail($sformatf("merge rate %0.4f entries a cycle is below 0.99", rate));

      send_code_run(base, 8192);
      send_random_codes(100, base - 250, base + 8400);
      drain();
      read_all_registers();
    endtask

    task test_merge_long();
      mje_tb_job job;
      int plan[$];
      int base;
      base = $urandom_range(3000, 100);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES / 2 + 800, 80);

      // shared prefixes, proper prefixes and the empty string
      job = make_prefix_job();
      if (!job.defined) fail("bench: prefix job is not sorted");
      start_job(job);
      probe_job(job, base, 4);
      drain();

      // random long strings with malformed entries, probed behind the merge
      plan_mixed(plan, 700, 450, 50);
      job = make_planned_job(plan, 64, 1'b1, 1'b1, 8);
      if (!job.defined) fail("bench: long job is not sorted");
      $display("long job: %0d/%0d entries, %0d matches, %0d/%0d malformed, %0d/%0d beats",
               job.probe_count(), job.build_count(), job.match_count(), job.probe_errors,
               job.build_errors, job.probe_beats.size(), job.build_beats.size());
      start_job(job);
      probe_job(job, base, 40);
      drain();
      read_all_registers();
      send_write(REG_ERRORS, 32'(1 << FLAG_DICT_FORMAT));
      read_all_registers();

      // long strings over more build entries than the released part takes
      job = make_spread_job(600, BUILD_CODES / 2 + 600, 64, 1'b1);
      if (!job.defined) fail("bench: long job above 4,095 is not sorted");
      $display("long job over half the table: %0d/%0d entries, %0d matches, highest matched build code %0d",
               job.probe_count(), job.build_count(), job.match_count(), highest_match(job));
      start_job(job);
      probe_job(job, base, 20);
      drain();
      read_all_registers();

      // every kind of malformed entry on both sides, every payload present
      for (int pair = 0; pair < 100; pair++) send_payload(pair, new_payload(100), new_payload(100));
      for (int tries = 0; tries < 8; tries++) begin
        plan.delete();
        repeat (200) plan.push_back(0);
        job = make_planned_job(plan, 64, 1'b1, 1'b0, 70);
        if (job.style_count[STYLE_SHORT_BEAT] > 0 && job.style_count[STYLE_LONG_LEN] > 0
            && job.style_count[STYLE_TOO_MANY] > 0 && job.style_count[STYLE_EMPTY_FIFTH] > 0) break;
      end
      $display("malformed job: styles normal %0d short %0d long-len %0d too-many %0d empty-fifth %0d",
               job.style_count[0], job.style_count[1], job.style_count[2], job.style_count[3], job.style_count[4]);
      start_job(job);
      wait_merge_done();
      probe_job(job, base, 10);
      drain();
      read_all_registers();

      // dictionaries out of order still take exactly their entries
      job = new();
      for (int i = 0; i < 40; i++) job.add_entry(SIDE_PROBE, text_random(40), STYLE_NORMAL);
      for (int i = 0; i < 30; i++) job.add_entry(SIDE_BUILD, text_random(40), STYLE_NORMAL);
      job.add_entry(SIDE_PROBE, job.probe_text[3], STYLE_NORMAL);
      job.finish();
      start_job(job);
      wait_merge_done();
      read_all_registers();

      // and the next job is merged as usual
      plan_mixed(plan, 300, 250, 50);
      job = make_planned_job(plan, 64, 1'b1, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 20);
      drain();
      read_all_registers();

      // merge rate of long strings
      time_probe_runs(base, 0, 3, 23, 1);
      time_probe_runs(base, 1, 32, 160, 4);
      read_all_registers();
    endtask

    // The released conflict-free group over the whole table: each group of
    // eight beats puts every lane once on every map bank and every payload
    // bank, with payload words and entries spread over codes 0 to 8,191.
    task send_spread_group(int base, bit isolated);
      int lane_bank[8];
      int offset[8];
      logic [3:0] pattern;
      foreach (lane_bank[k]) lane_bank[k] = k;
      foreach (offset[i]) offset[i] = i;
      lane_bank.shuffle();
      offset.shuffle();
      pattern = 4'($urandom);
      foreach (offset[i]) begin
        logic [15:0] codes[8];
        foreach (codes[k]) begin
          int bank;
          int p;
          bank = (lane_bank[k] + offset[i]) % 8;
          p = 16 * $urandom_range(BUILD_CODES / 16 - 1) + 8 * int'(pattern[bank / 2] ^ bank[0]) + bank;
          codes[k] = 16'(base + p);
          map_bank_hits[k][bank]++;
          payload_bank_hits[k][p[3:1]]++;
        end
        send_codes(codes);
        if (isolated) drain();
      end
    endtask

    // Both dictionaries are the same 8,192 strings, so probe code p maps to
    // build code p. Every conflict-free beat must finish within 8 edges.
    task test_peak();
      mje_tb_job job;
      int plan[$];
      int base;
      int samples_before;
      real rate;
      base = $urandom_range(30000, 0);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 100);
      repeat (BUILD_CODES) plan.push_back(0);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0, 0);
      start_job(job);
      wait_merge_done();
      drain();

      latency_count.delete();
      latency_limit = 8;

      samples_before = latency_samples;
      repeat (16) send_spread_group(base, 1'b1);
      report_peak_phase("single", 128, samples_before);

      samples_before = latency_samples;
      measure_results = 1'b1;
      repeat (32) send_spread_group(base, 1'b0);
      drain();
      measure_results = 1'b0;
      report_peak_phase("back-to-back", 256, samples_before);
      latency_limit = 0;

      rate = real'(measured_lanes) / real'(last_result_edge - first_result_edge + 1);
      $display("FIGURE peak_codes_per_cycle %0.3f", rate);
      $display("FIGURE probe_latency_cycles %0d", max_latency);
      if (rate < 7.9) fail($sformatf("peak rate %0.3f codes a cycle is below 7.9", rate));
      read_all_registers();
    endtask

    task test_mbist();
      mje_tb_job job;
      int base;
      int done_edge;
      logic [31:0] value;
      // a stuck bit in a map or staging memory changes merges and lookups,
      // which the bench does not model, so only the BIST itself is run
      if (model.stuck_fail_mask != 0 && payload_force_mask == 0) begin
        send_bist_start();
        wait_bist_done(done_edge);
        $display("FIGURE mbist_cycles %0d", done_edge - bist_start_edge);
        read_all_registers();
        return;
      end

      base = $urandom_range(1000, 0);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 80);
      job = make_spread_job(600, BUILD_CODES);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      send_bist_start();
      wait_bist_done(done_edge);
      $display("FIGURE mbist_cycles %0d", done_edge - bist_start_edge);
      read_reg(REG_BIST_FAIL, value);
      $display("BIST_FAIL %05h, expected %05h", value[19:0], model.stuck_fail_mask);
      read_all_registers();

      // March C- leaves the payload table at zero, so no row has a result
      job = make_spread_job(400, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      // loaded again, the block works as before
      load_payload(BUILD_CODES, 80);
      job = make_spread_job(500, BUILD_CODES);
      start_job(job);
      probe_job(job, base, 20);
      drain();
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();
    endtask

    // One stuck cell in each of the 20 memories in turn, then none. A
    // payload bank's cell sits below bit 64 or above it, so that every
    // quarter of the 128-bit word is met.
    task test_mbist_sweep();
      string names[4] = '{"map_bank", "wide_payload_bank", "staging_build", "staging_probe"};
      int copies[4] = '{8, 8, 2, 2};
      int payload_bits[8] = '{17, 100, 63, 64, 127, 0, 95, 40};
      string targets[$];
      int target_bits[$];
      mje_tb_job job;
      int base;
      int done_edge;
      logic [31:0] value;
      foreach (names[kind]) begin
        for (int copy = 0; copy < copies[kind]; copy++) begin
          targets.push_back($sformatf("%s[%0d]", names[kind], copy));
          target_bits.push_back((kind == 1) ? payload_bits[copy] : (13 * targets.size() + 5) % 64);
        end
      end
      targets.push_back("");
      target_bits.push_back(0);

      foreach (targets[memory]) begin
        int address;
        bit level;
        // the staging memories have 128 words
        address = (37 * memory + 11) % ((memory < 16) ? 256 : 128);
        level = memory[0];
        model.stuck_fail_mask = (targets[memory] == "") ? '0 : 20'(1 << bist_fail_bit(targets[memory]));
        set_stuck_cell(targets[memory], address, target_bits[memory], level);
        send_bist_start();
        wait_bist_done(done_edge);
        read_reg(REG_BIST_FAIL, value);
        if (targets[memory] == "") begin
          $display("no stuck cell: BIST_FAIL %05h", value[19:0]);
        end else begin
          $display("stuck cell in %s word %0d bit %0d at %0d: BIST_FAIL %05h, expected %05h",
                   targets[memory], address, target_bits[memory], level, value[19:0], model.stuck_fail_mask);
        end
        if (value[19:0] !== model.stuck_fail_mask) begin
          fail($sformatf("BIST_FAIL %05h, expected %05h", value[19:0], model.stuck_fail_mask));
        end
      end
      read_all_registers();

      // the memories work again without a stuck cell
      base = $urandom_range(1000, 0);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 80);
      job = make_spread_job(400, BUILD_CODES);
      start_job(job);
      probe_job(job, base, 10);
      drain();
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();
    endtask

    // BIST_FAIL reads right behind BIST_START, in four runs in a row. The
    // stuck cell moves from bit 100 of payload bank 6 to map bank 1, to probe
    // staging memory 0 and then away, so every start after the first follows
    // a run that left a flag set. The start clears every flag and March C-
    // opens with 256 writes, so a read taken within 256 edges of the start
    // must answer 0, even while the collars are still taking the clear. Later
    // reads may show the run's own flag, and once set it stays set.
    //
    // Reads in a row do not reach the registers in consecutive cycles, so
    // reads alone meet only the first cycle of the clear. The later starts
    // therefore put no, one and two register writes ahead of the reads.
    task run_bist_fail_reads();
      string targets[4] = '{"wide_payload_bank[6]", "map_bank[1]", "staging_probe[0]", ""};
      int addresses[4] = '{40, 101, 77, 0};
      int bits[4] = '{100, 37, 12, 0};
      int write_only_edges = 256;
      logic [19:0] left_set;

      left_set = '0;
      foreach (targets[run]) begin
        int tags[$];
        int done_edge;
        int offset;
        int first_set;
        string offsets;
        logic [19:0] seen;
        logic [31:0] value;

        model.stuck_fail_mask = (targets[run] == "") ? '0 : 20'(1 << bist_fail_bit(targets[run]));
        set_stuck_cell(targets[run], addresses[run], bits[run], !run[0]);

        // the start, the writes and eight reads back to back
        drain();
        send_bist_start();
        repeat ((run > 1) ? run - 1 : 0) send_write(REG_ERRORS, 32'd0);
        repeat (8) tags.push_back(send_read(REG_BIST_FAIL));

        // reads spread over the run
        repeat (7) begin
          step(320);
          tags.push_back(send_read(REG_BIST_FAIL));
        end
        wait_bist_done(done_edge);

        seen = '0;
        first_set = -1;
        offsets = "";
        foreach (tags[i]) begin
          wait_answer(tags[i], value);
          offset = read_take_edge[tags[i]] - bist_start_edge;
          if (i < 8) offsets = {offsets, $sformatf(" +%0d", offset)};
          if (offset <= write_only_edges) begin
            if (value[19:0] != 0) begin
              fail($sformatf("BIST_FAIL read %0d edges behind BIST_START answered %05h, expected 0 (the last run left %05h)",
                             offset, value[19:0], left_set));
            end
            continue;
          end
          if ((seen & ~value[19:0]) != 0) begin
            fail($sformatf("BIST_FAIL read %0d edges behind BIST_START answered %05h, an earlier read of this run %05h",
                           offset, value[19:0], seen));
          end
          if (value[19:0] != 0 && first_set < 0) first_set = offset;
          seen |= value[19:0];
        end

        read_reg(REG_BIST_FAIL, value);
        if (value[19:0] !== model.stuck_fail_mask) begin
          fail($sformatf("BIST_FAIL %05h at the end of the run, expected %05h", value[19:0], model.stuck_fail_mask));
        end
        $display("BIST_FAIL behind a start after a run that left %05h: reads taken at%s, %s, %05h at the end",
                 left_set, offsets, (first_set < 0) ? "no flag during the run" : $sformatf("flag first read at +%0d", first_set),
                 value[19:0]);
        left_set = value[19:0];
      end

      set_stuck_cell("", -1, 0, 1'b0);
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();
    endtask

    task test_config();
      mje_tb_job job;
      int base;
      int done_edge;
      int words[$];
      int codes[$];
      logic [7:0] read_only[12] = '{REG_STATUS, REG_BIST_FAIL, REG_ROW_COUNT, REG_RESULT_COUNT,
                                    REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT, REG_DICT_ERROR_COUNT,
                                    REG_REFUSED_COUNT, REG_PROBE_STALL_COUNT, REG_REVISION,
                                    REG_BUILD_CAPACITY, 8'h07};
      logic [7:0] unused[7] = '{8'h07, 8'h0E, 8'h0F, 8'h11, 8'h14, 8'h80, 8'hFF};

      // reset values, and the identity of the derivative
      read_all_registers();
      read_identity();
      void'(send_read(REG_PROBE_STALL_COUNT));
      read_all_registers();

      // unused addresses answer 0 and are refused
      foreach (unused[i]) void'(send_read(unused[i]));
      drain();
      read_all_registers();

      // read-write registers
      repeat (4) begin
        send_write(REG_CODE_BASE, $urandom);
        send_write(REG_JOIN_KIND, $urandom);
        send_write(REG_PROBE_SIZE, 32'($urandom_range(8192)));
        send_write(REG_BUILD_SIZE, 32'($urandom_range(BUILD_CODES)));
        read_all_registers();
      end
      send_write(REG_BUILD_SIZE, 32'd4097);
      read_all_registers();
      send_write(REG_PROBE_SIZE, 32'd8192);
      send_write(REG_BUILD_SIZE, 32'(BUILD_CODES));
      read_all_registers();
      send_write(REG_PROBE_SIZE, 32'd8193);
      send_write(REG_BUILD_SIZE, 32'(BUILD_CODES + 1));
      send_write(REG_PROBE_SIZE, 32'h3fff);
      send_write(REG_BUILD_SIZE, 32'h3fff);
      send_write(REG_BUILD_SIZE, 32'h2001);
      read_all_registers();
      send_write(REG_BUILD_SIZE, 32'd0);
      read_all_registers();

      // writes to read-only and unused addresses, unknown opcodes
      foreach (read_only[i]) send_write(read_only[i], $urandom);
      foreach (unused[i]) send_write(unused[i], $urandom);
      send_write(REG_BUILD_CAPACITY, 32'h0000_1000);
      send_write(REG_REVISION, 32'h0000_0201);
      send_item(1'b1, packet(4'd0));
      for (int op = 6; op < 16; op++) send_item(1'b1, packet(4'(op)));
      read_all_registers();
      read_identity();

      // write-one-to-clear
      send_write(REG_ERRORS, 32'h0000_0000);
      read_all_registers();
      send_write(REG_ERRORS, 32'hffff_ffc0 | 32'(1 << FLAG_BAD_PACKET));
      read_all_registers();
      send_write(REG_ERRORS, 32'hffff_ffff);
      read_all_registers();

      // probe beats with no map are dropped and counted
      send_random_codes(5, 0, 65535);
      read_all_registers();

      // a merge that the held build stream keeps active
      base = $urandom_range(2000, 10);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES * 5 / 8, 80);
      job = make_spread_job(300, BUILD_CODES * 5 / 8);
      model.hold[SIDE_BUILD] = 1'b1;
      start_job(job);
      send_merge_start();
      send_write(REG_PROBE_SIZE, 32'd10);
      send_write(REG_BUILD_SIZE, 32'(BUILD_CODES * 3 / 4));
      send_write(REG_BUILD_SIZE, 32'(BUILD_CODES + 1000));
      send_bist_start();
      send_payload(3, new_payload(80), new_payload(80));
      send_payload(3 + PAYLOAD_PAIRS / 2, new_payload(80), new_payload(80));
      base = base + 7;
      send_write(REG_CODE_BASE, 32'(base));
      send_write(REG_JOIN_KIND, 32'd0);
      read_all_registers();
      read_identity();
      model.hold[SIDE_BUILD] = 1'b0;
      probe_job(job, base, 20);
      drain();
      read_all_registers();

      // BIST during traffic drops beats, refuses starts and payload writes,
      // and answers reads
      send_random_codes(6, base, base + 320);
      send_bist_start();
      send_random_codes(3, base, base + 320);
      void'(send_read(REG_STATUS));
      void'(send_read(REG_BUILD_CAPACITY));
      send_sizes(job);
      send_merge_start();
      send_payload(5, new_payload(80), new_payload(80));
      send_payload(PAYLOAD_PAIRS - 1, new_payload(80), new_payload(80));
      send_bist_start();
      send_write(REG_CODE_BASE, 32'(base + 1));
      void'(send_read(REG_BIST_FAIL));
      void'(send_read(REG_REFUSED_COUNT));
      send_random_codes(2, base, base + 320);
      wait_bist_done(done_edge);
      $display("clean BIST took %0d cycles", done_edge - bist_start_edge);
      read_all_registers();
      send_random_codes(2, base, base + 320);
      read_all_registers();

      // the payload table reads zero after BIST
      base = base + 1;
      job = make_spread_job(300, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      load_payload(BUILD_CODES * 3 / 4, 80);
      job = make_spread_job(250, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      // Payload writes to both halves of eight words right ahead of a BIST
      // start. March C- must overwrite them all, with no fail flag, so no
      // code of those words gives a result afterwards.
      pick_words(8, words);
      codes.delete();
      foreach (words[i]) begin
        send_payload(words[i], new_payload(100), new_payload(100));
        send_payload(words[i] + PAYLOAD_PAIRS / 2, new_payload(100), new_payload(100));
        codes.push_back(2 * words[i]);
        codes.push_back(2 * words[i] + 1);
        codes.push_back(2 * words[i] + BUILD_CODES / 2);
        codes.push_back(2 * words[i] + BUILD_CODES / 2 + 1);
      end
      send_bist_start();
      wait_bist_done(done_edge);
      read_all_registers();
      job = make_code_job(codes);
      start_job(job);
      probe_job(job, base, 2);
      drain();

      // a second clean BIST, then all flags cleared
      send_bist_start();
      wait_bist_done(done_edge);
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();

      run_bist_fail_reads();

      // a size is checked on the whole written value, so bits above its
      // field make it out of range
      repeat (2) begin
        send_write(REG_PROBE_SIZE, {18'($urandom_range(262143, 1)), 14'($urandom_range(8192))});
        send_write(REG_BUILD_SIZE, {18'($urandom_range(262143, 1)), 14'($urandom_range(BUILD_CODES))});
        read_all_registers();
      end
      read_identity();
    endtask

    // Semi-joins and inner joins over build codes up to 8,191, then every
    // code of the upper half of the table looked up both ways.
    task test_semi();
      mje_tb_job job;
      int codes[$];
      int base;
      base = $urandom_range(10000, 50);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 60);
      send_write(REG_JOIN_KIND, 32'd1);
      job = make_spread_job(2000, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 30);
      send_write(REG_JOIN_KIND, 32'd0);
      send_random_codes(30, base, base + 2010);
      send_write(REG_JOIN_KIND, 32'hffff_fffe);
      send_random_codes(10, base, base + 2010);
      send_write(REG_JOIN_KIND, 32'd3);
      send_random_codes(30, base, base + 2010);
      drain();
      read_all_registers();

      // the join kind and code base written during a merge apply behind them
      job = make_spread_job(600, BUILD_CODES * 5 / 8);
      start_job(job);
      send_write(REG_JOIN_KIND, 32'd0);
      base = base - 20;
      send_write(REG_CODE_BASE, 32'(base));
      send_random_codes(20, base, base + 610);
      send_write(REG_JOIN_KIND, 32'd1);
      probe_job(job, base, 20);
      drain();
      read_all_registers();

      // one code of each pair in the upper half of the table
      for (int b = BUILD_CODES / 2; b < BUILD_CODES; b += 2) codes.push_back(b + $urandom_range(1));
      job = make_code_job(codes);
      start_job(job);
      send_write(REG_JOIN_KIND, 32'd1);
      probe_job(job, base, 4);
      send_write(REG_JOIN_KIND, 32'd0);
      probe_job(job, base, 4);
      drain();
      read_all_registers();
    endtask

    task test_backpressure();
      mje_tb_job job;
      int base;
      base = $urandom_range(5000, 20);
      ready_percent = 50;
      probe_gap = 30;
      dict_gap = 30;
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES * 3 / 4, 75);

      for (int n = 0; n < 3; n++) begin
        job = make_spread_job($urandom_range(2000, 300), $urandom_range(BUILD_CODES * 3 / 4, 1000), n == 1 ? 40 : 16, n == 1);
        start_job(job);
        probe_job(job, base, 10);
        for (int i = 0; i < 30; i++) begin
          case ($urandom_range(5))
            0: void'(send_read(REG_RESULT_COUNT));
            1: void'(send_read(REG_ROW_COUNT));
            2: send_payload($urandom_range(BUILD_CODES * 3 / 8 - 1), new_payload(75), new_payload(75));
            3: send_write(REG_JOIN_KIND, $urandom);
            default: ;
          endcase
          send_random_codes($urandom_range(6, 1), base - 5, base + job.probe_count() + 5);
        end
        ready_percent = (n == 1) ? 15 : 50;
        drain();
        read_all_registers();
      end

      // a long stop of the result stream fills the block
      ready_percent = 0;
      send_random_codes(100, base, base + job.probe_count() - 1);
      void'(send_read(REG_RESULT_COUNT));
      step(400);
      if (probe_q.size() == 0) fail("probe stream never held back while results were stopped");
      ready_percent = 60;
      drain();

      // a merge completes while the result stream is stopped
      ready_percent = 0;
      job = make_job(400, 600, 50, 16, 1'b0, 0);
      start_job(job);
      void'(send_read(REG_STATUS));
      step(1400);
      if (build_q.size() > 0 || pdict_q.size() > 0) fail("dictionary streams held back by the result stream");
      ready_percent = 40;
      wait_merge_done();
      probe_job(job, base, 40);
      drain();
      ready_percent = 100;
      probe_gap = 0;
      dict_gap = 0;
      read_all_registers();

      run_ordering_cases(base);
    endtask

    //--------------------------------------------------------------------------
    // ordering cases of the lookup models, on build codes above 4,095

    function bit gives_result(logic [15:0] code);
      int p;
      p = int'(code) - order_base;
      if (p < 0 || p >= order_job.probe_count() || order_job.map_code[p] < 0) return 1'b0;
      return model_8k.payload_present(order_job.map_code[p]);
    endfunction

    function void queue_order_beat(logic [15:0] codes[8]);
      for (int k = 0; k < 8; k++) begin
        if (gives_result(codes[k])) begin
          order_expected.push_back({1'b0, order_row + 32'(k)});
          break;
        end
      end
      order_row += 8;
      send_codes(codes);
    endfunction

    // The released bank job behind 4,096 build entries that no probe entry
    // matches: every probe entry p with p[2:0] = 0 matches a build code b
    // with b[3:1] = 0, now from 4,096 up.
    function mje_tb_job make_high_bank_job(int probe_n);
      int plan[$];
      int probe_index;
      int build_index;
      repeat (BUILD_CODES / 2) plan.push_back(2);
      probe_index = 0;
      build_index = BUILD_CODES / 2;
      while (probe_index < probe_n) begin
        if (probe_index % 8 == 0) begin
          while (build_index % 16 != 0) begin
            plan.push_back(2);
            build_index++;
          end
          plan.push_back(0);
          build_index++;
        end else if ($urandom_range(99) < 25) begin
          plan.push_back(1);
        end else begin
          plan.push_back(0);
          build_index++;
        end
        probe_index++;
      end
      return make_planned_job(plan, 16, 1'b0, 1'b0, 0);
    endfunction

    task run_ordering_cases(int base);
      logic [15:0] codes[8];
      int fills[3] = '{2, 3, 6};
      int holds[3] = '{20, 6, 45};
      int short_holds[8] = '{1, 4, 8, 10, 11, 12, 16, 30};
      int tag;
      logic [31:0] row_before;

      order_base = base;
      order_job = make_high_bank_job(384);
      load_payload(order_job.build_count(), 90);
      start_job(order_job);
      wait_merge_done();
      drain();
      foreach (present_by_bank[m, q]) present_by_bank[m][q].delete();
      present_codes.delete();
      no_match_codes.delete();
      foreach (order_job.map_code[p]) begin
        int b;
        b = order_job.map_code[p];
        if (b < 0) begin
          no_match_codes.push_back(p);
        end else if (model_8k.payload_present(b)) begin
          present_by_bank[p % 8][(b >> 1) % 8].push_back(p);
          present_codes.push_back(p);
        end
      end
      $display("ordering job: %0d/%0d entries, %0d present, %0d without a match, %0d present on map and payload bank 0",
               order_job.probe_count(), order_job.build_count(), present_codes.size(), no_match_codes.size(),
               present_by_bank[0][0].size());
      if (present_by_bank[0][0].size() < 8) fail("bench: too few present entries on map and payload bank 0");
      probe_gap = 0;

      // three reads behind results waiting in the output stage and further back
      foreach (fills[i]) begin
        order_begin();
        ready_percent = 0;
        repeat (fills[i]) begin
          present_beat(codes);
          queue_order_beat(codes);
        end
        step(30);
        void'(queue_order_read(REG_ROW_COUNT));
        void'(queue_order_read(REG_RANGE_MISS_COUNT));
        void'(queue_order_read(REG_REFUSED_COUNT));
        step(30);
        ready_percent = 100;
        drain_within(500, "three reads");
        order_check($sformatf("three reads behind %0d result beats", fills[i]));
      end

      // a read between two waiting results and a later beat, whose answer
      // carries the rows of the two beats only
      foreach (holds[i]) begin
        order_begin();
        ready_percent = 0;
        repeat (2) begin
          present_beat(codes);
          queue_order_beat(codes);
        end
        step(12);
        row_before = order_row;
        tag = queue_order_read(REG_ROW_COUNT);
        present_beat(codes);
        queue_order_beat(codes);
        step(holds[i]);
        ready_percent = 100;
        drain_within(500, "read between results");
        order_check($sformatf("read between results, result_ready low for %0d cycles", holds[i]));
        if (!answer_value.exists(tag)) begin
          fail("read between results: no answer to the ROW_COUNT read");
        end else if (answer_value[tag] != row_before) begin
          fail($sformatf("read between results: ROW_COUNT expected %0d, the rows ahead of the read, seen %0d",
                         row_before, answer_value[tag]));
        end
      end

      // beats on map bank 0 and payload bank 0 only
      order_begin();
      ready_percent = 50;
      repeat (24) begin
        repeat (2) begin
          foreach (codes[k]) codes[k] = bank_zero_code();
          queue_order_beat(codes);
        end
        drain_within(500, "two beats on one map and payload bank");
      end
      repeat (12) begin
        foreach (codes[k]) codes[k] = bank_zero_code();
        queue_order_beat(codes);
      end
      drain_within(2000, "twelve beats on one map and payload bank");
      order_check("beats on map bank 0 and payload bank 0");

      // rows with no-match codes, which read no payload
      order_begin();
      ready_percent = 70;
      for (int lane = 0; lane < 8; lane++) begin
        present_beat(codes);
        codes[lane] = no_match_code();
        queue_order_beat(codes);
      end
      foreach (codes[k]) codes[k] = no_match_code();
      queue_order_beat(codes);
      void'(queue_order_read(REG_ROW_COUNT));
      drain_within(500, "read behind a beat without a match");
      repeat (24) begin
        foreach (codes[k]) codes[k] = ($urandom_range(3) == 0) ? out_of_range_code() : no_match_code();
        queue_order_beat(codes);
      end
      void'(queue_order_read(REG_RANGE_MISS_COUNT));
      present_beat(codes);
      queue_order_beat(codes);
      drain_within(800, "read behind 24 beats without results");
      order_check("beats without a match");

      // a read right behind a beat with results
      foreach (short_holds[i]) begin
        order_begin();
        ready_percent = 0;
        present_beat(codes);
        queue_order_beat(codes);
        void'(queue_order_read(i % 2 == 0 ? REG_ROW_COUNT : REG_RESULT_COUNT));
        step(short_holds[i]);
        ready_percent = 100;
        drain_within(500, "read behind a retiring row");
        order_check($sformatf("read behind a retiring row, result_ready low for %0d cycles", short_holds[i]));
      end

      // eight codes on one map bank, then ordinary beats
      for (int pass = 0; pass < 2; pass++) begin
        ready_percent = (pass == 0) ? 100 : 50;
        for (int bank = 0; bank < 8; bank++) begin
          int first;
          order_begin();
          first = 8 * $urandom_range((order_job.probe_count() - 64) / 8) + bank;
          foreach (codes[k]) codes[k] = 16'(base + first + 8 * k);
          queue_order_beat(codes);
          repeat (6) begin
            present_beat(codes);
            queue_order_beat(codes);
          end
          drain_within(500, "eight codes on one map bank");
          order_check($sformatf("eight codes on map bank %0d, result_ready %0d%%", bank, ready_percent));
        end
      end

      ready_percent = 100;
      read_all_registers();
    endtask

    //--------------------------------------------------------------------------
    // resets

    // Resets whose first low sample falls 1 to 13 edges after the first
    // write of a burst of eight payload writes. Each write of a burst goes to
    // one half of a word whose other half was written, and confirmed by an
    // answer, just before. Writes are taken every second cycle and each is a
    // read-modify-write of its word, so the offsets meet every step of one.
    // The confirmed halves are never written again and must come through
    // every reset as they were.
    task run_payload_write_resets(int base);
      int offsets[7] = '{1, 2, 3, 4, 6, 9, 13};
      int words[$];
      int codes[$];
      int kept_half[$];
      mje_tb_job job;
      logic [31:0] value;
      pick_words(8 * 7, words);
      foreach (words[i]) begin
        kept_half.push_back($urandom_range(1));
        codes.push_back(2 * words[i]);
        codes.push_back(2 * words[i] + 1);
        codes.push_back(2 * words[i] + BUILD_CODES / 2);
        codes.push_back(2 * words[i] + BUILD_CODES / 2 + 1);
      end

      foreach (offsets[burst]) begin
        for (int i = 8 * burst; i < 8 * burst + 8; i++) begin
          send_payload(words[i] + kept_half[i] * PAYLOAD_PAIRS / 2, new_payload(90), new_payload(90));
        end
        read_reg(REG_ROW_COUNT, value);
        reset_after_payload = offsets[burst];
        for (int i = 8 * burst; i < 8 * burst + 8; i++) begin
          send_payload(words[i] + (1 - kept_half[i]) * PAYLOAD_PAIRS / 2, new_payload(90), new_payload(90));
        end
        apply_reset(0);
        drain();
        $display("reset %0d edges after the first payload write of a burst", offsets[burst]);
      end

      // the written halves may hold either value, so they are loaded again
      send_write(REG_CODE_BASE, 32'(base));
      reload_unknown_payload(80);
      job = make_code_job(codes);
      start_job(job);
      probe_job(job, base, 4);
      drain();
      read_all_registers();
    endtask

    task test_reset();
      mje_tb_job job;
      int base;
      base = $urandom_range(4000, 20);

      // minimum reset from idle, then reset values
      step($urandom_range(10, 1));
      apply_reset(1);
      drain();
      read_all_registers();

      // minimum reset in mid-traffic, with a register write offered at the
      // reset edge that must be dropped
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES * 3 / 4, 80);
      job = make_spread_job(1000, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 10);
      drain();
      ready_percent = 70;
      for (int i = 0; i < 60; i++) begin
        send_random_codes(5, base, base + 999);
        if (i % 4 == 0) void'(send_read(REG_RESULT_COUNT));
        if (i % 7 == 0) send_payload($urandom_range(BUILD_CODES * 3 / 8 - 1), new_payload(80), new_payload(80));
      end
      step($urandom_range(120, 20));
      ready_percent = 100;
      while (probe_q.size() > 1) void'(probe_q.pop_back());
      send_write(REG_CODE_BASE, 32'(base + 3));
      apply_reset(1, 1'b0, 1'b1);
      drain();
      read_all_registers();

      // the payload table survives; the map is built again
      send_write(REG_CODE_BASE, 32'(base));
      reload_unknown_payload(80);
      job = make_spread_job(1000, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 20);
      drain();

      // reset during a merge, of random length, with beats on every stream
      job = make_spread_job(1500, BUILD_CODES * 3 / 4);
      start_job(job);
      send_random_codes(20, base, base + 1499);
      step($urandom_range(400, 30));
      apply_reset($urandom_range(4, 1), 1'b1);
      drain();
      read_all_registers();
      send_write(REG_CODE_BASE, 32'(base));
      reload_unknown_payload(80);
      job = make_spread_job(800, BUILD_CODES * 5 / 8);
      start_job(job);
      probe_job(job, base, 20);
      drain();

      // reset during BIST
      send_bist_start();
      step($urandom_range(1500, 100));
      apply_reset(1);
      drain();
      read_all_registers();
      send_write(REG_CODE_BASE, 32'(base));
      reload_unknown_payload(80);
      job = make_spread_job(600, BUILD_CODES);
      start_job(job);
      probe_job(job, base, 20);
      drain();

      // reset with the result stream stopped and the block full
      ready_percent = 0;
      send_random_codes(80, base, base + 599);
      step(200);
      apply_reset(1);
      ready_percent = 100;
      drain();

      // two resets close together, the second while the readies are still low
      begin
        int start_resets;
        start_resets = resets;
        reset_cycles_left = 1;
        while (resets == start_resets) @(tick);
        step($urandom_range(2, 0));
        apply_reset(1);
      end
      drain();
      read_all_registers();
      send_write(REG_CODE_BASE, 32'(base));
      reload_unknown_payload(80);
      job = make_spread_job(600, BUILD_CODES / 2);
      start_job(job);
      probe_job(job, base, 20);
      drain();
      read_all_registers();

      run_payload_write_resets(base);
      test_reset_edge();
    endtask

    //--------------------------------------------------------------------------
    // items at the reset edge

    function logic [127:0] payload_packet(int pair);
      logic [127:0] data;
      data = packet(OP_PAYLOAD_WRITE);
      data[27:16] = 12'(pair);
      return data;
    endfunction

    function logic [127:0] write_packet(logic [7:0] address, logic [31:0] value);
      logic [127:0] data;
      data = packet(OP_REG_WRITE);
      data[15:8] = address;
      data[63:32] = value;
      return data;
    endfunction

    function logic [127:0] read_packet(logic [7:0] address);
      logic [127:0] data;
      data = packet(OP_REG_READ);
      data[15:8] = address;
      data[127:96] = 32'(next_tag++);
      return data;
    endfunction

    function logic [127:0] table_beat(int first);
      logic [127:0] data;
      for (int k = 0; k < 8; k++) data[16 * k +: 16] = 16'((first + k) % EDGE_CODES);
      return data;
    endfunction

    // A payload write at the reset edge carries entries that differ from
    // those just loaded, so that a write that lands shows in the lookups.
    function logic [127:0] fresh_entries(logic cfg, logic [127:0] data);
      int pair;
      if (!cfg || data[3:0] != OP_PAYLOAD_WRITE) return data;
      pair = int'(data[27:16]);
      for (int half = 0; half < 2; half++) begin
        data[64 + 32 * half +: 32] = {1'b1, model_8k.payload_entry[2 * pair + half][30:0]
                                            ^ 31'($urandom_range(32'h7fff_ffff, 1))};
      end
      return data;
    endfunction

    // eight beats over the 64 codes, no two codes of a beat on one bank
    function void send_clean_beats();
      for (int i = 0; i < 8; i++) begin
        logic [15:0] codes[8];
        foreach (codes[k]) begin
          int bank;
          bank = (k + i) % 8;
          codes[k] = 16'(16 * ((i + k) % 4) + 8 * (bank[1] ^ bank[0]) + bank);
        end
        send_codes(codes);
      end
    endfunction

    // Both halves of the first four words of every bank, all present. The
    // read behind them confirms the writes.
    task load_edge_table();
      for (int w = 0; w < EDGE_PAIRS; w++) begin
        send_payload(w, {1'b1, 31'($urandom)}, {1'b1, 31'($urandom)});
        send_payload(w + PAYLOAD_PAIRS / 2, {1'b1, 31'($urandom)}, {1'b1, 31'($urandom)});
      end
      void'(send_read(REG_ERRORS));
      drain();
    endtask

    // Equal dictionaries of 64 entries, or with both_halves 128 probe
    // entries on build codes 0 to 63 and 4,096 to 4,159, then every code
    // looked up. The sizes go first.
    task look_up_edge_table(string name, bit both_halves, output int probe_entries, output int build_entries);
      mje_tb_job job;
      int codes[$];
      longint lanes_before;
      for (int b = 0; b < EDGE_CODES; b++) begin
        codes.push_back(b);
        if (both_halves) codes.push_back(b + BUILD_CODES / 2);
      end
      job = make_code_job(codes);
      probe_entries = job.probe_count();
      build_entries = job.build_count();
      lanes_before = result_lanes;
      start_job(job);
      send_codes('{16'd2, 16'd3, 16'd10, 16'd21, 16'd36, 16'd47, 16'd52, 16'd63});
      send_code_run(0, probe_entries);
      drain();
      if (result_lanes - lanes_before != probe_entries + 8) begin
        fail($sformatf("%s: %0d result lanes from the table, expected %0d", name, result_lanes - lanes_before,
                       probe_entries + 8));
      end
    endtask

    // every register, against its value after reset or after the lookups
    task expect_edge_registers(string name, int probe_entries, int build_entries);
      logic [7:0] addresses[13] = '{REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND,
                                     REG_STATUS, REG_ERRORS, REG_BIST_FAIL, REG_ROW_COUNT,
                                     REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
                                     REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT};
      logic [31:0] expected[13];
      int tags[13];
      foreach (expected[i]) expected[i] = '0;
      if (probe_entries > 0) begin
        expected[1] = probe_entries;
        expected[2] = build_entries;
        expected[4] = 32'd1;
        expected[7] = probe_entries + 8;
        expected[8] = probe_entries + 8;
      end
      foreach (addresses[i]) tags[i] = send_read(addresses[i]);
      drain();
      foreach (addresses[i]) begin
        if (answer_value[tags[i]] !== expected[i]) begin
          fail($sformatf("%s: register %02h reads %08h, expected %08h", name, addresses[i],
                         answer_value[tags[i]], expected[i]));
        end
      end
    endtask

    // One low sample of rst_n at the edge that transfers the item. The next
    // item is offered through the reset and must be taken at the first edge
    // with probe_ready high.
    task reset_taking(string name, logic cfg, logic [127:0] data);
      int start_resets;
      start_resets = resets;
      reset_on_offer = 1'b1;
      send_item(cfg, data);
      while (resets == start_resets) @(tick);
      reset_cases++;
      if (!taken_at_reset) begin
        fail($sformatf("bench: %s: the item was not transferred at the reset edge %0d", name, reset_first_edge));
      end else if (item_at_reset.cfg !== cfg || item_at_reset.data !== data) begin
        fail($sformatf("bench: %s: another item was transferred at the reset edge", name));
      end
      check_first_take = 1'b1;
    endtask

    // STATUS is read in the first cycle with probe_ready high, then every
    // register, and then the table is looked up. With sizes_first the size
    // writes go first.
    task check_after_edge_reset(string name, bit sizes_first, bit both_halves);
      int tag;
      int probe_entries;
      int build_entries;
      logic [31:0] status;
      if (!sizes_first) begin
        tag = send_read(REG_STATUS);
        wait_answer(tag, status);
        if (status !== 32'd0) fail($sformatf("%s: STATUS %08h in the first read after the reset, expected 0", name, status));
        expect_edge_registers(name, 0, 0);
      end
      look_up_edge_table(name, both_halves, probe_entries, build_entries);
      expect_edge_registers(name, probe_entries, build_entries);
      $display("%s: registers and the table of %0d codes checked up to edge %0d", name,
               both_halves ? 2 * EDGE_CODES : EDGE_CODES, edge_count);
    endtask

    task edge_case(string name, logic cfg, logic [127:0] data, bit sizes_first = 1'b0, bit both_halves = 1'b0);
      load_edge_table();
      reset_taking(name, cfg, fresh_entries(cfg, data));
      $display("%s: taken at the reset edge %0d", name, reset_first_edge);
      check_after_edge_reset(name, sizes_first, both_halves);
    endtask

    // Edges that a packet spends in the head behind the clean beats. The
    // read behind it waits in the skid register and probe_ready stays low
    // until the head frees, so the second read behind it is taken at the
    // edge after the packet leaves. The map must be valid.
    task time_head_hold();
      int held;
      int first;
      int second;
      drain();
      send_clean_beats();
      held = send_read(REG_ROW_COUNT);
      first = send_read(REG_ROW_COUNT);
      second = send_read(REG_ROW_COUNT);
      drain();
      head_hold = read_take_edge[second] - 1 - read_take_edge[held];
      $display("packet behind the clean beats taken at edge %0d, reads behind it at %0d and %0d, so %0d edges in the head",
               read_take_edge[held], read_take_edge[first], read_take_edge[second], head_hold);
      if (read_take_edge[first] != read_take_edge[held] + 1 || head_hold < 3) begin
        fail($sformatf("bench: the packet behind the beats left the head after %0d edges", head_hold));
      end
    endtask

    // A code base write waits in the head behind the clean beats, and the
    // item is transferred `delay` edges after it. While delay is below
    // head_hold the item goes into the skid register, and at head_hold into
    // the head as it frees.
    task skid_case(string name, int delay, logic cfg, logic [127:0] data);
      int packet_edge;
      string place;
      load_edge_table();
      send_clean_beats();
      send_write(REG_CODE_BASE, 32'($urandom_range(16'hffff, 1)));
      if (delay > 1) begin
        while (probe_q.size() > 0) @(tick);
        packet_edge = edge_count;
        step(delay - 2);
      end else begin
        while (probe_q.size() > 1) @(tick);
        packet_edge = edge_count + 1;
      end
      reset_taking(name, cfg, fresh_entries(cfg, data));
      if (reset_first_edge != packet_edge + delay) begin
        fail($sformatf("bench: %s: reset edge %0d, expected %0d", name, reset_first_edge, packet_edge + delay));
      end
      if (delay < head_hold) begin
        skid_cases++;
        place = "the skid register";
      end else begin
        place = "the head";
      end
      $display("%s: transferred %0d edges after the packet, into %s", name, reset_first_edge - packet_edge, place);
      check_after_edge_reset(name, 1'b0, 1'b0);
    endtask

    // Every kind of item at the first low sample of rst_n, each followed by
    // reads and lookups that must show no trace of it
    task test_reset_edge();
      int pair;
      logic [127:0] data;
      strict_reset_edge = 1'b1;
      apply_reset(1);
      drain();

      // no map yet
      edge_case("probe beat with no map", 1'b0, table_beat(8));

      // the case that the decoder once wrote into the table, then the
      // other half of the same word with both halves looked up
      edge_case("payload write of pair 1", 1'b1, payload_packet(1), 1'b1);
      edge_case("payload write of pair 2,049", 1'b1, payload_packet(1 + PAYLOAD_PAIRS / 2), 1'b0, 1'b1);
      pair = $urandom_range(EDGE_PAIRS - 1);
      edge_case($sformatf("payload write of pair %0d", pair), 1'b1, payload_packet(pair));

      // registers
      edge_case("write of CODE_BASE", 1'b1, write_packet(REG_CODE_BASE, 32'($urandom_range(16'hffff, 1))));
      edge_case("write of PROBE_SIZE", 1'b1, write_packet(REG_PROBE_SIZE, 32'($urandom_range(8192, 1))));
      edge_case("write of BUILD_SIZE", 1'b1, write_packet(REG_BUILD_SIZE, 32'($urandom_range(BUILD_CODES, 1))));
      edge_case("write of JOIN_KIND", 1'b1, write_packet(REG_JOIN_KIND, 32'd1));
      edge_case("read of CODE_BASE", 1'b1, read_packet(REG_CODE_BASE));
      edge_case("read of STATUS", 1'b1, read_packet(REG_STATUS));

      // starts, with the sizes of the last lookups in place
      edge_case("MERGE_START", 1'b1, packet(OP_MERGE_START));
      edge_case("BIST_START", 1'b1, packet(OP_BIST_START));

      // refused packets
      edge_case("opcode 0", 1'b1, packet(4'd0));
      data = packet(4'($urandom_range(15, 6)));
      edge_case($sformatf("opcode %0d", data[3:0]), 1'b1, data);
      edge_case("write to BIST_FAIL", 1'b1, write_packet(REG_BIST_FAIL, $urandom));

      // a beat with the map valid
      edge_case("probe beat", 1'b0, table_beat(24));

      // behind a full head, and then as the head frees
      time_head_hold();
      for (int delay = 1; delay <= head_hold; delay++) begin
        pair = (7 * delay) % EDGE_PAIRS;
        skid_case($sformatf("payload write of pair %0d behind a waiting packet", pair), delay, 1'b1,
                  payload_packet(pair));
      end
      skid_case("BIST_START behind a waiting packet", 1, 1'b1, packet(OP_BIST_START));
      skid_case("probe beat behind a waiting packet", 1, 1'b0, table_beat(40));

      $display("%0d resets with an item at the reset edge, %0d of the items into the skid register",
               reset_cases, skid_cases);
      if (skid_cases < 2) fail($sformatf("bench: only %0d items went into the skid register", skid_cases));
      strict_reset_edge = 1'b0;
    endtask

    task test_jobs();
      mje_tb_job job;
      mje_tb_job next_job;
      int plan[$];
      int base;
      logic [31:0] status;
      int probe_sizes[5] = '{120, 33, 1, 250, 95};
      int build_sizes[5] = '{77, 1, 31, 129, 200};

      // the first item after reset is a probe beat, before any merge
      apply_reset(1, 1'b1);
      send_random_codes(2, 0, 65535);
      read_all_registers();

      // row numbers restart at each merge-start
      base = $urandom_range(2000, 40);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 70);
      job = make_spread_job(200, BUILD_CODES / 2 + 400);
      start_job(job);
      send_random_codes(10, base - 40, base + 240);
      read_all_registers();
      job = make_job(150, 100, 60, 16, 1'b0, 0);
      start_job(job);
      send_random_codes(10, base - 40, base + 190);
      read_all_registers();

      // the next job's dictionaries wait behind this job's
      job = make_spread_job(300, BUILD_CODES * 5 / 8);
      next_job = make_job(200, 300, 50, 16, 1'b0, 0);
      run_job_pair(job, next_job, base, 1'b1);
      read_all_registers();

      // 16 probe entries at the start of 8,192 build entries, where the map is
      // valid only after the build side has been read to its end
      plan.delete();
      for (int i = 0; i < 16; i++) plan.push_back((i % 3 == 0) ? 0 : 1);
      while (plan.size() < 16 + BUILD_CODES - 6) plan.push_back(2);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      next_job = make_job(250, 180, 60, 16, 1'b0, 0);
      $display("job with an early probe end: %0d/%0d entries", job.probe_count(), job.build_count());
      run_job_pair(job, next_job, base, 1'b0);

      // the same with an empty probe dictionary
      plan.delete();
      repeat (BUILD_CODES) plan.push_back(2);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      next_job = make_job(180, 250, 60, 16, 1'b0, 0);
      run_job_pair(job, next_job, base, 1'b1);
      read_all_registers();

      // the probe side ends last, on the highest build codes
      plan.delete();
      repeat (BUILD_CODES - 40) plan.push_back(2);
      repeat (40) plan.push_back(0);
      repeat (20) plan.push_back(1);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      next_job = make_job(300, 200, 60, 16, 1'b0, 0);
      run_job_pair(job, next_job, base, 1'b1);
      read_all_registers();

      // small sizes over a stale map, probed right behind the merge-start
      job = make_spread_job(1000, BUILD_CODES * 3 / 4);
      start_job(job);
      probe_job(job, base, 10);
      foreach (probe_sizes[i]) begin
        job = make_job(probe_sizes[i], build_sizes[i], 60, 16, 1'b0, 0);
        start_job(job);
        send_code_run(base + (probe_sizes[i] / 32) * 32, probe_sizes[i] % 32 + 8);
        probe_job(job, base, 4);
      end
      drain();
      read_all_registers();

      // empty dictionaries
      job = make_job(0, 0, 0, 16, 1'b0, 0);
      start_job(job);
      drain();
      step(16);
      read_reg(REG_STATUS, status);
      if (status[1:0] != 2'b01) fail($sformatf("merge of two empty dictionaries still active: STATUS %0h", status));
      job = make_job(0, 0, 0, 16, 1'b0, 0);
      start_job(job);
      send_random_codes(2, base, base + 10);
      job = make_job(100, 0, 0, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 2);
      job = make_job(0, 50, 0, 16, 1'b0, 0);
      start_job(job);
      send_random_codes(2, base, base + 10);
      job = make_job(50, 300, 40, 16, 1'b0, 0);
      next_job = make_job(200, 100, 60, 16, 1'b0, 0);
      run_job_pair(job, next_job, base, 1'b1);
      read_all_registers();
    endtask

    // Both pairs of one word written back to back, in either order, or one
    // pair twice, each time looked up right behind the writes. The four codes
    // of a word all lie on one payload bank.
    task run_payload_word_cases(int base);
      int words[$];
      int codes[$];
      int probe_of[int];
      mje_tb_job job;
      pick_words(32, words);
      foreach (words[i]) begin
        codes.push_back(2 * words[i]);
        codes.push_back(2 * words[i] + 1);
        codes.push_back(2 * words[i] + BUILD_CODES / 2);
        codes.push_back(2 * words[i] + BUILD_CODES / 2 + 1);
      end
      job = make_code_job(codes);
      foreach (job.map_code[p]) probe_of[job.map_code[p]] = p;
      start_job(job);
      wait_merge_done();
      drain();

      foreach (words[i]) begin
        int low;
        int high;
        logic [15:0] beat[8];
        low = words[i];
        high = words[i] + PAYLOAD_PAIRS / 2;
        for (int k = 0; k < 4; k++) begin
          int code;
          code = (k < 2) ? 2 * low + k : 2 * high + k - 2;
          beat[k] = 16'(base + probe_of[code]);
          beat[7 - k] = beat[k];
        end
        case (i % 4)
          0: begin
            send_payload(low, new_payload(85), new_payload(85));
            send_payload(high, new_payload(85), new_payload(85));
          end
          1: begin
            send_payload(high, new_payload(85), new_payload(85));
            send_payload(low, new_payload(85), new_payload(85));
          end
          2: begin
            send_payload(low, new_payload(85), new_payload(85));
            send_payload(low, new_payload(85), new_payload(85));
          end
          default: begin
            send_payload(high, new_payload(85), new_payload(85));
            send_codes(beat);
            send_payload(low, new_payload(85), new_payload(85));
          end
        endcase
        send_codes(beat);
      end
      drain();
      read_all_registers();
    endtask

    // Code patterns that meet on banks over build codes 0 to 8,191: eight
    // map banks whose build codes all fall in payload bank 0, one map bank
    // for all eight codes, and one code eight times. Then payload words.
    task test_conflict();
      mje_tb_job job;
      int plan[$];
      int base;
      int probe_index;
      int build_index;
      int by_bank[8][$];
      int same_bank[8][$];
      logic [15:0] codes[8];
      base = $urandom_range(10000, 10);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(BUILD_CODES, 90);

      probe_index = 0;
      build_index = 0;
      while (build_index < BUILD_CODES) begin
        if (build_index % 16 < 2) begin
          by_bank[probe_index % 8].push_back(probe_index);
          plan.push_back(0);
          probe_index++;
          build_index++;
        end else if ($urandom_range(99) < 30) begin
          plan.push_back(1);
          probe_index++;
        end else begin
          plan.push_back(2);
          build_index++;
        end
      end
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      foreach (job.map_code[p]) same_bank[p % 8].push_back(p);
      $display("conflict job: %0d/%0d entries, highest matched build code %0d",
               job.probe_count(), job.build_count(), highest_match(job));
      start_job(job);
      wait_merge_done();
      drain();

      for (int phase = 0; phase < 3; phase++) begin
        ready_percent = (phase == 0) ? 100 : (phase == 1) ? 60 : 25;
        probe_gap = (phase == 2) ? 20 : 0;
        repeat (150) begin
          foreach (codes[k]) codes[k] = 16'(base + by_bank[k][$urandom_range(by_bank[k].size() - 1)]);
          codes.shuffle();
          send_codes(codes);
        end
        repeat (60) begin
          int bank;
          bank = $urandom_range(7);
          foreach (codes[k]) codes[k] = 16'(base + same_bank[bank][$urandom_range(same_bank[bank].size() - 1)]);
          send_codes(codes);
        end
        repeat (40) begin
          int code;
          code = base + $urandom_range(job.probe_count() - 1);
          foreach (codes[k]) codes[k] = 16'(code);
          send_codes(codes);
        end
        repeat (60) begin
          int bank;
          bank = $urandom_range(7);
          foreach (codes[k]) begin
            codes[k] = (k < 4) ? 16'(base + by_bank[bank][$urandom_range(by_bank[bank].size() - 1)])
                               : 16'(base + $urandom_range(job.probe_count() - 1));
          end
          codes.shuffle();
          send_codes(codes);
        end
        drain();
      end
      ready_percent = 100;
      probe_gap = 0;
      read_all_registers();

      run_payload_word_cases(base);
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "merge_short": test_merge_short();
        "merge_long": test_merge_long();
        "peak": test_peak();
        "mbist": test_mbist();
        "mbist_sweep": test_mbist_sweep();
        "config": test_config();
        "semi": test_semi();
        "backpressure": test_backpressure();
        "reset": test_reset();
        "jobs": test_jobs();
        "conflict": test_conflict();
        "reset_edge": test_reset_edge();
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
