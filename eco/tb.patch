diff -ruN a/tb/ldpc_tb.sv b/tb/ldpc_tb.sv
--- a/tb/ldpc_tb.sv
+++ b/tb/ldpc_tb.sv
@@ -221,6 +221,45 @@
   bit core_reset_asserted;
   bit cfg_reset_asserted;
 
+  // statistics scoreboard: answers by the edge that took their last beat, and the edge of the last clear
+  longint stats_answer_cycle [0:MAX_SENDS-1];
+  bit stats_answer_failed [0:MAX_SENDS-1];
+  int stats_answers;
+  longint stats_clear_cycle;
+  longint stats_write_clear_cycle;
+  int stats_clears;
+  bit stats_address_taken;
+  bit stats_data_taken;
+  bit stats_write_performed;
+  logic [11:0] stats_write_address;
+  logic [3:0] stats_write_strobe;
+  bit stats_read_taken;
+  logic [11:0] stats_read_address;
+  longint stats_read_cycle;
+  longint stats_read_since;
+  longint stats_read_last_answer;
+  logic [31:0] stats_read_expected;
+  int stats_reads;
+  int stats_failed;
+  int stats_parity_failed;
+  int stats_single_iteration_failed;
+  int stats_error_failed;
+  int stats_error_parity_ok;
+  int stats_read_next;
+  int stats_read_after;
+  int stats_read_held;
+  int stats_read_at_clear;
+  int stats_clear_before;
+  int stats_clear_same;
+  int stats_clear_after;
+  longint stats_poll_cycle;
+  int unsigned stats_random_state;
+  int stats_pair_into_cfg;
+  int stats_pair_from_cfg;
+  int stats_read_inside_pair;
+  int stats_read_after_pair;
+  int stats_clear_at_pair;
+
   // clock
   initial begin
     clk = 1'b0;
@@ -536,8 +575,162 @@
       last_progress_cycle = cycle;
       check_output_beat();
     end
+
+    stats_monitor();
   end
 
