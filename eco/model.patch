diff -ruN a/model/ifr_model_pkg.sv b/model/ifr_model_pkg.sv
--- a/model/ifr_model_pkg.sv
+++ b/model/ifr_model_pkg.sv
@@ -39,7 +39,8 @@
   localparam int A_COUNTERS = 'h020;
   localparam int A_SEGMENT = 'h400;
   localparam int A_TABLE = 'h800;
-  localparam logic [31:0] ID_VALUE = 32'h1F5A_0001;
+  localparam int A_PLAYOUT = 'hC00;
+  localparam logic [31:0] ID_VALUE = 32'h1F5A_0002;
 
   // COUNTER NUMBERS
   localparam int C_MUTED = 0;
@@ -336,6 +337,7 @@
     // REGISTERS
     bit run;
     bit lms_enable;
+    bit mem_test;
     int block_length;
     int fill_level;
     logic [31:0] timebase_lo;
@@ -355,6 +357,15 @@
     bit segment_valid [16];
     logic [31:0] staging;
 
+    // PLAYOUT SRAM
+    logic [63:0] playout [256];
+    bit playout_known [256];
+    logic [31:0] playout_staging;
+    int write_pointer;                         // SRAM word of the next stream word
+    int read_pointer;                          // buffer sample of the next consume
+    longint word_cycle [$];                    // recent stream words, oldest first
+    int word_position [$];
+
     // TABLES
     longint table_i [4][256];
     longint table_q [4][256];
@@ -540,6 +551,10 @@
         end
       for (int a = 0; a < 1024; a++) table_written_at[a] = -1;
       staging = 0;
+      for (int w = 0; w < 256; w++) begin
+        playout[w] = 0;
+        playout_known[w] = 0;
+      end
       core_reset();
     endfunction
 
@@ -552,6 +567,12 @@
     function void core_reset();
       run = 0;
       lms_enable = 0;
+      mem_test = 0;
+      playout_staging = 0;
+      write_pointer = 0;
+      read_pointer = 0;
+      word_cycle.delete();
+      word_position.delete();
       block_length = 4096;
       fill_level = 64;
       timebase_lo = 0;
@@ -671,6 +692,7 @@
       if (addr >= A_COUNTERS && addr < A_COUNTERS + 8) return 1;
       if (addr >= A_SEGMENT && addr < A_SEGMENT + 512) return 1;
       if (addr >= A_TABLE && addr < A_TABLE + 256 * taps) return 1;
+      if (addr >= A_PLAYOUT && addr < A_PLAYOUT + 512) return 1;
       return 0;
     endfunction
 
@@ -693,7 +715,7 @@
     endfunction
 
     // refusal at cycle c; while a copy may still run, both answers are allowed
-    function void refusal(int addr, bit write, longint c, output bit may_refuse, output bit may_accept);
+    function void refusal(int addr, bit write, logic [31:0] data, longint c, output bit may_refuse, output bit may_accept);
       may_refuse = 0;
       may_accept = 1;
       if (!mapped(addr) || (write && read_only(addr))) begin
@@ -710,6 +732,46 @@
           may_refuse = 1;
         end
       end
+
+      // MEM_TEST is entered only from a stopped resampler with RUN clear, and RUN is never set with it
+      if (write && addr == A_CONTROL) begin
+        if ((data[0] && (mem_test || data[2])) || (data[2] && !mem_test && (run || running))) begin
+          may_refuse = 1;
+          may_accept = 0;
+        end
+      end
+      if (addr >= A_PLAYOUT && addr < A_PLAYOUT + 512 && !mem_test) begin
+        may_refuse = 1;
+        may_accept = 0;
+      end
+    endfunction
+
+    // A clear of MEM_TEST on its way, so that the stream may start again in its round trip.
+    function bit memory_test_leaving(longint c);
+      foreach (writes[k])
+        if (writes[k].write && writes[k].addr == A_CONTROL && !writes[k].error && !writes[k].data[2] && writes[k].t_send <= c) return 1;
+      return 0;
+    endfunction
+
+    // PLAYOUT BUFFER DISCARD
+    // The edge that sets MEM_TEST discards every word accepted up to it, the word accepted at that edge
+    // included, and clears the read pointer, the write pointer, the unread count and the held words.
+    // The model applies it at the response, since no word may be accepted between that edge and then.
+    function void discard_buffer(longint from);
+      forget_unwritten(from);
+      samples.delete();
+      sample_edge.delete();
+      write_pointer = 0;
+      read_pointer = 0;
+    endfunction
+
+    // The last two words may sit in the input registers and never reach the SRAM, and a word accepted
+    // shortly before may not have been written yet.
+    function void forget_unwritten(longint from);
+      for (int k = 0; k < word_cycle.size(); k++)
+        if (k >= word_cycle.size() - 2 || word_cycle[k] >= from - WRITE_DELAY) playout_known[word_position[k]] = 0;
+      word_cycle.delete();
+      word_position.delete();
     endfunction
 
     // REGISTER WRITE
