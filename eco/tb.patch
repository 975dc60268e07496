diff -ruN a/tb/padstow_ifr_tb.sv b/tb/padstow_ifr_tb.sv
--- a/tb/padstow_ifr_tb.sv
+++ b/tb/padstow_ifr_tb.sv
@@ -190,6 +190,8 @@
   bit watch_ready;
   longint ready_low_cycles;
   realtime rst_rise_time;
+  bit memory_test_on;                          // MEM_TEST as the host last set it
+  longint memory_test_since;
 
   // Both resets fall just after time zero, so that they act whatever the start state.
   initial begin
@@ -243,6 +245,8 @@
     samples_per_kilocycle = -1;
     watch_ready = 0;
     ready_low_cycles = 0;
+    memory_test_on = 0;
+    memory_test_since = 0;
     for (int k = 0; k < 4096; k++) begin
       dac_history[k] = 0;
     end
@@ -300,6 +304,12 @@
     mod_ready_seen = mod_ready;
     if ((!rst_n || tail_edges > 0) && mod_ready !== 1'b0 && cyc > 2)
       bench_error($sformatf("cycle %0d: mod_ready %b while the core is in reset", cyc, mod_ready));
+    if (!rst_n) memory_test_on = 0;
+    if (memory_test_on && rst_n && tail_edges == 0) begin
+      if (mod_ready !== 1'b0) bench_error($sformatf("cycle %0d: mod_ready %b while MEM_TEST is set", cyc, mod_ready));
+      if (cyc > memory_test_since + LATENCY && dac_valid !== 1'b0)
+        bench_error($sformatf("cycle %0d: dac_valid %b while MEM_TEST is set", cyc, dac_valid));
+    end
     if (watch_ready && rst_n) begin
       if (!mod_ready) ready_low_cycles++;
       else ready_low_cycles = 0;
@@ -724,12 +734,29 @@
     logic [31:0] rdata;
     longint t_send;
     longint t_resp;
+    bit control_write;
+    bit memory_test_was;
+    longint words_before;
     forever begin
       while (requests.size() == 0) @(negedge clk);
       q = requests[0];
       wait_safe(q.kind, span_of(q.kind));
       fb_mute = q.judged && q.write && q.addr == A_CONTROL;
+
+      // A write that may clear MEM_TEST ends the checks on mod_ready and dac_valid when it is sent.
+      control_write = q.judged && q.write && q.node == NODE_ID && q.addr == A_CONTROL;
+      memory_test_was = memory_test_on;
+      words_before = stream_words;
+      if (control_write && !q.data[2]) memory_test_on = 0;
       ring_packet(q.write, q.node, q.addr, q.data, q.timeout, q.response, q.at_release, error, rdata, t_send, t_resp, lost);
+      if (control_write && !lost) begin
+        if (error) memory_test_on = memory_test_was;
+        else if (q.data[2] && !memory_test_was) begin
+          memory_test_on = 1;
+          memory_test_since = t_resp;
+        end else if (!q.data[2] && memory_test_was && rst_n && !mod_ready && stream_words == words_before)
+          bench_error($sformatf("mod_ready still low at cycle %0d, after MEM_TEST was cleared", cyc));
+      end
       if (!q.write && q.addr == A_SNAP_LO && !error) rdata = rdata + 32'(snapshot_skew);
       if (q.judged) begin
         if (lost) bench_error($sformatf("no response to %s of %03h sent at cycle %0d", q.write ? "write" : "read", q.addr, t_send));
@@ -1301,6 +1328,7 @@
     set_lms(4, 8, 64);
     write_reg(A_CONTROL, 32'hFFFF_FFFC, K_ACC);
     check_reg(A_CONTROL);
+    write_reg(A_CONTROL, 0, K_ACC);
     write_reg(A_TIMEBASE_LO, 32'hDEAD_BEEF);
     check_reg(A_TIMEBASE_LO);
     check_reg(A_SWAP);
@@ -2006,6 +2034,484 @@
     stop_run();
   endtask
 
+  // PLAYOUT WINDOW
+  // Each byte holds the word number or its complement, so every bit takes both values and the halves of a word differ.
+  function automatic logic [63:0] test_word(int pattern, int word);
+    logic [7:0] a;
+    logic [63:0] value;
+    a = 8'(word);
+    value = {~a, a, ~a, a, a, ~a, a, ~a};
+    return pattern == 0 ? value : ~value;
+  endfunction
+
+  task automatic write_playout(int word, logic [63:0] value);
+    write_reg(A_PLAYOUT + 2 * word, value[31:0]);
+    write_reg(A_PLAYOUT + 2 * word + 1, value[63:32]);
+  endtask
+
+  task automatic check_playout(int word);
+    check_reg(A_PLAYOUT + 2 * word);
+    check_reg(A_PLAYOUT + 2 * word + 1);
+  endtask
+
+  task automatic raw_playout(int word, output logic [63:0] value, output bit served);
+    bit error;
+    bit lost;
+    longint t_resp;
+    logic [31:0] half [2];
+    served = 1;
+    for (int h = 0; h < 2; h++) begin
+      raw_packet(0, A_PLAYOUT + 2 * word + h, 0, 60, error, half[h], t_resp, lost);
+      served &= !error && !lost;
+    end
+    value = {half[1], half[0]};
+  endtask
+
+  task automatic ring_reset_after(int ring_cycles);
+    repeat (ring_cycles) @(negedge ring_clk);
+    ring_rst_wanted = 1;
+    #300;
+    @(negedge ring_clk);
+    ring_rst_wanted = 0;
+    while (ring_rst_n !== 1'b1) @(negedge ring_clk);
+    @(negedge ring_clk);
+    @(negedge ring_clk);
+  endtask
+
+  // memory test, register rules and window resets
+  task automatic test_memtest();
+    coefficients_t c;
+    logic [31:0] value;
+    logic [63:0] old_word;
+    logic [63:0] new_word;
+    logic [63:0] seen;
+    bit served;
+    bit error;
+    bit lost;
+    longint t_resp;
+    int landed;
+    int answered;
+    limit_cycles = 400000;
+    stream_amplitude = 3000;
+    bring_up(4096, 48'h0000_0F00_0000);
+    read_reg(A_ID, value);
+    if (value !== 32'h1F5A_0002) bench_error($sformatf("ID reads %08h", value));
+    check_reg(A_ID);
+    check_reg(A_CONTROL);
+    load_shadow(2, 0, 63);
+    swap_tables();
+    c = segment_set(64'h4800_0000_0000, 0, 64'h0180_0000_0000, 0, UNITY_GAIN, 0);
+    write_segment(0, load_value, c);
+
+    // window closed while MEM_TEST is clear
+    refused(0, A_PLAYOUT);
+    refused(0, A_PLAYOUT + 1);
+    refused(0, A_PLAYOUT + 511);
+    refused(1, A_PLAYOUT + 2 * 77, 32'h1234_5678);
+    refused(1, A_PLAYOUT + 2 * 77 + 1, 32'h9ABC_DEF0);
+    refused(0, A_PLAYOUT - 1);
+    refused(0, A_PLAYOUT + 512);
+    refused(1, A_PLAYOUT + 512, 32'h5A5A_5A5A);
+
+    // entry, read-back and the RUN refusals, with the stream offered throughout
+    stream_on = 1;
+    wait_cycles(600);
+    write_reg(A_CONTROL, 4);
+    check_reg(A_CONTROL);
+    check_reg(A_STATUS);
+    write_reg(A_CONTROL, 6);
+    check_reg(A_CONTROL);
+    write_reg(A_CONTROL, 4);
+    write_reg(A_PLAYOUT + 2 * 3, 32'h3030_3030);
+    refused(1, A_CONTROL, 5);
+    refused(1, A_CONTROL, 1);
+    refused(1, A_CONTROL, 3);
+    refused(1, A_CONTROL, 7);
+    check_reg(A_CONTROL);
+    write_reg(A_PLAYOUT + 2 * 3 + 1, 32'h3131_3131);
+    check_playout(3);
+
+    // each window keeps its own staging register
+    write_reg(A_PLAYOUT + 2 * 10, 32'hA1A1_0010);
+    write_reg(A_SEGMENT + 32 * 15 + 2 * 3, 32'h5E5E_0003);
+    write_reg(A_PLAYOUT + 2 * 10 + 1, 32'hB1B1_0010);
+    write_reg(A_SEGMENT + 32 * 15 + 2 * 3 + 1, 32'h0000_1503);
+    write_reg(A_SEGMENT + 32 * 15 + 2 * 4, 32'h5E5E_0004);
+    write_reg(A_PLAYOUT + 2 * 11, 32'hA1A1_0011);
+    write_reg(A_SEGMENT + 32 * 15 + 2 * 4 + 1, 32'h0000_1504);
+    write_reg(A_PLAYOUT + 2 * 11 + 1, 32'hB1B1_0011);
+    check_playout(10);
+    check_playout(11);
+    for (int a = 6; a < 10; a++) check_reg(A_SEGMENT + 32 * 15 + a);
+
+    // Refused window accesses change nothing, the staged half included. The stream pauses, or its words
+    // would overwrite the SRAM while MEM_TEST is clear.
+    write_playout(20, 64'hD0D0_0020_C0C0_0020);
+    write_reg(A_PLAYOUT + 2 * 21, 32'hE0E0_0021);
+    stream_on = 0;
+    write_reg(A_CONTROL, 0);
+    refused(0, A_PLAYOUT + 2 * 20);
+    refused(1, A_PLAYOUT + 2 * 21, 32'h0BAD_0BAD);
+    refused(1, A_PLAYOUT + 2 * 20 + 1, 32'h0BAD_0BAD);
+    refused(1, A_PLAYOUT + 2 * 20, 32'h0BAD_0BAD);
+    refused(0, A_PLAYOUT + 2 * 20 + 1);
+    write_reg(A_CONTROL, 4);
+    stream_on = 1;
+    check_playout(20);
+    write_reg(A_PLAYOUT + 2 * 21 + 1, 32'hF0F0_0021);
+    check_playout(21);
+
+    // every word, with the address in the data and then its complement, written whole before it is read
+    for (int p = 0; p < 2; p++) begin
+      for (int k = 0; k < 256; k++) write_playout(p == 0 ? k : 255 - k, test_word(p, p == 0 ? k : 255 - k));
+      for (int k = 0; k < 256; k++) check_playout(p == 0 ? k : 255 - k);
+    end
+    check_reg(A_STATUS);
+    read_counters();
+
+    // the stream plays from its first word after MEM_TEST clears
+    write_reg(A_CONTROL, 0);
+    refused(0, A_PLAYOUT + 2 * 255 + 1);
+    write_reg(A_CONTROL, 1, K_ACC);
+    wait_running();
+    wait_cycles(1500);
+    stop_run();
+    stream_on = 0;
+    write_reg(A_CONTROL, 4);
+    for (int k = 0; k < 256; k += 17) check_playout(k);
+    for (int k = 100; k < 178; k++) write_playout(k, test_word(1, k));
+
+    // ring reset alone in the middle of a window write, then an access at once
+    landed = 0;
+    answered = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      bit write_error;
+      bit write_lost;
+      int word;
+      word = 100 + offset;
+      old_word = test_word(1, word);
+      new_word = {32'h6B00_0000 + 32'(word), 32'h6A00_0000 + 32'(offset)};
+      write_reg(A_PLAYOUT + 2 * word, new_word[31:0]);
+      fork
+        raw_packet(1, A_PLAYOUT + 2 * word + 1, new_word[63:32], 60, write_error, value, t_resp, write_lost);
+        ring_reset_after(offset);
+      join
+      raw_playout(word, seen, served);
+      if (!served) bench_error($sformatf("window read after a ring reset %0d ring cycles into a write was not served", offset));
+      else if (seen !== old_word && seen !== new_word)
+        bench_error($sformatf("word %0d is %016h after a ring reset %0d ring cycles into its write, neither %016h nor %016h",
+                              word, seen, offset, old_word, new_word));
+      else if (!write_error && !write_lost && seen !== new_word)
+        bench_error($sformatf("acknowledged write of word %0d did not land", word));
+      landed += seen === new_word;
+      answered += !write_error && !write_lost;
+      write_playout(word, seen);
+    end
+    $display("window writes cut by a ring reset: %0d of 18 landed, %0d answered", landed, answered);
+
+    // ring reset alone in the middle of a window read
+    answered = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      int word;
+      word = 120 + offset;
+      old_word = test_word(1, word);
+      fork
+        raw_packet(0, A_PLAYOUT + 2 * word + offset % 2, 0, 60, error, value, t_resp, lost);
+        ring_reset_after(offset);
+      join
+      if (!error && !lost && value !== (offset % 2 ? old_word[63:32] : old_word[31:0]))
+        bench_error($sformatf("read of word %0d cut by a ring reset returned %08h", word, value));
+      answered += !error && !lost;
+      raw_playout(word, seen, served);
+      if (!served || seen !== old_word)
+        bench_error($sformatf("word %0d read as %016h (served %0b) after a ring reset %0d ring cycles into a read",
+                              word, seen, served, offset));
+    end
+    $display("window reads cut by a ring reset: %0d of 18 answered", answered);
+    check_reg(A_CONTROL);
+    check_playout(110);
+
+    // core reset alone in the middle of a window write, then accesses at once
+    landed = 0;
+    answered = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      bit write_error;
+      bit write_lost;
+      longint write_answer;
+      longint released;
+      int word;
+      word = 140 + offset;
+      old_word = test_word(1, word);
+      new_word = {32'h7B00_0000 + 32'(word), 32'h7A00_0000 + 32'(offset)};
+      write_reg(A_CONTROL, 4);
+      write_reg(A_PLAYOUT + 2 * word, new_word[31:0]);
+      fork
+        raw_packet(1, A_PLAYOUT + 2 * word + 1, new_word[63:32], 60, write_error, value, write_answer, write_lost);
+        begin
+          repeat (offset) @(negedge ring_clk);
+          core_reset_pulse(300.0);
+          released = cyc;
+        end
+      join
+      raw_packet(0, A_PLAYOUT + 2 * word, 0, 60, error, value, t_resp, lost);
+      if (lost || !error) bench_error($sformatf("window read just after a core reset: lost %0b error %0b", lost, error));
+      if (write_lost) bench_error($sformatf("window write lost in a core reset %0d ring cycles in", offset));
+      if (!write_error && !write_lost && write_answer > released)
+        bench_error($sformatf("window write answered at cycle %0d, after the core reset that ended at %0d", write_answer, released));
+      raw_packet(0, A_CONTROL, 0, 60, error, value, t_resp, lost);
+      while (error && !lost) raw_packet(0, A_CONTROL, 0, 60, error, value, t_resp, lost);
+      if (lost || value !== 0) bench_error($sformatf("CONTROL %08h after a core reset", value));
+      write_reg(A_CONTROL, 4);
+      raw_playout(word, seen, served);
+      if (!served) bench_error("window read after a core reset and a new MEM_TEST was not served");
+      else if (seen !== old_word && seen !== new_word)
+        bench_error($sformatf("word %0d is %016h after a core reset %0d ring cycles into its write, neither %016h nor %016h",
+                              word, seen, offset, old_word, new_word));
+      else if (!write_error && !write_lost && seen !== new_word)
+        bench_error($sformatf("acknowledged write of word %0d did not land", word));
+      landed += seen === new_word;
+      answered += !write_error && !write_lost;
+
+      // the reset cleared the staged half
+      write_reg(A_PLAYOUT + 2 * word + 1, ~new_word[63:32]);
+      check_playout(word);
+    end
+    $display("window writes cut by a core reset: %0d of 18 landed, %0d answered", landed, answered);
+
+    // core reset alone in the middle of a window read
+    answered = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      int word;
+      word = 160 + offset;
+      old_word = test_word(1, word);
+      write_reg(A_CONTROL, 4);
+      fork
+        raw_packet(0, A_PLAYOUT + 2 * word + offset % 2, 0, 60, error, value, t_resp, lost);
+        begin
+          repeat (offset) @(negedge ring_clk);
+          core_reset_pulse(300.0);
+        end
+      join
+      if (lost) bench_error($sformatf("window read lost in a core reset %0d ring cycles in", offset));
+      else if (!error && value !== (offset % 2 ? old_word[63:32] : old_word[31:0]))
+        bench_error($sformatf("read of word %0d cut by a core reset returned %08h", word, value));
+      answered += !error && !lost;
+      raw_packet(0, A_PLAYOUT + 2 * word + 1, 0, 60, error, value, t_resp, lost);
+      if (lost || !error) bench_error($sformatf("window read just after a core reset: lost %0b error %0b", lost, error));
+      wait_cycles(40);
+      check_reg(A_CONTROL);
+      write_reg(A_CONTROL, 4);
+      raw_playout(word, seen, served);
+      if (!served || seen !== old_word)
+        bench_error($sformatf("word %0d read as %016h (served %0b) after a core reset %0d ring cycles into a read",
+                              word, seen, served, offset));
+    end
+    $display("window reads cut by a core reset: %0d of 18 answered", answered);
+    for (int k = 100; k < 178; k += 7) check_playout(k);
+    write_reg(A_CONTROL, 0);
+  endtask
+
+  localparam int SWEEP = 12;
+  localparam int SWEEP_WRITES = 2 * SWEEP + 3;
+
+  // Sends a CONTROL write whose earliest execute edge lies at an offset from a boundary at the accumulator
+  // that 'done' does not hold yet, from SWEEP + 2 cycles before the boundary to SWEEP after it, and marks the
+  // cycles that its execute window covers. The window follows from the ring edge that carries the header,
+  // so the request is posted just after the ring edge before that one.
+  task automatic control_near_boundary(logic [31:0] data, bit offer, inout int done [int], inout int covered [int],
+                                       output int offset, output bit error);
+    longint boundary;
+    longint first;
+    real ring_edge;
+    boundary = -1;
+    offset = 0;
+    error = 0;
+    for (int guard = 0; guard < 20000 && boundary < 0; guard++) begin
+      @(negedge ring_clk);
+      ring_edge = $realtime;
+      #0.5;
+      first = cyc + longint'($floor((ring_edge + 7.0 * ring_half_ns + 3.0 * period_ns - clk_rise_time) / period_ns + 1.0e-6)) + 1;
+      for (int k = 0; k < 2 && boundary < 0; k++) begin
+        offset = int'(first - grid_start - k * grid_length);
+        if (offset >= -SWEEP - 2 && offset <= SWEEP && !done.exists(offset)) boundary = grid_start + k * grid_length;
+      end
+    end
+    if (boundary < 0) begin
+      bench_error("no ring edge puts a CONTROL write at a missing offset from a boundary");
+      return;
+    end
+    done[offset] = 1;
+    if (offer) stream_on = 1;
+    ring_request(1, NODE_ID, A_CONTROL, data, 0, 1, 400);
+    error = r_error;
+    if (tx_first_edge != first) bench_error($sformatf("CONTROL write near a boundary: execute window from %0d, planned %0d", tx_first_edge, first));
+    for (longint e = tx_first_edge; e <= tx_last_edge; e++) covered[int'(e - boundary)] = 1;
+    if (trace) $display("CONTROL %0h near boundary %0d: execute edges %0d..%0d", data, boundary,
+                        tx_first_edge - boundary, tx_last_edge - boundary);
+  endtask
+
+  function automatic void sweep_covered(string name, int covered [int]);
+    int low;
+    int high;
+    low = 0;
+    high = 0;
+    while (covered.exists(low - 1)) low--;
+    while (covered.exists(high + 1)) high++;
+    if (!covered.exists(0)) begin
+      low = 1;
+      high = -1;
+    end
+    $display("%s: execute edges cover boundary %0d to %0d", name, low, high);
+    if (low > -SWEEP || high < SWEEP) bench_error($sformatf("%s covers boundary %0d to %0d only", name, low, high));
+  endfunction
+
+  // buffer discard on MEM_TEST, and MEM_TEST writes around boundaries
+  task automatic test_memflush();
+    coefficients_t c;
+    logic [31:0] value;
+    longint words_before;
+    int covered [int];
+    int done [int];
+    int offset;
+    int quiet;
+    int meetings;
+    bit error;
+    limit_cycles = 300000;
+    stream_amplitude = 3000;
+    bring_up(256, 48'h0000_1000_0000);
+    load_shadow(1, 0, 63);
+    swap_tables();
+    c = segment_set(64'h5555_5555_5555, 0, 64'h0200_0000_0000, 0, UNITY_GAIN, 0);
+    write_segment(0, load_value, c);
+    c = segment_set(RATIO_16, 0, -64'h0180_0000_0000, 0, UNITY_GAIN, 0);
+    write_segment(1, load_value + 256 * 1000, c);
+
+    // A first block at one third takes 85 samples, so the run stops at an odd read pointer.
+    stream_on = 1;
+    write_reg(A_CONTROL, 1, K_ACC);
+    wait_running();
+    write_reg(A_CONTROL, 0);
+    refused(1, A_CONTROL, 4);
+    check_reg(A_CONTROL);
+    stream_on = 0;
+    wait_stopped();
+    wait_cycles(LAG);
+    if (model.read_pointer % 2 == 0) bench_error($sformatf("the run stopped at an even read pointer %0d", model.read_pointer));
+
+    // window traffic over the old buffer: stream words as written, then test words where the reader stopped
+    write_reg(A_CONTROL, 4);
+    check_reg(A_STATUS);
+    for (int k = 0; k < 60; k += 3) check_playout(k);
+    for (int k = 38; k < 48; k++) write_playout(k, test_word(0, k));
+    for (int k = 0; k < 4; k++) write_playout(k, test_word(1, k));
+    for (int k = 38; k < 48; k++) check_playout(k);
+    write_reg(A_CONTROL, 0);
+    refused(0, A_PLAYOUT + 2 * 42 + 1);
+
+    // a new stream plays from its first sample
+    stream_on = 1;
+    write_reg(A_CONTROL, 1, K_ACC);
+    wait_running();
+    wait_cycles(1500);
+    read_counters();
+    check_reg(A_STATUS);
+    stop_run();
+
+    // a stop with the input registers full: the stream is offered faster than the run at 1/16 takes it
+    retag_segment(1, port_time_of(grid_start) + 256);
+    wait_boundary(40);
+    wait_boundary(40);
+    write_reg(A_CONTROL, 1, K_ACC);
+    wait_running();
+    refused(1, A_CONTROL, 4);
+    refused(1, A_CONTROL, 6);
+    check_reg(A_CONTROL);
+    while (mod_ready) @(negedge clk);
+    write_reg(A_CONTROL, 0, K_ACC);
+    wait_stopped();
+    quiet = 0;
+    while (quiet < 64) begin
+      @(negedge clk);
+      quiet = mod_ready ? 0 : quiet + 1;
+    end
+    check_reg(A_STATUS);
+    words_before = stream_words;
+    write_reg(A_CONTROL, 4);
+    if (stream_words != words_before)
+      bench_error($sformatf("stream words accepted with the input registers full: %0d", stream_words - words_before));
+    check_reg(A_STATUS);
+    for (int k = 0; k < 256; k += 5) check_playout(k);
+    for (int k = 0; k < 256; k += 2) write_playout(k, test_word(k % 4 / 2, k));
+    refused(1, A_CONTROL, 5);
+    refused(1, A_CONTROL, 1);
+    check_reg(A_CONTROL);
+    for (int k = 0; k < 256; k += 6) check_playout(k);
+    wait_cycles(500);
+    check_reg(A_STATUS);
+    read_counters();
+
+    // The stream is still offered, so its next word is taken as soon as MEM_TEST clears.
+    write_reg(A_CONTROL, 0);
+    write_reg(A_CONTROL, 1, K_ACC);
+    wait_running();
+    wait_cycles(3000);
+    read_counters();
+    stop_run();
+
+    // Legal entry around boundaries: RUN is cleared first and the fill level is out of reach. Words are
+    // offered from just before the entry, so that some are taken at its edge, and again after the exit.
+    retag_segment(0, port_time_of(grid_start) + 256);
+    write_reg(A_FILL_LEVEL, 510);
+    stream_on = 0;
+    stream_gap_pct = 50;
+    write_reg(A_CONTROL, 1, K_ACC);
+    valid_window_count = 0;
+    window_open = 1;
+    covered.delete();
+    done.delete();
+    meetings = 0;
+    while (done.size() < SWEEP_WRITES && errors == 0) begin
+      write_reg(A_CONTROL, 0);
+      control_near_boundary(4, 1, done, covered, offset, error);
+      if (error) bench_error($sformatf("MEM_TEST refused %0d cycles from a boundary with RUN and RUNNING clear", offset));
+      for (longint e = tx_first_edge; e <= tx_last_edge; e++) meetings += model.h_acc[int'(e % HISTORY)];
+      write_reg(A_CONTROL, 0);
+      write_reg(A_CONTROL, 1);
+      stream_on = 0;
+    end
+    sweep_covered("legal MEM_TEST entry", covered);
+    $display("stream words taken inside the execute windows of those entries: %0d", meetings);
+
+    // RUN set and the fill level out of reach: every write that would set MEM_TEST is refused
+    stream_gap_pct = 0;
+    stream_budget = 30;
+    stream_on = 1;
+    wait_cycles(200);
+    covered.delete();
+    done.delete();
+    while (done.size() < SWEEP_WRITES && errors == 0) begin
+      control_near_boundary(done.size() % 3 == 0 ? 5 : 4, 0, done, covered, offset, error);
+      if (!error) bench_error($sformatf("MEM_TEST set %0d cycles from a boundary with RUN set", offset));
+    end
+    sweep_covered("refused MEM_TEST entry", covered);
+    window_open = 0;
+    if (valid_window_count != 0) bench_error($sformatf("%0d valid slots in the MEM_TEST sweeps", valid_window_count));
+    read_reg(A_COUNTERS + C_UNDERRUNS, value);
+    if (value != 0) bench_error($sformatf("UNDERRUNS %0d after the MEM_TEST sweeps", value));
+    read_reg(A_STATUS, value);
+    if (value[0] || value[2]) bench_error($sformatf("STATUS %02h after the MEM_TEST sweeps", value));
+    check_reg(A_CONTROL);
+    read_counters();
+
+    // the words kept through the refusals play first
+    stream_budget = -1;
+    write_reg(A_FILL_LEVEL, 64);
+    wait_running();
+    wait_cycles(2000);
+    read_counters();
+    stop_run();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     @(negedge clk);
@@ -2021,6 +2527,8 @@
       "segments": test_segments();
       "tables": test_tables();
       "ramps": test_ramps();
+      "memtest": test_memtest();
+      "memflush": test_memflush();
       default: bench_error($sformatf("no test named %s", test));
     endcase
     if (!finished) finish_run();
