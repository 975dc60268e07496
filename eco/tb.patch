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
@@ -2006,6 +2034,727 @@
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
+  // BOTH RESETS IN A WINDOW ACCESS
+  bit resets_cut;
+  realtime ring_release;
+  realtime ring_rise;
+  realtime second_ring_edge;
+  realtime core_low_ns;
+  realtime ring_low_ns;
+
+  always @(posedge ring_clk) ring_rise = $realtime;
+
+  // Both resets fall together, rst_n at a falling clk edge and ring_rst_n 0.1 ns later, and each is held for its
+  // minimum length: ring_rst_n for exactly 300 ns, rst_n up to the next falling clk edge (42 periods, 305 ns), since
+  // the bench moves rst_n only there. The task returns at the second ring edge after ring_rst_n rises, so that a
+  // packet posted then meets the first ring edge at which the node takes one.
+  task automatic both_resets_after(int ring_cycles, real phase_ns);
+    realtime core_fall;
+    realtime ring_fall;
+    repeat (ring_cycles) @(negedge ring_clk);
+    #(phase_ns);
+    @(negedge clk);
+    rst_wanted = 1;
+    #0.3;
+    core_fall = $realtime - 0.1;
+    ring_rst_wanted = 1;
+    ring_rst_n = 0;
+    ring_fall = $realtime;
+    resets_cut = 1;
+    awaiting = 0;
+    #300;
+    ring_rst_n = 1;
+    ring_rst_wanted = 0;
+    ring_release = $realtime;
+    @(negedge clk);
+    rst_wanted = 0;
+    if (ring_rise <= ring_release) @(posedge ring_clk);
+    @(posedge ring_clk);
+    second_ring_edge = $realtime;
+    core_low_ns = rst_rise_time - core_fall;
+    ring_low_ns = ring_release - ring_fall;
+    if (core_low_ns < 300.0 || core_low_ns > 300.0 + period_ns || ring_low_ns < 299.999 || ring_low_ns > 300.001)
+      bench_error($sformatf("both resets: rst_n low for %0.3f ns and ring_rst_n for %0.3f ns, not their minimum length",
+                            core_low_ns, ring_low_ns));
+  endtask
+
+  // A window access put straight on the ring port, outside the request server, so that the resets can cut it and
+  // the next packet can follow at once. The master gives it up when the resets fall.
+  task automatic cut_access(bit write, int addr, logic [31:0] data, output bit answered, output bit error,
+                            output logic [31:0] rdata);
+    while (tx_phase != 0 || awaiting) @(negedge ring_clk);
+    tag++;
+    tx_header = {1'b0, write, 1'b0, 5'(NODE_ID), tag, 16'(addr)};
+    tx_data = data;
+    tx_passing = 0;
+    response_seen = 0;
+    await_header = tx_header;
+    awaiting = 1;
+    tx_phase = 1;
+    while (!response_seen && !resets_cut) @(negedge ring_clk);
+    #0.3;
+    answered = response_seen;
+    error = response_header[29];
+    rdata = response_data;
+  endtask
+
+  // The first access after the resets: a window write of half 1 or a window read, with its header on the first
+  // ring edge at which the node takes a packet. MEM_TEST is then 0, so it is refused.
+  task automatic first_after_resets(int word, bit write, string situation);
+    bit error;
+    bit lost;
+    logic [31:0] value;
+    longint t_resp;
+    realtime first_edge;
+    first_edge = second_ring_edge + 2.0 * ring_half_ns;
+    raw_packet(write, A_PLAYOUT + 2 * word + 1, 32'hDEAD_0000 + 32'(word), 60, error, value, t_resp, lost);
+    if (tx_data_edge - ring_half_ns * 2.0 - first_edge > 0.5 || tx_data_edge - ring_half_ns * 2.0 - first_edge < -0.5)
+      bench_error($sformatf("%s: the first access took its header at %0.3f ns, not at the first ring edge %0.3f ns",
+                            situation, tx_data_edge - ring_half_ns * 2.0, first_edge));
+    if (lost || !error)
+      bench_error($sformatf("%s: %s on the first ring edge after both resets, lost %0b error %0b",
+                            situation, write ? "window write" : "window read", lost, error));
+    raw_packet(0, A_CONTROL, 0, 60, error, value, t_resp, lost);
+    if (lost || error || value !== 0)
+      bench_error($sformatf("%s: CONTROL read after both resets, lost %0b error %0b value %08h", situation, lost, error, value));
+  endtask
+
+  // MOD_READY AROUND MEMORY TEST
+  bit ready_after [4096];                      // mod_ready in the cycle after each core edge
+  bit offered_at [4096];                       // mod_valid at each core edge
+
+  always @(negedge clk) begin
+    ready_after[int'(cyc % 4096)] = mod_ready === 1'b1;
+    offered_at[int'(cyc % 4096)] = mod_valid === 1'b1;
+  end
+
+  function automatic bit accepted_at(longint edge_number);
+    return offered_at[int'(edge_number % 4096)] && ready_after[int'((edge_number - 1) % 4096)];
+  endfunction
+
+  function automatic string ready_trace(longint from, longint to);
+    string text;
+    text = "";
+    for (longint k = from; k <= to; k++) text = {text, ready_after[int'(k % 4096)] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // A CONTROL write takes effect at the first edge of its read window, since a simulation never resolves a
+  // synchronizer late. Each round sets MEM_TEST, where mod_ready must fall at that edge, and clears it with a word
+  // offered from before the edge, only at E + 1, or only at E + 2.
+  task automatic memory_test_edges(int rounds);
+    longint set_edge;
+    longint clear_edge;
+    int position [int];
+    for (int round = 0; round < rounds; round++) begin
+      int pattern;
+      pattern = round % 3;
+      stream_on = 0;
+      wait_cycles(4 + $urandom_range(0, 11));
+      if (!memory_test_on) begin
+        write_reg(A_CONTROL, 4);
+        set_edge = tx_first_edge;
+        if (ready_trace(set_edge - 2, set_edge + 2) != "11000")
+          bench_error($sformatf("MEM_TEST set at edge E = %0d: mod_ready after edges E - 2 to E + 2 is %s, expected 11000",
+                                set_edge, ready_trace(set_edge - 2, set_edge + 2)));
+        wait_cycles($urandom_range(0, 11));
+      end
+      stream_on = pattern == 0;
+      tx_first_edge = -1;
+      fork
+        write_reg(A_CONTROL, 0);
+        begin
+          while (tx_first_edge < 0) @(negedge clk);
+          clear_edge = tx_first_edge;
+          if (pattern > 0) begin
+            while (cyc < clear_edge + pattern - 1) @(negedge clk);
+            stream_on = 1;
+            @(negedge clk);
+            stream_on = 0;
+          end
+        end
+      join
+      position[int'(clear_edge - tx_ring_edge)]++;
+      if (ready_trace(clear_edge - 2, clear_edge + 3) != "000111")
+        bench_error($sformatf("MEM_TEST cleared at edge E = %0d: mod_ready after edges E - 2 to E + 3 is %s, expected 000111",
+                              clear_edge, ready_trace(clear_edge - 2, clear_edge + 3)));
+      if (offered_at[int'((clear_edge + 1) % 4096)] != (pattern != 2) || offered_at[int'((clear_edge + 2) % 4096)] != (pattern != 1))
+        bench_error($sformatf("MEM_TEST clear, round %0d: the stream was not offered as planned", round));
+      if (accepted_at(clear_edge + 1))
+        bench_error($sformatf("a stream word was accepted at E + 1 after MEM_TEST cleared at E = %0d", clear_edge));
+      if (pattern != 1 && !accepted_at(clear_edge + 2))
+        bench_error($sformatf("the stream word offered at E + 2 after MEM_TEST cleared at E = %0d was not accepted", clear_edge));
+      stream_on = 0;
+    end
+    $display("MEM_TEST cleared at the 9th core edge after the data word's ring edge in %0d rounds, at the 10th in %0d",
+             position.exists(9) ? position[9] : 0, position.exists(10) ? position[10] : 0);
+    if (!position.exists(9) || !position.exists(10) || position.size() != 2)
+      bench_error("the MEM_TEST clears did not meet both the 9th and the 10th core edge after the ring edge, and no other");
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
+
+    // From the random start state both resets are held for their minimum length from their fall just after time
+    // zero, and each rises at the next falling edge of its own clock. The block must answer as after any reset
+    // before the bring-up resets it again.
+    #(300.01 - $realtime);
+    rst_wanted = 0;
+    ring_rst_wanted = 0;
+    wait_cycles(20);
+    check_reg(A_ID);
+    check_reg(A_CONTROL);
+    check_reg(A_STATUS);
+    write_reg(A_CONTROL, 4);
+    raw_playout(250, seen, served);
+    if (!served) bench_error("window read after the first resets was not served");
+    $display("playout word 250 as the start state left it: %016h", seen);
+    write_reg(A_CONTROL, 0);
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
+    // mod_ready at the edges that set and clear MEM_TEST
+    memory_test_edges(24);
+    stream_on = 1;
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
+
+    // both resets together in the middle of a window write, then a window access at once
+    for (int k = 180; k < 216; k++) write_playout(k, test_word(0, k));
+    landed = 0;
+    answered = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      bit write_answered;
+      bit write_error;
+      int word;
+      word = 180 + offset;
+      old_word = test_word(0, word);
+      new_word = {32'h5B00_0000 + 32'(word), 32'h5A00_0000 + 32'(offset)};
+      write_reg(A_CONTROL, 4);
+      write_reg(A_PLAYOUT + 2 * word, new_word[31:0]);
+      resets_cut = 0;
+      fork
+        cut_access(1, A_PLAYOUT + 2 * word + 1, new_word[63:32], write_answered, write_error, value);
+        both_resets_after(offset, real'($urandom_range(0, 39999)) / 1000.0);
+      join
+      if (write_answered && write_error)
+        bench_error($sformatf("window write answered with an error before both resets %0d ring cycles in", offset));
+      first_after_resets(word, offset % 2 == 0, $sformatf("both resets %0d ring cycles into a window write", offset));
+      write_reg(A_CONTROL, 4);
+      raw_playout(word, seen, served);
+      if (!served) bench_error("window read after both resets and a new MEM_TEST was not served");
+      else if (seen !== old_word && seen !== new_word)
+        bench_error($sformatf("word %0d is %016h after both resets %0d ring cycles into its write, neither %016h nor %016h",
+                              word, seen, offset, old_word, new_word));
+      else if (write_answered && seen !== new_word)
+        bench_error($sformatf("acknowledged write of word %0d did not land", word));
+      landed += seen === new_word;
+      answered += write_answered;
+
+      // the resets cleared the staged half
+      write_reg(A_PLAYOUT + 2 * word + 1, ~new_word[63:32]);
+      check_playout(word);
+    end
+    $display("window writes cut by both resets: %0d of 18 landed, %0d answered; rst_n low %0.3f ns, ring_rst_n low %0.3f ns",
+             landed, answered, core_low_ns, ring_low_ns);
+
+    // both resets together in the middle of a window read
+    answered = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      bit read_answered;
+      bit read_error;
+      int word;
+      word = 198 + offset;
+      old_word = test_word(0, word);
+      write_reg(A_CONTROL, 4);
+      resets_cut = 0;
+      fork
+        cut_access(0, A_PLAYOUT + 2 * word + offset % 2, 0, read_answered, read_error, value);
+        both_resets_after(offset, real'($urandom_range(0, 39999)) / 1000.0);
+      join
+      if (read_answered && (read_error || value !== (offset % 2 ? old_word[63:32] : old_word[31:0])))
+        bench_error($sformatf("read of word %0d answered before both resets with error %0b and %08h", word, read_error, value));
+      answered += read_answered;
+      first_after_resets(word, offset % 2 == 1, $sformatf("both resets %0d ring cycles into a window read", offset));
+      write_reg(A_CONTROL, 4);
+      raw_playout(word, seen, served);
+      if (!served || seen !== old_word)
+        bench_error($sformatf("word %0d read as %016h (served %0b) after both resets %0d ring cycles into a read",
+                              word, seen, served, offset));
+    end
+    $display("window reads cut by both resets: %0d of 18 answered", answered);
+    for (int k = 100; k < 216; k += 7) check_playout(k);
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
@@ -2021,6 +2770,8 @@
       "segments": test_segments();
       "tables": test_tables();
       "ramps": test_ramps();
+      "memtest": test_memtest();
+      "memflush": test_memflush();
       default: bench_error($sformatf("no test named %s", test));
     endcase
     if (!finished) finish_run();