@@ -729,6 +791,15 @@
         end
         return;
       end
+      if (e.addr >= A_PLAYOUT && e.addr < A_PLAYOUT + 512) begin
+        word = (e.addr - A_PLAYOUT) / 2;
+        if ((e.addr & 1) == 0) playout_staging = d;
+        else begin
+          playout[word] = {d, playout_staging};
+          playout_known[word] = 1;
+        end
+        return;
+      end
       if (e.addr >= A_TABLE && e.addr < A_TABLE + 256 * taps) begin
         int t;
         int entry;
@@ -764,8 +835,10 @@
       end
       case (e.addr)
         A_CONTROL: begin
+          if (d[2] && !mem_test) discard_buffer(e.t_send);
           run = d[0];
           lms_enable = d[1];
+          mem_test = d[2];
         end
         A_BLOCK_LENGTH: begin
           block_length = int'(d[12:0]);
@@ -826,6 +899,13 @@
         if (!segment_known[slot][word]) care = 0;
         return;
       end
+      if (addr >= A_PLAYOUT && addr < A_PLAYOUT + 512) begin
+        int word;
+        word = (addr - A_PLAYOUT) / 2;
+        value = (addr & 1) ? playout[word][63:32] : playout[word][31:0];
+        if (!playout_known[word]) care = 0;
+        return;
+      end
       if (addr >= A_TABLE && addr < A_TABLE + 256 * taps) begin
         int t;
         int entry;
@@ -839,7 +919,7 @@
       end
       case (addr)
         A_ID: value = ID_VALUE;
-        A_CONTROL: value = {30'b0, lms_enable, run};
+        A_CONTROL: value = {29'b0, mem_test, lms_enable, run};
         A_BLOCK_LENGTH: value = block_length;
         A_FILL_LEVEL: value = fill_level;
         A_TIMEBASE_LO: value = timebase_lo;
@@ -1062,7 +1142,7 @@
         if (restart) stop();
         else if (running) begin
           if (!(block.valid && run)) stop();
-        end else if (block.valid && run) begin
+        end else if (block.valid && run && !mem_test) begin
           if (fill_sure) start = 1;
           else if (!fill_possible) start = 0;
           else start = dut_valid_at(m + LATENCY);
@@ -1120,6 +1200,7 @@
             window[2] = window[3];
             window[3] = samples.pop_front();
             void'(sample_edge.pop_front());
+            read_pointer = (read_pointer + 1) % BUFFER_SAMPLES;
           end
         end
         if (!underrun) begin
@@ -1365,7 +1446,7 @@
         if (writes[k].t_send == m && !writes[k].snap_taken) begin
           bit refuse;
           bit accept;
-          refusal(writes[k].addr, writes[k].write, m, refuse, accept);
+          refusal(writes[k].addr, writes[k].write, writes[k].data, m, refuse, accept);
           writes[k].error_allowed = refuse;
           writes[k].ok_allowed = accept;
           if (writes[k].addr >= A_COUNTERS && writes[k].addr < A_COUNTERS + 8)
@@ -1380,7 +1461,7 @@
         bit accept;
         bit resetting;
         e = writes.pop_front();
-        refusal(e.addr, e.write, m, refuse, accept);
+        refusal(e.addr, e.write, e.data, m, refuse, accept);
         refuse |= e.error_allowed;
         accept |= e.ok_allowed;
         resetting = in_reset_near(e.t_send - 40, e.t_resp);
@@ -1637,6 +1718,7 @@
         if (reset_seen != m - 1) begin
           reset_starts.push_back(m);
           if (reset_starts.size() > 16) void'(reset_starts.pop_front());
+          forget_unwritten(m);
         end
         reset_seen = m;
         core_reset();
@@ -1660,6 +1742,16 @@
       // stream words into the buffer
       if (h_acc[h] && in_tail) fail($sformatf("stream word accepted at cycle %0d while the core is in reset", m));
       if (h_acc[h] && !in_tail) begin
+        if (mem_test && !memory_test_leaving(m)) fail($sformatf("stream word accepted at cycle %0d while MEM_TEST is set", m));
+        playout[write_pointer] = h_word[h];
+        playout_known[write_pointer] = 1;
+        word_cycle.push_back(m);
+        word_position.push_back(write_pointer);
+        if (word_cycle.size() > 256) begin
+          void'(word_cycle.pop_front());
+          void'(word_position.pop_front());
+        end
+        write_pointer = (write_pointer + 1) % 256;
         samples.push_back(h_word[h][31:0]);
         sample_edge.push_back(m);
         samples.push_back(h_word[h][63:32]);
