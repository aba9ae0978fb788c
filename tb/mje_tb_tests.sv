// Troyes-MJE testbench: stimulus, result bookkeeping and the tests
package mje_tb_tests_pkg;
  import mje_tb_pkg::*;

  class mje_tb_bench;
    // run settings
    string test_name = "workload";
    int seed = 1;
    int max_cycles = 200000;
    int stall_limit = 8000;
    mje_tb_model model;
    real period_ns = 1.25;

    // stimulus
    probe_item_t probe_q[$];
    dict_beat_t build_q[$];
    dict_beat_t pdict_q[$];
    int probe_gap = 0;
    int dict_gap = 0;
    int ready_percent = 100;
    int reset_cycles_left = 0;
    bit reset_on_offer = 1'b0;
    int next_tag = 1;
    logic [31:0] payload_force_mask = '0;
    logic [31:0] payload_force_value = '0;

    // answers by tag, and the edge that took each read
    logic [31:0] answer_value[int];
    int read_take_edge[int];
    int read_epoch[int];

    int edge_count = 0;

    // reset tracking
    int reset_first_edge = -100;
    int reset_last_low_edge = -100;
    bit check_first_take = 1'b0;
    bit first_reset_seen = 1'b0;

    // statistics and measurements
    int fail_count = 0;
    int resets = 0;
    int last_progress_edge = 0;
    longint probe_beats_taken = 0;
    longint packets_taken = 0;
    longint codes_taken = 0;
    longint result_beats = 0;
    longint result_lanes = 0;
    longint answers = 0;
    longint dict_beats[2] = '{0, 0};
    logic [31:0] lanes_since_reset = '0;
    int merge_start_edge = -1;
    int bist_start_edge = -1;
    bit record_beats = 1'b0;
    int beat_edges[$];
    bit measure_results = 1'b0;
    int first_result_edge = -1;
    int last_result_edge = -1;
    longint measured_lanes = 0;
    int max_latency = -1;
    int latency_samples = 0;
    int latency_limit = 0;
    int latency_count[int];
    int map_bank_hits[8][8];
    int payload_bank_hits[8][8];

    // ordering cases
    bit record_order = 1'b0;
    beat_key_t order_seen[$];
    beat_key_t order_expected[$];
    logic [31:0] order_row;
    int order_base;
    mje_tb_job order_job;
    int present_by_bank[8][8][$];
    int present_codes[$];
    int no_match_codes[$];

    event tick;

    function new();
      model = new();
    endfunction

    function void fail(string text);
      fail_count++;
      $display("BENCH FAIL edge %0d (%0t): %s", edge_count, $realtime, text);
      if (fail_count >= 25) begin
        summary();
        $finish;
      end
    endfunction

    function void summary();
      $display("SUMMARY test=%s seed=%0d edges=%0d resets=%0d probe_beats=%0d codes=%0d packets=%0d",
               test_name, seed, edge_count, resets, probe_beats_taken, codes_taken, packets_taken);
      $display("SUMMARY result_beats=%0d lanes=%0d answers=%0d build_beats=%0d probe_dict_beats=%0d merges=%0d bists=%0d failures=%0d",
               result_beats, result_lanes, answers, dict_beats[0], dict_beats[1],
               model.merges_accepted, model.bists_accepted, fail_count);
      if (fail_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
    endfunction

    function void collect_model_faults();
      while (model.faults.size() > 0) fail(model.faults.pop_front());
    endfunction

    function string lane_text(logic [63:0] lane);
      return $sformatf("row %0d presence %0b payload %08h", lane[63:32], lane[31], lane[30:0]);
    endfunction

    function void check_result_beat(logic seen_result_cfg, logic [3:0] seen_result_count,
                                               logic [511:0] seen_result_data);
      expect_t item;
      logic [31:0] value;
      if (record_order) begin
        order_seen.push_back({seen_result_cfg, seen_result_cfg ? {24'd0, seen_result_data[39:32]}
                                                                : seen_result_data[63:32]});
      end
      if (model.expect_q.size() == 0) begin
        fail($sformatf("unexpected result beat: cfg %0b count %0d lane 0 %016h",
                       seen_result_cfg, seen_result_count, seen_result_data[63:0]));
        return;
      end
      item = model.expect_q.pop_front();
      if (seen_result_cfg !== item.cfg || seen_result_count !== item.count) begin
        fail($sformatf("result beat kind: expected cfg %0b count %0d, seen cfg %0b count %0d (lane 0 expected %016h seen %016h)",
                       item.cfg, item.count, seen_result_cfg, seen_result_count,
                       item.data[63:0], seen_result_data[63:0]));
        return;
      end
      if (item.cfg) begin
        value = seen_result_data[31:0];
        answers++;
        if (seen_result_data[511:32] !== item.data[511:32]) begin
          fail($sformatf("answer for address %02h: bits 63:32 expected %08h seen %08h, upper lanes zero %0b",
                         item.data[39:32], item.data[63:32], seen_result_data[63:32],
                         seen_result_data[511:64] === '0));
        end else if (item.ranged && (value < item.low || value > item.high)) begin
          fail($sformatf("answer for address %02h: expected %0d to %0d, seen %0d",
                         item.data[39:32], item.low, item.high, value));
        end else if (!item.ranged && ((value ^ item.data[31:0]) & item.care) != 0) begin
          fail($sformatf("answer for address %02h: expected %08h (mask %08h), seen %08h",
                         item.data[39:32], item.data[31:0], item.care, value));
        end
        answer_value[item.tag] = value;
        model.observe_answer(item.tag);
        if (item.data[39:32] == REG_STATUS && read_epoch.exists(item.tag)
            && read_epoch[item.tag] == model.merges_accepted + 1000 * model.bists_accepted) begin
          model.observe_status(value);
        end
      end else begin
        result_beats++;
        result_lanes += longint'(item.count);
        lanes_since_reset += 32'(item.count);
        if (seen_result_data !== item.data) begin
          for (int k = 0; k < 8; k++) begin
            if (seen_result_data[64 * k +: 64] !== item.data[64 * k +: 64]) begin
              fail($sformatf("result lane %0d: expected %s, seen %s (beat taken at edge %0d)", k,
                             lane_text(item.data[64 * k +: 64]), lane_text(seen_result_data[64 * k +: 64]),
                             item.source_edge));
              break;
            end
          end
        end
        if (item.conflict_free) begin
          int latency;
          latency = edge_count - item.source_edge;
          latency_samples++;
          if (latency > max_latency) max_latency = latency;
          if (latency_count.exists(latency)) latency_count[latency]++;
          else latency_count[latency] = 1;
          if (latency_limit > 0 && latency > latency_limit) begin
            fail($sformatf("conflict-free beat taken at edge %0d: last result %0d edges later, limit %0d",
                           item.source_edge, latency, latency_limit));
          end
        end
        if (measure_results) begin
          if (first_result_edge < 0) first_result_edge = edge_count;
          last_result_edge = edge_count;
          measured_lanes += longint'(item.count);
        end
      end
    endfunction

    // bookkeeping for a probe-stream item taken at this edge
    function void note_probe_item(probe_item_t item);
      if (item.cfg) begin
        packets_taken++;
        case (item.data[3:0])
          OP_REG_READ: begin
            read_take_edge[int'(item.data[127:96])] = edge_count;
            read_epoch[int'(item.data[127:96])] = model.merges_accepted + 1000 * model.bists_accepted;
          end
          default: ;
        endcase
      end else begin
        probe_beats_taken++;
        codes_taken += 8;
        if (record_beats) beat_edges.push_back(edge_count);
      end
    endfunction

    function bit chance(int percent);
      if (percent <= 0) return 1'b0;
      if (percent >= 100) return 1'b1;
      return $urandom_range(99) < percent;
    endfunction

    //--------------------------------------------------------------------------
    // stimulus

    task step(int cycles = 1);
      repeat (cycles) @(tick);
    endtask

    function logic [127:0] packet(logic [3:0] opcode);
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      data[3:0] = opcode;
      return data;
    endfunction

    function void send_item(logic cfg, logic [127:0] data);
      probe_item_t item;
      item.cfg = cfg;
      item.data = data;
      probe_q.push_back(item);
    endfunction

    function void send_write(logic [7:0] address, logic [31:0] value);
      logic [127:0] data;
      data = packet(OP_REG_WRITE);
      data[15:8] = address;
      data[63:32] = value;
      send_item(1'b1, data);
    endfunction

    // the tag rides in bits that a read does not use
    function int send_read(logic [7:0] address);
      logic [127:0] data;
      int tag;
      tag = next_tag++;
      data = packet(OP_REG_READ);
      data[15:8] = address;
      data[127:96] = 32'(tag);
      send_item(1'b1, data);
      return tag;
    endfunction

    function void send_payload(int pair, logic [31:0] even, logic [31:0] odd);
      logic [127:0] data;
      data = packet(OP_PAYLOAD_WRITE);
      data[26:16] = 11'(pair);
      data[95:64] = even;
      data[127:96] = odd;
      send_item(1'b1, data);
    endfunction

    function void send_merge_start();
      send_item(1'b1, packet(OP_MERGE_START));
    endfunction

    function void send_bist_start();
      send_item(1'b1, packet(OP_BIST_START));
    endfunction

    function void send_codes(logic [15:0] codes[8]);
      logic [127:0] data;
      foreach (codes[k]) data[16 * k +: 16] = codes[k];
      send_item(1'b0, data);
    endfunction

    function void send_random_codes(int beats, int low, int high);
      logic [15:0] codes[8];
      repeat (beats) begin
        foreach (codes[k]) codes[k] = 16'($urandom_range(high, low));
        send_codes(codes);
      end
    endfunction

    // codes first .. first+count-1 in order; the last beat is filled at random
    function void send_code_run(int first, int count);
      logic [15:0] codes[8];
      for (int i = 0; i < count; i += 8) begin
        foreach (codes[k]) codes[k] = (i + k < count) ? 16'(first + i + k) : 16'($urandom);
        send_codes(codes);
      end
    endfunction

    task wait_answer(int tag, output logic [31:0] value);
      while (!answer_value.exists(tag)) @(tick);
      value = answer_value[tag];
    endtask

    task read_reg(logic [7:0] address, output logic [31:0] value);
      int tag;
      tag = send_read(address);
      wait_answer(tag, value);
    endtask

    task drain();
      while (probe_q.size() > 0 || model.expect_q.size() > 0) @(tick);
      step(4);
    endtask

    task drain_dictionaries();
      while (build_q.size() > 0 || pdict_q.size() > 0) @(tick);
    endtask

    task wait_merge_done();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
        if (polls > 20000) begin
          fail("merge did not end");
          return;
        end
      end while (!status[0] || status[1]);
    endtask

    task wait_bist_done(output int done_edge);
      logic [31:0] status;
      int tag;
      int polls;
      polls = 0;
      do begin
        tag = send_read(REG_STATUS);
        wait_answer(tag, status);
        polls++;
        if (polls > 20000) begin
          fail("BIST did not end");
          return;
        end
      end while (!status[3]);
      done_edge = read_take_edge[tag];
      if (done_edge - bist_start_edge < 2560 || done_edge - bist_start_edge > 2640) begin
        fail($sformatf("BIST took %0d cycles by STATUS polling, expected 2,560 operation cycles and a few of pipeline",
                       done_edge - bist_start_edge));
      end
    endtask

    // every register, checked against the model
    task read_all_registers();
      logic [7:0] addresses[13] = '{REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND,
                                     REG_STATUS, REG_ERRORS, REG_BIST_FAIL, REG_ROW_COUNT,
                                     REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
                                     REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT};
      foreach (addresses[i]) void'(send_read(addresses[i]));
      drain();
    endtask

    function logic [31:0] new_payload(int present_percent);
      logic [31:0] value;
      value = $urandom;
      value[31] = chance(present_percent);
      return (value & ~payload_force_mask) | (payload_force_value & payload_force_mask);
    endfunction

    function void load_payload(int codes, int present_percent);
      for (int pair = 0; pair < (codes + 1) / 2; pair++) begin
        send_payload(pair, new_payload(present_percent), new_payload(present_percent));
      end
    endfunction

    // pairs whose contents a reset or an interrupted BIST left unknown
    function void reload_unknown_payload(int present_percent);
      for (int pair = 0; pair < BUILD_ENTRIES / 2; pair++) begin
        if (!model.payload_known[2 * pair] || !model.payload_known[2 * pair + 1]) begin
          send_payload(pair, new_payload(present_percent), new_payload(present_percent));
        end
      end
    endfunction

    function void queue_dictionaries(mje_tb_job job);
      model.jobs.push_back(job);
      foreach (job.build_beats[i]) build_q.push_back(job.build_beats[i]);
      foreach (job.probe_beats[i]) pdict_q.push_back(job.probe_beats[i]);
    endfunction

    function void send_sizes(mje_tb_job job);
      send_write(REG_PROBE_SIZE, 32'(job.probe_count()));
      send_write(REG_BUILD_SIZE, 32'(job.build_count()));
    endfunction

    function void start_job(mje_tb_job job);
      send_sizes(job);
      queue_dictionaries(job);
      send_merge_start();
    endfunction

    // Resets for `cycles` low samples, or for one at the next offered probe
    // item. The first item after it is a probe beat or a read.
    task apply_reset(int cycles, bit probe_first = 1'b0, bit at_offer = 1'b0);
      int start_resets;
      start_resets = resets;
      if (at_offer) reset_on_offer = 1'b1;
      else reset_cycles_left = cycles;
      while (resets == start_resets) @(tick);
      // offered through the rest of the reset, so it must be taken at the
      // first edge that sees probe_ready high
      if (probe_first) send_random_codes(1, 0, 65535);
      else void'(send_read(REG_ROW_COUNT));
      check_first_take = 1'b1;
      while (reset_cycles_left > 0 || edge_count < reset_last_low_edge + 5 || reset_last_low_edge < reset_first_edge) @(tick);
      step(2);
    endtask

    //--------------------------------------------------------------------------
    // tests

    // Sustained lookups of uniform codes over a valid map. The beats are
    // offered back to back and the rate is taken between beat 200 and beat
    // 2,200, so that the start-up and the final drain stay outside.
    task test_workload();
      mje_tb_job job;
      int base;
      int first;
      int last;
      real rate;
      base = $urandom_range(20000, 300);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(2048, 80);
      job = make_job(4096, 2048, 50, 16, 1'b0, 0);
      start_job(job);
      wait_merge_done();
      drain();

      record_beats = 1'b1;
      beat_edges.delete();
      send_random_codes(2400, base, base + 4095);
      drain();
      record_beats = 1'b0;
      first = beat_edges[200];
      last = beat_edges[2200];
      rate = 2000.0 * 8.0 / real'(last - first);
      $display("FIGURE sustained_codes_per_cycle %0.3f", rate);
      $display("FIGURE workload_window_start_ns %0.1f", (real'(first) - 0.5) * period_ns);
      $display("FIGURE workload_window_end_ns %0.1f", (real'(last) - 0.5) * period_ns);
      if (rate < 6.0) fail($sformatf("sustained rate %0.3f codes a cycle is below 6", rate));

      send_random_codes(100, base - 200, base + 4300);
      drain();
      send_resting_bank_runs(job, base);
      drain();
      read_all_registers();
    endtask

    // Reorder rows reused while payload banks rest. A payload bank's result
    // port keeps the tag of its last result, so we give a resting bank a known
    // last tag and then reuse that row slot with results from other banks.
    // A marker beat sends one lane to each bank of the resting half, the next
    // 16 beats use only the other half, and the last of them lands on the
    // marker's slot again with a present match in every lane. A run of 17
    // beats moves the marker on by one of the 16 reorder rows, and the lane
    // rotations give every lane to every resting bank.
    task send_resting_bank_runs(mje_tb_job job, int base);
      int present[8][$];
      int matched[8][$];
      int no_match[$];
      int lane_results[8];
      foreach (lane_results[k]) lane_results[k] = 0;
      foreach (job.map_code[p]) begin
        int b;
        b = job.map_code[p];
        if (b < 0) begin
          no_match.push_back(p);
        end else begin
          matched[(b >> 1) % 8].push_back(p);
          if (model.payload[b][31]) present[(b >> 1) % 8].push_back(p);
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

            // marker
            foreach (codes[k]) begin
              int bank;
              bank = (k + rotation) % 8;
              bank = (bank < 4) ? 4 * half + bank : 4 * (1 - half) + $urandom_range(3);
              codes[k] = 16'(base + present[bank][$urandom_range(present[bank].size() - 1)]);
              lane_results[k]++;
            end
            send_codes(codes);

            // active half only
            for (int i = 0; i < 16; i++) begin
              foreach (codes[k]) begin
                int bank;
                int kind;
                int p;
                bank = 4 * (1 - half) + $urandom_range(3);
                kind = (i == 15) ? 0 : $urandom_range(99);
                if (kind < 55) begin
                  p = present[bank][$urandom_range(present[bank].size() - 1)];
                end else if (kind < 75) begin
                  p = matched[bank][$urandom_range(matched[bank].size() - 1)];
                end else if (kind < 93) begin
                  p = no_match[$urandom_range(no_match.size() - 1)];
                end else begin
                  p = job.probe_count() + $urandom_range(300);
                end
                if (p < job.probe_count() && job.map_code[p] >= 0 && model.payload[job.map_code[p]][31]) begin
                  lane_results[k]++;
                end
                codes[k] = 16'(base + p);
              end
              send_codes(codes);
            end

            // The active banks fall behind, so the next marker would reach a
            // resting bank before the last row is written. Wait for it.
            drain();
          end
        end
      end
      $display("resting payload bank runs: 256 markers, results by lane %0d %0d %0d %0d %0d %0d %0d %0d",
               lane_results[0], lane_results[1], lane_results[2], lane_results[3],
               lane_results[4], lane_results[5], lane_results[6], lane_results[7]);
    endtask

    // A merge's duration, taken from the outside: STATUS reads are sent back
    // to back behind the merge-start, and the merge lasts from the edge that
    // takes the merge-start to the edge that takes the first read answered
    // with the map valid. Both packets act at the same distance behind their
    // transfer, because nothing is in flight.
    task time_merge(output int cycles);
      int polls[$];
      logic [31:0] status;
      int done_edge;
      send_merge_start();
      done_edge = -1;
      while (done_edge < 0) begin
        if (polls.size() < 8 && probe_q.size() < 2) polls.push_back(send_read(REG_STATUS));
        if (polls.size() > 0 && answer_value.exists(polls[0])) begin
          status = answer_value[polls[0]];
          if (status[0]) done_edge = read_take_edge[polls[0]];
          void'(polls.pop_front());
        end
        if (done_edge < 0) step(1);
      end
      drain();
      cycles = done_edge - merge_start_edge;
    endtask

    // full-size merge of short strings
    task test_merge_short();
      mje_tb_job job;
      int base;
      int cycles;
      real rate;
      base = $urandom_range(50000, 300);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(4096, 85);
      // one beat an entry, so that the stream rate is no limit
      job = make_job(8192, 4096, 60, 16, 1'b0, 0, 0);
      send_sizes(job);
      queue_dictionaries(job);
      drain();

      time_merge(cycles);
      rate = real'(job.probe_count() + job.build_count()) / real'(cycles);
      $display("merge of %0d probe and %0d build entries (%0d matches) took %0d cycles",
               job.probe_count(), job.build_count(), job.match_count(), cycles);
      $display("FIGURE merge_entries_per_cycle %0.4f", rate);
      if (rate < 0.99) fail($sformatf("merge rate %0.4f entries a cycle is below 0.99", rate));

      send_code_run(base, 8192);
      send_random_codes(100, base - 250, base + 8400);
      drain();
      read_all_registers();
    endtask

    // a few shared-prefix cases: a later chunk decides the order
    function mje_tb_job make_prefix_job();
      mje_tb_job job;
      text_t probe_list[$];
      text_t build_list[$];
      job = new();
      probe_list.push_back(text_from_string(""));
      build_list.push_back(text_repeat(8'h61, 15, ""));
      probe_list.push_back(text_repeat(8'h61, 16, ""));
      build_list.push_back(text_repeat(8'h61, 16, "X"));
      build_list.push_back(text_repeat(8'h61, 16, "Y"));
      probe_list.push_back(text_repeat(8'h61, 16, "Y"));
      probe_list.push_back(text_repeat(8'h61, 16, "YZ"));
      build_list.push_back(text_repeat(8'h61, 32, ""));
      probe_list.push_back(text_repeat(8'h61, 32, "X"));
      build_list.push_back(text_repeat(8'h61, 32, "Y"));
      probe_list.push_back(text_repeat(8'h61, 32, "Y"));
      build_list.push_back(text_repeat(8'h61, 48, "X"));
      probe_list.push_back(text_repeat(8'h61, 48, "Y"));
      build_list.push_back(text_repeat(8'h61, 48, "Y"));
      build_list.push_back(text_repeat(8'h61, 63, "A"));
      probe_list.push_back(text_repeat(8'h61, 63, "B"));
      build_list.push_back(text_repeat(8'h61, 63, "B"));
      probe_list.push_back(text_repeat(8'h61, 64, ""));
      build_list.push_back(text_repeat(8'h62, 1, ""));
      probe_list.push_back(text_repeat(8'h62, 1, ""));
      build_list.push_back(text_repeat(8'h62, 17, ""));
      probe_list.push_back(text_repeat(8'h62, 33, ""));
      build_list.push_back(text_repeat(8'h62, 33, ""));
      probe_list.push_back(text_repeat(8'h62, 33, "\001"));
      build_list.push_back(text_repeat(8'h62, 49, ""));
      probe_list.push_back(text_repeat(8'h62, 64, ""));
      build_list.push_back(text_repeat(8'h62, 64, ""));
      probe_list.push_back(text_repeat(8'hfd, 64, ""));
      foreach (probe_list[i]) job.add_entry(SIDE_PROBE, probe_list[i], STYLE_NORMAL);
      foreach (build_list[i]) job.add_entry(SIDE_BUILD, build_list[i], STYLE_NORMAL);
      job.finish();
      return job;
    endfunction

    // A run of build entries, a run of probe entries and one entry in both.
    // All share their first `shared` chunks and differ in the next one.
    function mje_tb_job make_run_job(int build_run, int probe_run, int length, int shared);
      mje_tb_job job;
      text_t t;
      job = new();
      job.split_last_percent = 0;
      t = text_fill('0, 0, length, 1'b0);
      for (int i = 0; i <= build_run + probe_run; i++) begin
        t.bytes[16 * shared] = 8'(16 + i / 200);
        t.bytes[16 * shared + 1] = 8'(16 + i % 200);
        if (i >= build_run) job.add_entry(SIDE_PROBE, t, STYLE_NORMAL);
        if (i < build_run || i == build_run + probe_run) job.add_entry(SIDE_BUILD, t, STYLE_NORMAL);
      end
      job.finish();
      return job;
    endfunction

    task probe_job(mje_tb_job job, int base, int extra_beats);
      send_code_run(base, job.probe_count());
      send_random_codes(extra_beats, base, base + job.probe_count() + 16);
    endtask

    // Two merges of 64-byte entries that differ only in the length of the
    // probe run, whose entries sort below the current build entry. The build
    // run of 40 entries ahead lets the probe staging fill first. Both run
    // lengths must leave the map builder the same last words to write, so
    // that the start and the end of the two merges cancel. Each added entry
    // may then take at most `limit` cycles.
    task time_probe_runs(int base, int shared, int short_run, int long_run, int limit);
      mje_tb_job job;
      int lengths[2];
      int cycles[2];
      int added;
      lengths = '{short_run, long_run};
      foreach (lengths[i]) begin
        job = make_run_job(40, lengths[i], 64, shared);
        send_sizes(job);
        queue_dictionaries(job);
        drain();
        time_merge(cycles[i]);
        probe_job(job, base, 4);
        drain();
      end
      added = long_run - short_run;
      $display("probe runs sharing %0d chunks: %0d and %0d entries merged in %0d and %0d cycles, %0.3f cycles an added entry",
               shared, short_run, long_run, cycles[0], cycles[1], real'(cycles[1] - cycles[0]) / real'(added));
      if (cycles[1] - cycles[0] > limit * added) begin
        fail($sformatf("probe run sharing %0d chunks: %0d cycles for %0d more entries, more than %0d an entry",
                       shared, cycles[1] - cycles[0], added, limit));
      end
    endtask

    task test_merge_long();
      mje_tb_job job;
      int plan[$];
      int base;
      base = $urandom_range(3000, 100);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(600, 80);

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

      // Every kind of malformed entry, on both sides. Each string is in both
      // dictionaries and every payload is present, so an entry read other
      // than as the rules define it loses its result.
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

    // Peak rate and latency on conflict-free beats. Both dictionaries are the
    // same, so probe code p maps to build code p. Map bank p[2:0] and payload
    // bank p[3:1] share bits 2:1, so map banks 2j and 2j+1 reach payload banks
    // j and j+4 when their codes differ in bit 3.
    //
    // A group is eight beats that rotate one random lane order over the map
    // banks, so that every lane meets every map bank and every payload bank
    // exactly once in the group.
    task send_conflict_free_group(int base, bit isolated);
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
          p = 16 * $urandom_range(63) + 8 * int'(pattern[bank / 2] ^ bank[0]) + bank;
          codes[k] = 16'(base + p);
          map_bank_hits[k][bank]++;
          payload_bank_hits[k][p[3:1]]++;
        end
        send_codes(codes);
        if (isolated) drain();
      end
    endtask

    // latencies and lane-to-bank coverage of one phase, then cleared
    function void report_peak_phase(string phase, int beats, int samples_before);
      string text;
      int least;
      text = "";
      foreach (latency_count[latency]) begin
        text = {text, $sformatf(", %0d beats in %0d edges", latency_count[latency], latency)};
      end
      $display("%s conflict-free beats: %0d%s", phase, beats, text);
      least = beats;
      foreach (map_bank_hits[k, b]) begin
        least = min_int(least, min_int(map_bank_hits[k][b], payload_bank_hits[k][b]));
      end
      $display("%s lane 2 on map bank 7: %0d beats, fewest beats of any lane on one bank: %0d",
               phase, map_bank_hits[2][7], least);
      if (latency_samples - samples_before != beats) begin
        fail($sformatf("%s: %0d of %0d beats measured as conflict-free", phase,
                       latency_samples - samples_before, beats));
      end
      if (least < beats / 8) fail($sformatf("%s: a lane met a bank in only %0d beats", phase, least));
      latency_count.delete();
      foreach (map_bank_hits[k, b]) begin
        map_bank_hits[k][b] = 0;
        payload_bank_hits[k][b] = 0;
      end
    endfunction

    task test_peak();
      mje_tb_job job;
      int plan[$];
      int base;
      int samples_before;
      real rate;
      base = $urandom_range(30000, 0);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(1024, 100);
      for (int i = 0; i < 1024; i++) plan.push_back(0);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      start_job(job);
      wait_merge_done();
      drain();

      // every beat within 9 edges, isolated or back to back
      latency_count.delete();
      latency_limit = 9;

      // single beats on an idle pipeline
      samples_before = latency_samples;
      repeat (16) send_conflict_free_group(base, 1'b1);
      report_peak_phase("single", 128, samples_before);

      // back to back
      samples_before = latency_samples;
      measure_results = 1'b1;
      repeat (32) send_conflict_free_group(base, 1'b0);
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

    function int bist_fail_bit(string target);
      string names[4] = '{"map_bank[", "payload_bank[", "staging_build[", "staging_probe["};
      int offsets[4] = '{0, 8, 16, 18};
      foreach (names[n]) begin
        for (int start = 0; start + names[n].len() < target.len(); start++) begin
          if (target.substr(start, start + names[n].len() - 1) == names[n]) begin
            return offsets[n] + target.substr(start + names[n].len(), start + names[n].len()).atoi();
          end
        end
      end
      return -1;
    endfunction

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
      load_payload(400, 80);
      job = make_job(500, 400, 60, 16, 1'b0, 0);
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
      job = make_job(300, 200, 70, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      // loaded again, the block works as before
      load_payload(400, 80);
      job = make_job(400, 400, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 20);
      drain();
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();
    endtask

    function void set_stuck_cell(string target, int address, int bit_index, bit value);
      fakeram_256x64_faults::set_cell(target, address, bit_index, value);
      fakeregfile_128x64_faults::set_cell(target, address, bit_index, value);
    endfunction

    // One stuck cell in each of the 20 memories in turn, with both stuck
    // values and a new word and bit each time, then a clean run. Every BIST
    // run must flag exactly the memory that holds the cell.
    task test_mbist_sweep();
      string names[4] = '{"map_bank", "payload_bank", "staging_build", "staging_probe"};
      int copies[4] = '{8, 8, 2, 2};
      string targets[$];
      mje_tb_job job;
      int base;
      int done_edge;
      logic [31:0] value;
      foreach (names[kind]) begin
        for (int copy = 0; copy < copies[kind]; copy++) targets.push_back($sformatf("%s[%0d]", names[kind], copy));
      end
      targets.push_back("");

      foreach (targets[memory]) begin
        int address;
        int bit_index;
        bit level;
        // the staging memories have 128 words
        address = (37 * memory + 11) % ((memory < 16) ? 256 : 128);
        bit_index = (13 * memory + 5) % 64;
        level = memory[0];
        model.stuck_fail_mask = (targets[memory] == "") ? '0 : 20'(1 << bist_fail_bit(targets[memory]));
        set_stuck_cell(targets[memory], address, bit_index, level);
        send_bist_start();
        wait_bist_done(done_edge);
        read_reg(REG_BIST_FAIL, value);
        if (targets[memory] == "") begin
          $display("no stuck cell: BIST_FAIL %05h", value[19:0]);
        end else begin
          $display("stuck cell in %s word %0d bit %0d at %0d: BIST_FAIL %05h, expected %05h",
                   targets[memory], address, bit_index, level, value[19:0], model.stuck_fail_mask);
        end
        if (value[19:0] !== model.stuck_fail_mask) begin
          fail($sformatf("BIST_FAIL %05h, expected %05h", value[19:0], model.stuck_fail_mask));
        end
      end
      read_all_registers();

      // the memories work again without a stuck cell
      base = $urandom_range(1000, 0);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(300, 80);
      job = make_job(300, 300, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 10);
      drain();
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();
    endtask

    task test_config();
      mje_tb_job job;
      int base;
      int done_edge;
      logic [7:0] read_only[9] = '{REG_STATUS, REG_BIST_FAIL, REG_ROW_COUNT, REG_RESULT_COUNT,
                                   REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT, REG_DICT_ERROR_COUNT,
                                   REG_REFUSED_COUNT, 8'h07};
      logic [7:0] unused[5] = '{8'h07, 8'h0E, 8'h0F, 8'h80, 8'hFF};

      // reset values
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
        send_write(REG_BUILD_SIZE, 32'($urandom_range(4096)));
        read_all_registers();
      end
      send_write(REG_PROBE_SIZE, 32'd8192);
      send_write(REG_BUILD_SIZE, 32'd4096);
      read_all_registers();
      send_write(REG_PROBE_SIZE, 32'd8193);
      send_write(REG_BUILD_SIZE, 32'd4097);
      send_write(REG_PROBE_SIZE, 32'h3fff);
      send_write(REG_BUILD_SIZE, 32'h1fff);
      read_all_registers();

      // writes to read-only and unused addresses, unknown opcodes
      foreach (read_only[i]) send_write(read_only[i], $urandom);
      foreach (unused[i]) send_write(unused[i], $urandom);
      send_item(1'b1, packet(4'd0));
      for (int op = 6; op < 16; op++) send_item(1'b1, packet(4'(op)));
      read_all_registers();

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
      load_payload(200, 80);
      job = make_job(300, 200, 60, 16, 1'b0, 0);
      model.hold[SIDE_BUILD] = 1'b1;
      start_job(job);
      send_merge_start();
      send_write(REG_PROBE_SIZE, 32'd10);
      send_write(REG_BUILD_SIZE, 32'd5000);
      send_bist_start();
      send_payload(3, new_payload(80), new_payload(80));
      base = base + 7;
      send_write(REG_CODE_BASE, 32'(base));
      send_write(REG_JOIN_KIND, 32'd0);
      read_all_registers();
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
      send_sizes(job);
      send_merge_start();
      send_payload(5, new_payload(80), new_payload(80));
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
      job = make_job(300, 200, 70, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      load_payload(200, 80);
      job = make_job(250, 200, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 10);
      drain();

      // a second clean BIST, then all flags cleared
      send_bist_start();
      wait_bist_done(done_edge);
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();

      // a size is checked on the whole written value, so bits above its
      // field make it out of range
      repeat (2) begin
        send_write(REG_PROBE_SIZE, {18'($urandom_range(262143, 1)), 14'($urandom_range(8192))});
        send_write(REG_BUILD_SIZE, {19'($urandom_range(524287, 1)), 13'($urandom_range(4096))});
        read_all_registers();
      end
    endtask

    task test_semi();
      mje_tb_job job;
      int base;
      base = $urandom_range(10000, 50);
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(700, 60);
      send_write(REG_JOIN_KIND, 32'd1);
      job = make_job(1024, 700, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 30);
      send_write(REG_JOIN_KIND, 32'd0);
      send_random_codes(30, base, base + 1030);
      send_write(REG_JOIN_KIND, 32'hffff_fffe);
      send_random_codes(10, base, base + 1030);
      send_write(REG_JOIN_KIND, 32'd3);
      send_random_codes(30, base, base + 1030);
      drain();
      read_all_registers();

      // the join kind and code base written during a merge apply behind them
      job = make_job(600, 500, 50, 16, 1'b0, 0);
      start_job(job);
      send_write(REG_JOIN_KIND, 32'd0);
      base = base - 20;
      send_write(REG_CODE_BASE, 32'(base));
      send_random_codes(20, base, base + 610);
      send_write(REG_JOIN_KIND, 32'd1);
      probe_job(job, base, 20);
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
      load_payload(1000, 75);

      for (int n = 0; n < 3; n++) begin
        job = make_job($urandom_range(900, 200), $urandom_range(600, 100), 50, n == 1 ? 40 : 16, n == 1, 0);
        start_job(job);
        probe_job(job, base, 10);
        for (int i = 0; i < 30; i++) begin
          case ($urandom_range(5))
            0: void'(send_read(REG_RESULT_COUNT));
            1: void'(send_read(REG_ROW_COUNT));
            2: send_payload($urandom_range(499), new_payload(75), new_payload(75));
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
      job = make_job(400, 300, 50, 16, 1'b0, 0);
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
    // ordering cases

    function bit gives_result(logic [15:0] code);
      int p;
      p = int'(code) - order_base;
      if (p < 0 || p >= order_job.probe_count() || order_job.map_code[p] < 0) return 1'b0;
      return model.payload[order_job.map_code[p]][31];
    endfunction

    // Only with nothing queued or in flight, so that the model's row count
    // is the row of the next beat.
    function void order_begin();
      order_row = model.row;
      order_expected.delete();
      order_seen.delete();
      record_order = 1'b1;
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

    function int queue_order_read(logic [7:0] address);
      order_expected.push_back({1'b1, 32'(address)});
      return send_read(address);
    endfunction

    function string beat_key_text(beat_key_t beat);
      if (beat.cfg) return $sformatf("answer for address %02h", beat.key[7:0]);
      return $sformatf("result beat from row %0d", beat.key);
    endfunction

    function void order_check(string name);
      record_order = 1'b0;
      for (int i = 0; i < order_expected.size() || i < order_seen.size(); i++) begin
        if (i >= order_seen.size()) begin
          fail($sformatf("%s: beat %0d of %0d never came, expected %s", name, i, order_expected.size(),
                         beat_key_text(order_expected[i])));
          return;
        end
        if (i >= order_expected.size()) begin
          fail($sformatf("%s: beat %0d beyond the %0d expected, seen %s", name, i, order_expected.size(),
                         beat_key_text(order_seen[i])));
          return;
        end
        if (order_seen[i] !== order_expected[i]) begin
          fail($sformatf("%s: beat %0d expected %s, seen %s", name, i, beat_key_text(order_expected[i]),
                         beat_key_text(order_seen[i])));
          return;
        end
      end
    endfunction

    task drain_within(int limit, string name);
      int start;
      start = edge_count;
      while ((probe_q.size() > 0 || model.expect_q.size() > 0) && edge_count - start < limit) @(tick);
      if (probe_q.size() > 0 || model.expect_q.size() > 0) begin
        fail($sformatf("%s: %0d probe items and %0d expected beats still waiting %0d cycles later",
                       name, probe_q.size(), model.expect_q.size(), limit));
      end
      drain();
    endtask

    function void present_beat(output logic [15:0] codes[8]);
      foreach (codes[k]) codes[k] = 16'(order_base + present_codes[$urandom_range(present_codes.size() - 1)]);
    endfunction

    function logic [15:0] no_match_code();
      return 16'(order_base + no_match_codes[$urandom_range(no_match_codes.size() - 1)]);
    endfunction

    function logic [15:0] out_of_range_code();
      return 16'(order_base + order_job.probe_count() + $urandom_range(200));
    endfunction

    function logic [15:0] bank_zero_code();
      return 16'(order_base + present_by_bank[0][0][$urandom_range(present_by_bank[0][0].size() - 1)]);
    endfunction

    // Every probe entry p with p[2:0] = 0 matches a build code b with
    // b[3:1] = 0, so map bank 0 and payload bank 0 can be loaded together.
    // A quarter of the other entries have no match.
    function mje_tb_job make_bank_job(int probe_n);
      int plan[$];
      int probe_index;
      int build_index;
      probe_index = 0;
      build_index = 0;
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

      // job and code lists
      order_base = base;
      order_job = make_bank_job(384);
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
        end else if (model.payload[b][31]) begin
          present_by_bank[p % 8][(b >> 1) % 8].push_back(p);
          present_codes.push_back(p);
        end
      end
      $display("ordering job: %0d/%0d entries, %0d present, %0d without a match, %0d present on map and payload bank 0",
               order_job.probe_count(), order_job.build_count(), present_codes.size(), no_match_codes.size(),
               present_by_bank[0][0].size());
      if (present_by_bank[0][0].size() < 8) fail("bench: too few present entries on map and payload bank 0");
      probe_gap = 0;

      // Three reads behind results waiting in the output stage. Two beats
      // just fill the output stage, and three or six also leave results
      // waiting further back.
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

      // a read between two waiting results and a later beat
      foreach (holds[i]) begin
        order_begin();
        ready_percent = 0;
        repeat (2) begin
          present_beat(codes);
          queue_order_beat(codes);
        end
        step(12);

        // the answer must carry the rows of the two beats only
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

      // two beats on map bank 0 and payload bank 0 only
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
      load_payload(600, 80);
      job = make_job(500, 300, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 10);
      drain();
      ready_percent = 70;
      for (int i = 0; i < 60; i++) begin
        send_random_codes(5, base, base + 499);
        if (i % 4 == 0) void'(send_read(REG_RESULT_COUNT));
        if (i % 7 == 0) send_payload($urandom_range(299), new_payload(80), new_payload(80));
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
      job = make_job(500, 300, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 20);
      drain();

      // reset during a merge, of random length, with beats on every stream
      job = make_job(800, 600, 50, 16, 1'b0, 0);
      start_job(job);
      send_random_codes(20, base, base + 799);
      step($urandom_range(400, 30));
      apply_reset($urandom_range(4, 1), 1'b1);
      drain();
      read_all_registers();
      send_write(REG_CODE_BASE, 32'(base));
      reload_unknown_payload(80);
      job = make_job(400, 300, 60, 16, 1'b0, 0);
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
      job = make_job(300, 300, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 20);
      drain();

      // reset with the result stream stopped and the block full
      ready_percent = 0;
      send_random_codes(80, base, base + 299);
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
      job = make_job(300, 200, 60, 16, 1'b0, 0);
      start_job(job);
      probe_job(job, base, 20);
      drain();
      read_all_registers();
    endtask

    // one job whose dictionaries are sent right behind the last
    task run_job_pair(mje_tb_job first, mje_tb_job second, int base, bit early_dictionaries);
      send_sizes(first);
      queue_dictionaries(first);
      if (early_dictionaries) queue_dictionaries(second);
      send_merge_start();
      probe_job(first, base, 2);
      send_sizes(second);
      if (!early_dictionaries) queue_dictionaries(second);
      send_merge_start();
      probe_job(second, base, 4);
      drain();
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
      load_payload(4096, 70);
      job = make_job(200, 150, 60, 16, 1'b0, 0);
      start_job(job);
      send_random_codes(10, base - 40, base + 240);
      read_all_registers();
      job = make_job(150, 100, 60, 16, 1'b0, 0);
      start_job(job);
      send_random_codes(10, base - 40, base + 190);
      read_all_registers();

      // the next job's dictionaries wait behind this job's
      job = make_job(300, 200, 50, 16, 1'b0, 0);
      next_job = make_job(200, 300, 50, 16, 1'b0, 0);
      run_job_pair(job, next_job, base, 1'b1);
      read_all_registers();

      // 16 probe entries at the start of 4,096 build entries, where the map is
      // valid only after the build side has been read to its end
      plan.delete();
      for (int i = 0; i < 16; i++) plan.push_back((i % 3 == 0) ? 0 : 1);
      while (plan.size() < 16 + 4096 - 6) plan.push_back(2);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      next_job = make_job(250, 180, 60, 16, 1'b0, 0);
      $display("job with an early probe end: %0d/%0d entries", job.probe_count(), job.build_count());
      run_job_pair(job, next_job, base, 1'b0);

      // the same with an empty probe dictionary
      plan.delete();
      for (int i = 0; i < 4096; i++) plan.push_back(2);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
      next_job = make_job(180, 250, 60, 16, 1'b0, 0);
      run_job_pair(job, next_job, base, 1'b1);
      read_all_registers();

      // small sizes over a stale map, probed right behind the merge-start
      job = make_job(1000, 600, 60, 16, 1'b0, 0);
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

    // Code patterns that meet on banks: eight map banks whose build codes all
    // fall in payload bank 0 (b[3:1] = 0), one map bank for all eight codes,
    // and one code eight times.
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
      load_payload(1024, 90);

      probe_index = 0;
      build_index = 0;
      while (build_index < 1024) begin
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
    endtask


    // Transfers at this edge. `low` tells that the edge sampled rst_n low,
    // and at the first such edge everything in flight is dropped.
    function void edge_transfers(bit low, bit first_low, bit take_probe, bit take_build, bit take_pdict,
                                 bit take_result, logic seen_cfg, logic [3:0] seen_count,
                                 logic [511:0] seen_data, bit released);
      probe_item_t item;
      int merges;
      int bists;
      if (first_low) begin
        reset_first_edge = edge_count;
        resets++;
        $display("reset: first low sample at edge %0d", edge_count);
      end
      if (released) reset_last_low_edge = edge_count - 1;

      if (take_result) begin
        check_result_beat(seen_cfg, seen_count, seen_data);
        last_progress_edge = edge_count;
      end

      if (take_probe && probe_q.size() > 0) begin
        item = probe_q.pop_front();
        last_progress_edge = edge_count;
        if (first_low) $display("probe item (cfg %0b) taken at the reset edge %0d and dropped", item.cfg, edge_count);
        if (!low) begin
          if (check_first_take) begin
            check_first_take = 1'b0;
            if (edge_count != reset_last_low_edge + 5) begin
              fail($sformatf("first probe item after reset taken at edge %0d, the first edge with probe_ready high is %0d",
                             edge_count, reset_last_low_edge + 5));
            end
          end
          note_probe_item(item);
          merges = model.merges_accepted;
          bists = model.bists_accepted;
          model.process_item(item.cfg, item.data, edge_count, lanes_since_reset);
          if (model.merges_accepted != merges) merge_start_edge = edge_count;
          if (model.bists_accepted != bists) bist_start_edge = edge_count;
        end
      end

      if (take_build && build_q.size() > 0) begin
        void'(build_q.pop_front());
        dict_beats[SIDE_BUILD]++;
        last_progress_edge = edge_count;
        if (!low) model.dict_taken(SIDE_BUILD);
      end

      if (take_pdict && pdict_q.size() > 0) begin
        void'(pdict_q.pop_front());
        dict_beats[SIDE_PROBE]++;
        last_progress_edge = edge_count;
        if (!low) model.dict_taken(SIDE_PROBE);
      end

      if (first_low) begin
        model.reset();
        probe_q.delete();
        build_q.delete();
        pdict_q.delete();
        lanes_since_reset = '0;
        first_reset_seen = 1'b1;
      end
      collect_model_faults();
    endfunction

    // Output checks three quarters into the cycle. `low` tells that the last
    // edge sampled rst_n low.
    function void check_outputs(bit low, logic bdict_ready, logic pdict_ready, logic probe_ready,
                                logic result_valid, logic [511:0] result_data, logic [3:0] result_count,
                                logic result_cfg, bit held_valid, bit held_taken, logic [511:0] held_data,
                                logic [3:0] held_count, logic held_cfg);
      bit in_reset;
      if (!first_reset_seen) return;
      in_reset = low || (edge_count <= reset_last_low_edge + 3);

      // handshake outputs in and after reset
      if (in_reset) begin
        if (bdict_ready !== 1'b0 || pdict_ready !== 1'b0 || probe_ready !== 1'b0) begin
          fail($sformatf("ready not low in reset (first low edge %0d): bdict %b pdict %b probe %b",
                         reset_first_edge, bdict_ready, pdict_ready, probe_ready));
        end
        if (result_valid !== 1'b0) fail("result_valid not low in reset");
      end else begin
        if ($isunknown({bdict_ready, pdict_ready, probe_ready, result_valid})) begin
          fail($sformatf("unknown handshake output: bdict_ready %b pdict_ready %b probe_ready %b result_valid %b",
                         bdict_ready, pdict_ready, probe_ready, result_valid));
        end
        if (edge_count == reset_last_low_edge + 4 && probe_ready !== 1'b1) begin
          fail($sformatf("probe_ready not high at the fourth edge after the last low sample (edge %0d)",
                         reset_last_low_edge));
        end
        if (result_valid === 1'b1 && $isunknown({result_data, result_count, result_cfg})) begin
          fail("unknown result beat contents while result_valid is high");
        end
      end

      // an offered result beat stays, unchanged, until it is taken
      if (held_valid && !held_taken && !low) begin
        if (result_valid !== 1'b1) begin
          fail("result_valid fell without a transfer");
        end else if (result_data !== held_data || result_count !== held_count || result_cfg !== held_cfg) begin
          fail("result beat changed while waiting for result_ready");
        end
      end

      // dictionary beats only within the configured entries of a merge
      if (bdict_ready === 1'b1 && model.quota[SIDE_BUILD] == 0) begin
        fail("bdict_ready high with no build entries left to take");
      end
      if (pdict_ready === 1'b1 && model.quota[SIDE_PROBE] == 0) begin
        fail("pdict_ready high with no probe entries left to take");
      end

      // watchdog
      if (edge_count >= max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        summary();
        $finish;
      end
      if ((probe_q.size() > 0 || model.expect_q.size() > 0 || build_q.size() > 0 || pdict_q.size() > 0)
          && edge_count - last_progress_edge > stall_limit) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d probe items, %0d results, %0d/%0d dictionary beats waiting",
                       stall_limit, probe_q.size(), model.expect_q.size(), build_q.size(), pdict_q.size()));
        summary();
        $finish;
      end
    endfunction

    // A stuck memory bit must set exactly that memory's fail flag. A stuck
    // payload bit is masked in the payloads that the bench writes.
    function void setup_stuck_memory();
      string target;
      int bit_index;
      int bit_value;
      int fail_bit;
      if (!$value$plusargs("stuck_macro=%s", target)) return;
      bit_index = 0;
      bit_value = 0;
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", bit_value));
      fail_bit = bist_fail_bit(target);
      if (fail_bit < 0) begin
        fail($sformatf("no memory named by stuck_macro=%s", target));
        return;
      end
      model.stuck_fail_mask = 20'(1 << fail_bit);
      if (fail_bit >= 8 && fail_bit < 16) begin
        payload_force_mask = 32'(1 << (bit_index % 32));
        payload_force_value = bit_value[0] ? payload_force_mask : '0;
      end
      $display("stuck memory %s bit %0d at %0d, BIST_FAIL bit %0d", target, bit_index, bit_value, fail_bit);
    endfunction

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