+  function automatic bit is_counter(input logic [11:0] address);
+    return address === ADDR_CW_COUNT || address === ADDR_FAIL_COUNT;
+  endfunction
+
+  // counts that a read with its address handshake at edge read_cycle must return, by the answers taken up to edge
+  // read_cycle - 2 and not before the last clear
+  function automatic logic [31:0] stats_expected(input longint read_cycle, input bit failed_only);
+    logic [31:0] count;
+
+    count = 32'h0;
+    for (int index = stats_answers - 1; index >= 0 && stats_answer_cycle[index] >= stats_clear_cycle; index--) begin
+      if (stats_answer_cycle[index] <= read_cycle - 2 && (!failed_only || stats_answer_failed[index])) begin
+        count = count + 32'h1;
+      end
+    end
+    return count;
+  endfunction
+
+  // CW_COUNT and FAIL_COUNT against the answers seen on m_axis, sampled at every clk edge like the other monitors
+  // The steps run in edge order: an answer taken at this edge, a read's data, a read's address, then a write, so that
+  // a read at the edge of a clear sees the counts from before it.
+  task automatic stats_monitor();
+    bit failed;
+
+    if (rst_n !== 1'b1) begin
+      stats_clear_cycle = cycle + 1;
+      stats_address_taken = 1'b0;
+      stats_data_taken = 1'b0;
+      stats_write_performed = 1'b0;
+      stats_read_taken = 1'b0;
+      return;
+    end
+
+    // answer delivered
+    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
+      if (stats_answers >= MAX_SENDS) begin
+        fatal("more answers than the statistics scoreboard holds");
+      end
+      failed = (m_axis_tuser[RESULT_PARITY_OK] === 1'b0) || (m_axis_tuser[RESULT_ERROR] === 1'b1);
+
+      // last beats at consecutive edges, by the phase of the later edge
+      if (stats_answers > 0 && stats_answer_cycle[stats_answers - 1] == cycle - 1) begin
+        if (cfg_edge_happened) stats_pair_into_cfg = stats_pair_into_cfg + 1;
+        else stats_pair_from_cfg = stats_pair_from_cfg + 1;
+        if (stats_clears > 0 && cycle == stats_write_clear_cycle + 1) stats_clear_at_pair = stats_clear_at_pair + 1;
+      end
+      stats_answer_cycle[stats_answers] = cycle;
+      stats_answer_failed[stats_answers] = failed;
+      stats_answers = stats_answers + 1;
+      if (failed) stats_failed = stats_failed + 1;
+      if (m_axis_tuser[RESULT_ERROR] === 1'b1) begin
+        stats_error_failed = stats_error_failed + 1;
+        if (m_axis_tuser[RESULT_PARITY_OK] === 1'b1) stats_error_parity_ok = stats_error_parity_ok + 1;
+      end else if (m_axis_tuser[RESULT_PARITY_OK] === 1'b0) begin
+        stats_parity_failed = stats_parity_failed + 1;
+        if (m_axis_tuser[12:9] === 4'd1) stats_single_iteration_failed = stats_single_iteration_failed + 1;
+      end
+      if (stats_clears > 0 && cycle == stats_write_clear_cycle + 1) stats_clear_after = stats_clear_after + 1;
+    end
+
+    if (s_axil_aresetn !== 1'b1) begin
+      stats_address_taken = 1'b0;
+      stats_data_taken = 1'b0;
+      stats_write_performed = 1'b0;
+      stats_read_taken = 1'b0;
+      return;
+    end
+    if (!cfg_edge_happened) return;
+
+    // read data
+    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && stats_read_taken) begin
+      stats_read_taken = 1'b0;
+      if (is_counter(stats_read_address)) begin
+        stats_reads = stats_reads + 1;
+        if (s_axil_rresp !== RESP_OKAY || s_axil_rdata !== stats_read_expected) begin
+          fail($sformatf("%s read with its address taken at cycle %0d returned %08x (%02b), expected %08x from the answers taken from cycle %0d to %0d (last answer before the read at cycle %0d)",
+                         stats_read_address == ADDR_CW_COUNT ? "CW_COUNT" : "FAIL_COUNT", stats_read_cycle,
+                         s_axil_rdata, s_axil_rresp, stats_read_expected, stats_read_since, stats_read_cycle - 2,
+                         stats_read_last_answer));
+        end
+      end
+    end
+
+    // read address
+    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
+      stats_read_taken = 1'b1;
+      stats_read_address = s_axil_araddr;
+      stats_read_cycle = cycle;
+      stats_read_since = stats_clear_cycle;
+      stats_read_last_answer = (stats_answers > 0) ? stats_answer_cycle[stats_answers - 1] : -1;
+      if (is_counter(s_axil_araddr)) begin
+        stats_read_expected = stats_expected(cycle, s_axil_araddr == ADDR_FAIL_COUNT);
+        for (int index = stats_answers - 1; index >= 0 && index >= stats_answers - 2; index--) begin
+          if (stats_answer_cycle[index] == cycle - 1) stats_read_next = stats_read_next + 1;
+          if (stats_answer_cycle[index] == cycle - 2) stats_read_after = stats_read_after + 1;
+        end
+        if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tready !== 1'b1) begin
+          stats_read_held = stats_read_held + 1;
+        end
+
+        // a read between the last beats of a pair shows only the first, and one two edges later shows both
+        for (int index = stats_answers - 1; index >= 1 && index >= stats_answers - 2; index--) begin
+          if (stats_answer_cycle[index] == cycle - 1 && stats_answer_cycle[index - 1] == cycle - 2) begin
+            stats_read_inside_pair = stats_read_inside_pair + 1;
+          end
+          if (stats_answer_cycle[index] == cycle - 2 && stats_answer_cycle[index - 1] == cycle - 3) begin
+            stats_read_after_pair = stats_read_after_pair + 1;
+          end
+        end
+      end
+    end
+
+    // write response
+    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && stats_write_performed) begin
+      stats_write_performed = 1'b0;
+      if (is_counter(stats_write_address) && s_axil_bresp !== RESP_OKAY) begin
+        fail($sformatf("write at %03x answered %02b, expected OKAY", stats_write_address, s_axil_bresp));
+      end
+    end
+
+    // write address and data; the write is performed at the edge that takes the later of the two
+    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+      stats_address_taken = 1'b1;
+      stats_write_address = s_axil_awaddr;
+    end
+    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
+      stats_data_taken = 1'b1;
+      stats_write_strobe = s_axil_wstrb;
+    end
+    if (stats_address_taken && stats_data_taken) begin
+      stats_address_taken = 1'b0;
+      stats_data_taken = 1'b0;
+      stats_write_performed = 1'b1;
+      if (is_counter(stats_write_address) && stats_write_strobe[0] === 1'b1) begin
+        stats_clear_cycle = cycle;
+        stats_write_clear_cycle = cycle;
+        stats_clears = stats_clears + 1;
+        if (stats_read_taken && stats_read_cycle == cycle && is_counter(stats_read_address)) begin
+          stats_read_at_clear = stats_read_at_clear + 1;
+        end
+        for (int index = stats_answers - 1; index >= 0 && index >= stats_answers - 2; index--) begin
+          if (stats_answer_cycle[index] == cycle) stats_clear_same = stats_clear_same + 1;
+          if (stats_answer_cycle[index] == cycle - 1) stats_clear_before = stats_clear_before + 1;
+        end
+        if (stats_answers >= 2 && stats_answer_cycle[stats_answers - 1] == cycle &&
+            stats_answer_cycle[stats_answers - 2] == cycle - 1) begin
+          stats_clear_at_pair = stats_clear_at_pair + 1;
+        end
+      end
+    end
+  endtask
+
   // one output beat against the oldest codeword not yet answered
   task automatic check_output_beat();
     int word;
@@ -1243,12 +1436,30 @@
     send_tail = send_tail + 1;
   endtask
 
+  // counter reads while the bench waits for traffic, checked by the statistics monitor
+  task automatic poll_counters();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+
+    if (cycle < stats_poll_cycle || read_busy || register_busy || procedure_busy || axil_abort || !checks_armed ||
+        rst_n !== 1'b1 || s_axil_aresetn !== 1'b1 || test_mode !== 1'b0) begin
+      return;
+    end
+    stats_random_state = stats_random_state ^ (stats_random_state << 13);
+    stats_random_state = stats_random_state ^ (stats_random_state >> 17);
+    stats_random_state = stats_random_state ^ (stats_random_state << 5);
+    axil_read(stats_random_state[0] ? ADDR_FAIL_COUNT : ADDR_CW_COUNT, data, response, completed, 1'b0);
+    stats_poll_cycle = cycle + 16 + longint'(stats_random_state[8:1]);
+  endtask
+
   task automatic wait_sent(input int limit);
     longint start;
 
     start = cycle;
     while (send_head < send_tail || source_active) begin
       @(posedge clk);
+      poll_counters();
       if (cycle - start > limit) begin
         fail($sformatf("input stalled: %0d of %0d codewords sent", send_head, send_tail));
         break;
@@ -1263,6 +1474,7 @@
     wait_sent(limit);
     while (answer_head < accept_tail) begin
       @(posedge clk);
+      poll_counters();
       if (cycle - start > limit) begin
         fail($sformatf("answers missing: %0d of %0d codewords answered", answer_head, accept_tail));
         break;
@@ -1617,11 +1829,236 @@
       fail($sformatf("window write answered %02b with the last beats of an answer held at the output", response));
       slot_loaded[0] = 16'h0;
     end
+    read_counters();
     hold_answer = -1;
     wait_answered(20000);
+    read_counters();
     configure(slot_info[0][15:0], slot_info[0][31:16] == 16'h0 ? spare_slot : slot_info[0][31:16], 1'b0);
   endtask
 
+  task automatic read_counters();
+    logic [31:0] data;
+
+    read_register(ADDR_CW_COUNT, data, RESP_OKAY);
+    read_register(ADDR_FAIL_COUNT, data, RESP_OKAY);
+  endtask
+
+  // the last beat of an answer is held and then taken at edge E + delay + 1, where E is a cfg_clk edge
+  // A counter read, or a clear with a read beside it, launched just after E has its handshake at E + 4 when the slave
+  // is ready, so the answer falls from three edges before that handshake to one after it. The monitor judges every
+  // read and counts the edges that were met.
+  task automatic counter_edge_trials();
+    int good_word;
+    int error_word;
+    int trial_word [0:19];
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_done;
+    bit read_done;
+    bit random_saved;
+    longint start;
+
+    good_word = -1;
+    error_word = -1;
+    for (int index = 0; index < codeword_count; index++) begin
+      if (good_word < 0 && is_decoded(index) && slot_info[index] == slot_info[0] &&
+          result_info[index][16 + RESULT_PARITY_OK] && !result_info[index][16 + RESULT_ERROR]) begin
+        good_word = index;
+      end
+      if (error_word < 0 && codeword_info[index][17:16] == 2'd3 && result_info[index][15:0] == 16'd1) begin
+        error_word = index;
+      end
+    end
+    if (good_word < 0 || error_word < 0) begin
+      fail("no codewords for the counter edge trials");
+      return;
+    end
+
+    // reads in trials 0 to 9, clears in 10 to 19, each over delays 0 to 4 for a decoded and an error answer
+    for (int trial = 0; trial < 20; trial++) begin
+      trial_word[trial] = ((trial / 5) % 2 == 0) ? good_word : error_word;
+    end
+    random_saved = axil_random;
+    axil_random = 1'b0;
+    wait_answered(200000);
+    hold_answer = accept_tail;
+    hold_beat = int'(result_info[trial_word[0]][15:0]) - 1;
+    for (int trial = 0; trial < 20; trial++) begin
+      release_codeword(trial_word[trial]);
+    end
+
+    for (int trial = 0; trial < 20; trial++) begin
+      start = cycle;
+      while (!(answer_head == hold_answer && sink_beat == hold_beat && m_axis_tvalid === 1'b1) &&
+             cycle - start < 20000) begin
+        @(posedge clk);
+      end
+      if (cycle - start >= 20000) begin
+        fail($sformatf("counter edge trial %0d: the last beat of the answer is not held at the output", trial));
+        break;
+      end
+      repeat (4) @(posedge clk);
+      cfg_edge();
+      #0.05;
+      address = (trial % 2 == 0) ? ADDR_CW_COUNT : ADDR_FAIL_COUNT;
+      write_done = 1'b1;
+      write_response = RESP_OKAY;
+      fork
+        begin
+          if (trial < 10) begin
+            axil_read(address, data, read_response, read_done, 1'b0);
+          end else begin
+            fork
+              axil_write((trial % 3 == 0) ? ADDR_FAIL_COUNT : ADDR_CW_COUNT, (trial % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF,
+                         4'hF, write_response, write_done);
+              axil_read(address, data, read_response, read_done, 1'b0);
+            join
+          end
+        end
+        begin
+          repeat (trial % 5) @(posedge clk);
+          #0.05;
+          if (trial < 19) begin
+            hold_beat = int'(result_info[trial_word[trial + 1]][15:0]) - 1;
+            hold_answer = hold_answer + 1;
+          end else begin
+            hold_answer = -1;
+          end
+        end
+      join
+      if (!read_done || !write_done || read_response !== RESP_OKAY || write_response !== RESP_OKAY) begin
+        fail($sformatf("counter edge trial %0d did not complete with OKAY", trial));
+      end
+      read_counters();
+    end
+    hold_answer = -1;
+    wait_answered(200000);
+    axil_random = random_saved;
+
+    // a write without byte 0, and writes beside the counters, clear nothing
+    if (stats_expected(cycle, 1'b0) == 32'h0 || stats_expected(cycle, 1'b1) == 32'h0) begin
+      fail("no answer counted before the strobe test of the counters");
+    end
+    write_strobe(ADDR_CW_COUNT, 32'hFFFF_FFFF, 4'b1110, RESP_OKAY);
+    write_strobe(ADDR_FAIL_COUNT, 32'hFFFF_FFFF, 4'b0000, RESP_OKAY);
+    write_register(12'h016, 32'h0, RESP_SLVERR);
+    write_register(12'h01A, 32'h0, RESP_SLVERR);
+    read_counters();
+  endtask
+
+  // bursts of one-beat answers whose last beats are taken at consecutive edges, in both phases of cfg_clk
+  // A burst queues behind a held answer and leaves one answer a cycle once m_axis_tready rises after edge E + delay,
+  // where E is a cfg_clk edge. Counter reads, with a clear beside the first in every third trial, run across it.
+  task automatic counter_burst_trials();
+    int error_word;
+    int good_word;
+    int size;
+    int delay;
+    int first;
+    longint start;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_done;
+    bit read_done;
+    bit random_saved;
+
+    error_word = -1;
+    good_word = -1;
+    for (int index = 0; index < codeword_count; index++) begin
+      if (result_info[index][15:0] == 16'd1 && codeword_info[index][17:16] == 2'd3 &&
+          (error_word < 0 || codeword_info[index][15:0] < codeword_info[error_word][15:0])) begin
+        error_word = index;
+      end
+      if (good_word < 0 && is_decoded(index) && slot_info[index] == slot_info[0]) good_word = index;
+    end
+    if (good_word < 0 || error_word < 0) begin
+      fail("no codewords for the counter burst trials");
+      return;
+    end
+
+    // multi-beat answers followed at once by one-beat answers, the first held at its last beat and the second not
+    wait_answered(200000);
+    first = accept_tail;
+    hold_answer = accept_tail;
+    hold_beat = int'(result_info[good_word][15:0]) - 1;
+    for (int group = 0; group < 2; group++) begin
+      release_codeword(good_word);
+      release_codeword(error_word);
+      release_codeword(error_word);
+    end
+    start = cycle;
+    while (!(accept_tail - first == 6 && answer_head == hold_answer && sink_beat == hold_beat &&
+             m_axis_tvalid === 1'b1) && cycle - start < 20000) begin
+      @(posedge clk);
+    end
+    if (cycle - start >= 20000) begin
+      fail("counter burst: the last beat of the multi-beat answer is not held at the output");
+    end
+    repeat (20) @(posedge clk);
+    hold_answer = -1;
+    wait_answered(200000);
+
+    random_saved = axil_random;
+    axil_random = 1'b0;
+    for (int trial = 0; trial < 20; trial++) begin
+      size = 2 + trial % 7;
+      delay = trial % 5;
+      first = accept_tail;
+      hold_answer = accept_tail;
+      hold_beat = 0;
+      for (int index = 0; index < size; index++) begin
+        release_codeword(error_word);
+      end
+
+      start = cycle;
+      while (!(accept_tail - first == size && answer_head == hold_answer && sink_beat == hold_beat &&
+               m_axis_tvalid === 1'b1) && cycle - start < 20000) begin
+        @(posedge clk);
+      end
+      if (cycle - start >= 20000) begin
+        fail($sformatf("counter burst trial %0d: %0d of %0d codewords taken, the first answer not held", trial,
+                       accept_tail - first, size));
+        break;
+      end
+      repeat (20) @(posedge clk);
+
+      cfg_edge();
+      #0.05;
+      fork
+        begin
+          repeat (delay) @(posedge clk);
+          #0.05;
+          hold_answer = -1;
+        end
+        begin
+          for (int read = 0; read < 5; read++) begin
+            address = ((trial + read) % 2 == 0) ? ADDR_CW_COUNT : ADDR_FAIL_COUNT;
+            write_done = 1'b1;
+            write_response = RESP_OKAY;
+            if (read == 0 && trial % 3 == 2) begin
+              fork
+                axil_write((trial % 2 == 0) ? ADDR_CW_COUNT : ADDR_FAIL_COUNT, 32'h0, 4'h1, write_response, write_done);
+                axil_read(address, data, read_response, read_done, 1'b0);
+              join
+            end else begin
+              axil_read(address, data, read_response, read_done, read > 0);
+            end
+            if (!read_done || !write_done || read_response !== RESP_OKAY || write_response !== RESP_OKAY) begin
+              fail($sformatf("counter burst trial %0d did not complete with OKAY", trial));
+            end
+          end
+        end
+      join
+      wait_answered(20000);
+    end
+    axil_random = random_saved;
+    read_counters();
+  endtask
+
   task automatic register_tests();
     logic [11:0] unmapped [0:7];
     logic [31:0] data;
@@ -1631,7 +2068,7 @@
     bit write_done;
     bit read_done;
 
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
+    unmapped = '{12'h016, 12'h019, 12'h01C, 12'h028, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
     check_reset_values("reset value");
     for (int index = 0; index < 8; index++) begin
       read_register(unmapped[index], data, RESP_SLVERR);
@@ -1642,6 +2079,13 @@
     end
     write_register(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
     expect_register(ADDR_STATUS, 32'h0000_FF1B, 32'h0, "STATUS after a write");
+
+    // statistics counters after reset, and clears while they are 0
+    expect_register(ADDR_CW_COUNT, 32'hFFFF_FFFF, 32'h0, "CW_COUNT after reset");
+    expect_register(ADDR_FAIL_COUNT, 32'hFFFF_FFFF, 32'h0, "FAIL_COUNT after reset");
+    write_register(ADDR_CW_COUNT, 32'hFFFF_FFFF, RESP_OKAY);
+    write_register(ADDR_FAIL_COUNT, 32'h0, RESP_OKAY);
+    expect_register(ADDR_CW_COUNT, 32'hFFFF_FFFF, 32'h0, "CW_COUNT after a clear");
     read_register(ADDR_WINDOW, data, RESP_OKAY);
     if (data !== 32'h0) fail($sformatf("window reads %08x", data));
     read_register(ADDR_WINDOW + 12'h3FC, data, RESP_OKAY);
@@ -1729,12 +2173,12 @@
     end
   endtask
 
-  task automatic first_access_read(input bit launch_now);
-    logic [31:0] status;
+  task automatic first_access_read(input bit launch_now, input logic [11:0] address);
+    logic [31:0] data;
     logic [1:0] response;
     bit completed;
 
-    axil_read(ADDR_STATUS, status, response, completed, launch_now);
+    axil_read(address, data, response, completed, launch_now);
     if (!completed || response !== RESP_OKAY) begin
       fail("first access after the reset failed");
     end
@@ -1749,6 +2193,7 @@
     logic [31:0] data;
     int length;
     int answered;
+    int clears;
 
     pick_traffic();
     slot0 = slot_info[traffic_words[0]][15:0];
@@ -1766,8 +2211,9 @@
     // the regulator is slow to drop supply-good, so the power-up request comes while it is still high
     regulator_down_delay = 500;
     apply_resets(0, 4, 0, 0, 1'b0);
-    first_access_read(1'b0);
+    first_access_read(1'b0, ADDR_CW_COUNT);
     if (dec_pgood !== 1'b1) fail("supply-good already low after rst_n");
+    read_counters();
     recover(slot0, slot1);
     regulator_down_delay = 30;
     wait_answered(200000);
@@ -1779,7 +2225,8 @@
     $display("s_axil_aresetn alone at cycle %0d with %0d codewords in flight", cycle, accept_tail - answer_head);
     apply_resets(0, 0, 0, 8, 1'b1);
     @(negedge clk);
-    first_access_read(1'b1);
+    first_access_read(1'b1, ADDR_CW_COUNT);
+    read_counters();
     wait_request(1'b0, 60000, "drain after s_axil_aresetn");
     wait_answered_upto(answered, 60000);
     if (!source_active || source_beat != 0) begin
@@ -1796,7 +2243,7 @@
       while (cycle - start < length) @(posedge clk);
       $display("both resets at cycle %0d, s_axil_aresetn %0d cycles after rst_n", cycle, round);
       apply_resets(0, 4, round, 8, 1'b0);
-      first_access_read(1'b0);
+      first_access_read(1'b0, ADDR_STATUS);
       recover(slot0, slot1);
       wait_answered(200000);
     end
@@ -1836,7 +2283,7 @@
         if (kind % 2 == 1) begin
           @(negedge clk);
         end
-        first_access_read(kind % 2 == 1);
+        first_access_read(kind % 2 == 1, ADDR_STATUS);
         recover(slot0, slot1);
         wait_answered(200000);
         write_register(ADDR_CTRL, {30'b0, et_enable, 1'b0}, RESP_OKAY);
@@ -1848,6 +2295,22 @@
     configure(slot0, slot1, 1'b0);
     release_traffic(4);
     wait_answered(200000);
+
+    // a clear performed just before s_axil_aresetn asserts takes effect, although its response is dropped
+    if (stats_expected(cycle, 1'b0) == 32'h0) fail("no answer counted before the clear under s_axil_aresetn");
+    clears = stats_clears;
+    fork
+      axil_write(ADDR_FAIL_COUNT, 32'h0000_0100, 4'h1, response, completed);
+      begin
+        wait (stats_clears != clears);
+        #0.05;
+        apply_resets(0, 0, 0, 8, 1'b1);
+      end
+    join
+    if (completed) fail("write response not dropped by s_axil_aresetn");
+    @(negedge clk);
+    first_access_read(1'b1, ADDR_CW_COUNT);
+    read_counters();
   endtask
 
   task automatic run_power();
@@ -1915,7 +2378,9 @@
     expect_register(ADDR_POWER, 32'hFFFF_FFFF, 32'h0, "POWER after the power-down");
     write_register(ADDR_WINDOW + 12'h008, 32'h0000_301F, RESP_SLVERR);
     repeat (200) @(posedge clk);
+    read_counters();
     power_up();
+    read_counters();
     configure(slot0, slot1, 1'b0);
     wait_answered(200000);
 
@@ -1949,6 +2414,7 @@
     end
     $display("%0d answers cut, %0d replaced by an error beat", relaxed_cut_count,
              relaxed_changed_count - relaxed_cut_count);
+    read_counters();
     expect_register(ADDR_STATUS, 32'h0000_001D, 32'h0000_0008, "STATUS after the loss");
     expect_register(ADDR_POWER, 32'hFFFF_FFFF, 32'h0, "POWER after the loss");
     write_register(ADDR_POWER, 32'h0, RESP_OKAY);
@@ -2167,6 +2633,7 @@
     start = cycle;
     while (answer_head < count) begin
       @(posedge clk);
+      poll_counters();
       if (cycle - start > limit) begin
         fail($sformatf("answers missing: %0d of %0d codewords answered", answer_head, count));
         break;
@@ -2187,11 +2654,40 @@
     end
   endtask
 
+  // statistics summary, and the cases that each run must reach
+  task automatic check_statistics();
+    $display("statistics: %0d answers seen, %0d failed (%0d by parity, %0d at one iteration, %0d by error, %0d of these with parity_ok), %0d counter reads checked, %0d clears",
+             stats_answers, stats_failed, stats_parity_failed, stats_single_iteration_failed, stats_error_failed,
+             stats_error_parity_ok, stats_reads, stats_clears);
+    $display("statistics edges: reads at B + 1 %0d, at B + 2 %0d, with a last beat held %0d, at a clear %0d; answers at W - 1 %0d, W %0d, W + 1 %0d",
+             stats_read_next, stats_read_after, stats_read_held, stats_read_at_clear, stats_clear_before,
+             stats_clear_same, stats_clear_after);
+    $display("statistics pairs: last beats at edges E - 1 and E %0d, at E and E + 1 %0d (E a cfg_clk edge); reads between the two %0d, two edges after %0d; clears at W with a pair at W - 1 and W or W and W + 1 %0d",
+             stats_pair_into_cfg, stats_pair_from_cfg, stats_read_inside_pair, stats_read_after_pair,
+             stats_clear_at_pair);
+    if (stats_reads < 2) fail("fewer than two counter reads checked");
+    if (set_name == "codes" && stats_single_iteration_failed == 0) fail("no answer failed at an iteration limit of 1");
+    if (test_name == "power" && stats_error_failed == 0) fail("no error answer counted after the loss of supply-good");
+    if (test_name == "resets" && stats_clears == 0) fail("no counter clear before s_axil_aresetn");
+    if (test_name == "errors") begin
+      if (stats_error_parity_ok == 0) fail("no answer with error 1 and parity_ok 1 counted");
+      if (stats_read_next == 0 || stats_read_after == 0) fail("no counter read at B + 1 and B + 2");
+      if (stats_read_at_clear == 0) fail("no counter read at the edge of a clear");
+      if (stats_clear_before == 0 || stats_clear_same == 0 || stats_clear_after == 0) begin
+        fail("no answer taken at W - 1, W and W + 1 of a clear");
+      end
+      if (stats_read_held == 0) fail("no counter read while a last beat was held");
+      if (stats_pair_into_cfg == 0 || stats_pair_from_cfg == 0) begin
+        fail("no last beats taken at edges E - 1 and E, or at E and E + 1, of a cfg_clk edge E");
+      end
+      if (stats_read_inside_pair == 0 || stats_read_after_pair == 0) fail("no counter read beside a pair of last beats");
+      if (stats_clear_at_pair == 0) fail("no clear at a pair of last beats");
+    end
+  endtask
+
   // scan test mode holds the supply request on, and cfg_clk is clk through the bypass
   // test_mode changes only while both resets hold the divider, as a static input would.
   task automatic check_test_mode();
-    logic [31:0] value;
-
     test_mode = 1'b1;
     #0.1;
     if (dec_pwr_req !== 1'b1) fail("dec_pwr_req not 1 with test_mode 1");
@@ -2206,8 +2702,8 @@
     write_register(ADDR_SLOT1, 32'h0000_0013, RESP_OKAY);
     expect_register(ADDR_ITER_LIMIT, 32'hFFFF_FFFF, 32'hC, "in test mode");
     expect_register(ADDR_SLOT1, 32'hFFFF_FFFF, 32'h13, "in test mode");
-    write_register(12'h014, 32'h0000_0001, RESP_SLVERR);
-    read_register(12'h018, value, RESP_SLVERR);
+    write_register(ADDR_CW_COUNT, 32'h0000_0001, RESP_OKAY);
+    expect_register(ADDR_FAIL_COUNT, 32'hFFFF_FFFF, 32'h0, "in test mode");
 
     // back to the functional mode through reset
     rst_n = 1'b0;
@@ -2301,6 +2797,40 @@
     workload_end_ns = 0;
     write_response_held = 1'b0;
     read_response_held = 1'b0;
+    stats_answers = 0;
+    stats_clear_cycle = 0;
+    stats_write_clear_cycle = -1;
+    stats_clears = 0;
+    stats_address_taken = 1'b0;
+    stats_data_taken = 1'b0;
+    stats_write_performed = 1'b0;
+    stats_write_address = 12'h0;
+    stats_write_strobe = 4'h0;
+    stats_read_taken = 1'b0;
+    stats_read_address = 12'h0;
+    stats_read_cycle = 0;
+    stats_read_since = 0;
+    stats_read_last_answer = -1;
+    stats_read_expected = 32'h0;
+    stats_reads = 0;
+    stats_failed = 0;
+    stats_parity_failed = 0;
+    stats_single_iteration_failed = 0;
+    stats_error_failed = 0;
+    stats_error_parity_ok = 0;
+    stats_read_next = 0;
+    stats_read_after = 0;
+    stats_read_held = 0;
+    stats_read_at_clear = 0;
+    stats_clear_before = 0;
+    stats_clear_same = 0;
+    stats_clear_after = 0;
+    stats_poll_cycle = 0;
+    stats_pair_into_cfg = 0;
+    stats_pair_from_cfg = 0;
+    stats_read_inside_pair = 0;
+    stats_read_after_pair = 0;
+    stats_clear_at_pair = 0;
 
     // plusargs
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2308,6 +2838,7 @@
     if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
     if (!$value$plusargs("count=%d", codeword_limit)) codeword_limit = 0;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
+    stats_random_state = 32'h85EB_CA6B ^ (seed * 32'h0101_0101 + 1);
     source_gap_percent = 0;
     sink_stall_percent = 0;
     sink_wait_valid = 1'b0;
@@ -2366,6 +2897,8 @@
       power_up();
       run_vector_set(1'b0, 1'b0, 1'b0, 1'b1);
       pending_answer_test();
+      counter_edge_trials();
+      counter_burst_trials();
     end else if (test_name == "resets") begin
       run_resets();
     end else if (test_name == "power") begin
@@ -2378,6 +2911,8 @@
 
     wait_answered(200000);
     if (sink_beat != 0) fail("an answer was left incomplete");
+    read_counters();
+    check_statistics();
     $display("run %s: %0d codewords answered, %0d lost to resets, %0d errors", test_name, answered_count,
              lost_count, errors);
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/tb/ldpc_tb_pkg.sv b/tb/ldpc_tb_pkg.sv
--- a/tb/ldpc_tb_pkg.sv
+++ b/tb/ldpc_tb_pkg.sv
@@ -6,6 +6,8 @@
   localparam logic [11:0] ADDR_POWER = 12'h008;
   localparam logic [11:0] ADDR_OFFSET = 12'h00C;
   localparam logic [11:0] ADDR_ITER_LIMIT = 12'h010;
+  localparam logic [11:0] ADDR_CW_COUNT = 12'h014;
+  localparam logic [11:0] ADDR_FAIL_COUNT = 12'h018;
   localparam logic [11:0] ADDR_SLOT0 = 12'h020;
   localparam logic [11:0] ADDR_SLOT1 = 12'h024;
   localparam logic [11:0] ADDR_WINDOW = 12'h400;
@@ -22,6 +24,7 @@
   localparam int STATUS_PWR_BUSY = 4;
 
   // output user fields
+  localparam int RESULT_PARITY_OK = 8;
   localparam int RESULT_ERROR = 13;
 
   localparam int CODE_WORDS = 128;
