diff -ruN a/rtl/ifr_playout.sv b/rtl/ifr_playout.sv
--- a/rtl/ifr_playout.sv
+++ b/rtl/ifr_playout.sv
@@ -1,4 +1,4 @@
-// Playout buffer writer: stream skid buffer, write pointer, unread count and SRAM port.
+// Playout buffer writer: stream skid buffer, write pointer, unread count, SRAM port and test window.
 module ifr_playout (
     input  logic        clk,
     input  logic        rst_n,
@@ -12,7 +12,19 @@
     output logic        ram_men,
     output logic        ram_wen,
     output logic [7:0]  ram_addr,
-    output logic [63:0] ram_din
+    output logic [63:0] ram_din,
+
+    // MEMORY TEST WINDOW
+    input  logic        mem_test,
+    input  logic        mem_test_set,
+    input  logic        window_req,
+    input  logic        window_write,
+    input  logic [8:0]  window_addr,
+    input  logic [31:0] window_wdata,
+    input  logic [63:0] window_word,      // registers at the SRAM pins
+    output logic        window_ack,
+    output logic        window_busy,      // from the start of a window access to its acknowledge
+    output logic [31:0] window_rdata
 );
 
     // SKID BUFFER
@@ -34,13 +46,18 @@
         end
     end
 
+    // Setting MEM_TEST drops the held words, a word accepted at that same edge
+    // included, and mod_ready stays low until MEM_TEST clears.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             held      <= '0;
             mod_ready <= 1'b0;
+        end else if (mem_test_set) begin
+            held      <= '0;
+            mod_ready <= 1'b0;
         end else begin
             held      <= held_next;
-            mod_ready <= held_next != 2'd2;
+            mod_ready <= (held_next != 2'd2) & ~mem_test;
         end
     end
 
@@ -68,34 +85,112 @@
     assign room = count <= 10'd510;
     assign pop  = write_slot & (held != 2'd0) & room;
 
-    assign ram_wen  = pop;
-    assign ram_men  = pop | ~write_slot;
-    assign ram_addr = write_slot ? wr_ptr : rd_ptr[8:1];
-    assign ram_din  = entry0;
+    // SRAM PORT
+    // The window owns the port in memory test, when the writer and the reader
+    // are idle. Its select and enables are local registers, so the window mux
+    // is the last gate before the pins. Address and upper write data come
+    // straight from the held ring request, which stays until after the write edge.
+    logic        window_mode;                 // MEM_TEST one edge late
+    logic        window_men;
+    logic        window_wen;
+    logic [31:0] staging;
+
+    assign ram_wen  = window_mode ? window_wen : pop;
+    assign ram_men  = window_mode ? window_men : pop | ~write_slot;
+    assign ram_addr = window_mode ? window_addr[8:1] : (write_slot ? wr_ptr : rd_ptr[8:1]);
+    assign ram_din  = window_mode ? {window_wdata, staging} : entry0;
 
     // POINTER AND UNREAD COUNT
     // A write and a consume never share a cycle, and the consume arrives late
-    // in it, so it only selects a count formed ahead.
+    // in it, so it only selects a count formed ahead. Memory test clears the
+    // count in the hold leg, since neither comes then.
     logic [9:0] count_written;
     logic [9:0] count_taken;
+    logic [9:0] count_held;
 
     assign count_written = count + 10'd2;
     assign count_taken   = count - 10'd1;
+    assign count_held    = mem_test ? 10'd0 : count;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             wr_ptr <= '0;
             count  <= '0;
         end else begin
-            wr_ptr <= wr_ptr + {7'h00, pop};
+            wr_ptr <= mem_test ? 8'h00 : wr_ptr + {7'h00, pop};
             assert (!(pop & consume));
             assert (count <= 10'd512);
             if (consume) begin
                 count <= count_taken;
             end else if (pop) begin
                 count <= count_written;
+            end else begin
+                count <= count_held;
+            end
+        end
+    end
+
+    // WINDOW ACCESS
+    logic window_start;
+    logic window_sram;
+    logic window_stage;
+    logic window_due;                         // window's word on ram_dout
+
+    assign window_start = window_req & ~window_busy;
+    assign window_sram  = window_start & (~window_write | window_addr[0]);
+    assign window_stage = window_start & window_write & ~window_addr[0];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            window_mode <= 1'b0;
+            window_men  <= 1'b0;
+            window_wen  <= 1'b0;
+            window_due  <= 1'b0;
+        end else begin
+            window_mode <= mem_test;
+            window_men  <= window_sram;
+            window_wen  <= window_sram & window_write;
+            window_due  <= window_men & ~window_wen;
+        end
+    end
+
+    // STAGING REGISTER
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            staging <= '0;
+        end else if (window_stage) begin
+            staging <= window_wdata;
+        end
+    end
+
+    // READ DATA AND ACKNOWLEDGE
+    // A read is answered from the resampler's registers at the SRAM pins, which
+    // take the word one edge after the SRAM and hold it while no other read comes.
+    assign window_rdata = window_addr[0] ? window_word[63:32] : window_word[31:0];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            window_busy <= 1'b0;
+            window_ack  <= 1'b0;
+        end else begin
+            if (window_start) begin
+                window_busy <= 1'b1;
+            end else if (window_ack) begin
+                window_busy <= 1'b0;
             end
+            window_ack <= (window_start & window_write) | window_due;
         end
     end
 
+    // RULES
+    window_only_in_memory_test: assert property (
+        @(posedge clk) disable iff (!rst_n)
+        !window_req || window_mode
+    );
+
+    stream_idle_in_memory_test: assert property (
+        @(posedge clk) disable iff (!rst_n)
+        !window_mode || (held == 2'd0 && !mod_ready && !consume)
+    );
+
 endmodule
diff -ruN a/rtl/ifr_regs.sv b/rtl/ifr_regs.sv
--- a/rtl/ifr_regs.sv
+++ b/rtl/ifr_regs.sv
@@ -17,6 +17,8 @@
     // CONFIGURATION
     output logic        cfg_run,
     output logic        cfg_lms_enable,
+    output logic        cfg_mem_test,
+    output logic        cfg_mem_test_set,   // in the cycle before MEM_TEST rises
     output logic [12:0] cfg_block_length,
     output logic [9:0]  cfg_fill_level,
     output logic        cfg_timebase_load,
@@ -47,6 +49,10 @@
     input  logic        tbl_error,
     input  logic [31:0] tbl_rdata,
 
+    // PLAYOUT WINDOW
+    output logic        play_req,
+    input  logic        play_ack,
+
     // STATUS
     input  logic [47:0] timebase_port,
     input  logic        running,
@@ -70,7 +76,7 @@
     input  logic        ev_lms_skipped
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h1F5A_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h1F5A_0002;
 
     localparam logic [15:0] ADDR_ID               = 16'h000;
     localparam logic [15:0] ADDR_CONTROL          = 16'h001;
@@ -169,12 +175,24 @@
     // DECODE
     logic segment_window;
     logic table_window;
+    logic playout_window;
     logic counter_space;
 
+    // The playout window is mapped only in memory test. Outside it an access
+    // falls through to the register decode and gets an error.
     assign segment_window = command_addr[15:9] == 7'h02;
     assign table_window = command_addr[15:9] == 7'h04 && int'(command_addr[8]) < MEMORY_TAPS;
+    assign playout_window = command_addr[15:9] == 7'h06 && cfg_mem_test;
     assign counter_space = command_addr[15:3] == 13'h0004;
 
+    // CONTROL REFUSAL
+    // A CONTROL write is refused like a write to a read-only register when it
+    // would enter memory test while the resampler may run, or set RUN together
+    // with memory test or during it.
+    logic control_refused;
+
+    assign control_refused = cfg_mem_test ? command_wdata[0] : command_wdata[2] && (cfg_run || running || command_wdata[0]);
+
     logic        underrun_sticky;
     logic        ratio_sat_sticky;
     logic [15:0] timebase_hi;
@@ -202,8 +220,8 @@
                 end
                 ADDR_CONTROL: begin
                     readable = 1'b1;
-                    writable = 1'b1;
-                    read_data = {30'h0, cfg_lms_enable, cfg_run};
+                    writable = !control_refused;
+                    read_data = {29'h0, cfg_mem_test, cfg_lms_enable, cfg_run};
                 end
                 ADDR_BLOCK_LENGTH: begin
                     readable = 1'b1;
@@ -299,6 +317,10 @@
     assign write_status_clear = register_write && command_addr == ADDR_STATUS_CLEAR;
     assign read_snapshot = execute && !command_write && command_addr == ADDR_TIMEBASE_SNAP_LO;
 
+    // The playout side discards the buffer at the edge where MEM_TEST rises,
+    // so it is told in the cycle before.
+    assign cfg_mem_test_set = write_control && command_wdata[2] && !cfg_mem_test;
+
     // CLAMPED WRITE VALUES
     logic [12:0] block_length_value;
     logic [9:0]  fill_level_value;
@@ -336,6 +358,7 @@
         if (!rst_n) begin
             cfg_run <= 1'b0;
             cfg_lms_enable <= 1'b0;
+            cfg_mem_test <= 1'b0;
             cfg_block_length <= 13'd4096;
             cfg_fill_level <= 10'd64;
             timebase_lo <= '0;
@@ -349,6 +372,7 @@
             if (write_control) begin
                 cfg_run <= command_wdata[0];
                 cfg_lms_enable <= command_wdata[1];
+                cfg_mem_test <= command_wdata[2];
             end
             if (write_block_length) begin
                 cfg_block_length <= block_length_value;
@@ -455,6 +479,7 @@
             ack_rdata <= '0;
             seg_req <= 1'b0;
             tbl_req <= 1'b0;
+            play_req <= 1'b0;
         end else begin
             case (state)
                 ACCESS_IDLE: begin
@@ -470,6 +495,9 @@
                     end else if (table_window) begin
                         tbl_req <= 1'b1;
                         state <= ACCESS_WINDOW;
+                    end else if (playout_window) begin
+                        play_req <= 1'b1;
+                        state <= ACCESS_WINDOW;
                     end else if (write_swap) begin
                         state <= ACCESS_SWAP_CHECK;
                     end else begin
@@ -496,6 +524,11 @@
                         ack_error <= tbl_error;
                         ack_rdata <= (tbl_error || command_write) ? 32'h0 : tbl_rdata;
                         state <= ACCESS_RESPOND;
+                    end else if (play_req && play_ack) begin
+                        play_req <= 1'b0;
+                        ack_error <= 1'b0;
+                        ack_rdata <= command_write ? 32'h0 : seg_rdata;
+                        state <= ACCESS_RESPOND;
                     end
                 end
 
@@ -531,9 +564,19 @@
         !tbl_ack || tbl_req
     );
 
+    playout_ack_only_on_request: assert property (
+        @(posedge clk) disable iff (!rst_n)
+        !play_ack || play_req
+    );
+
     one_window_request: assert property (
         @(posedge clk) disable iff (!rst_n)
-        !(seg_req && tbl_req)
+        $onehot0({seg_req, tbl_req, play_req})
+    );
+
+    playout_window_in_memory_test: assert property (
+        @(posedge clk) disable iff (!rst_n)
+        !play_req || cfg_mem_test
     );
 
 endmodule
diff -ruN a/rtl/ifr_timing_acc.sv b/rtl/ifr_timing_acc.sv
--- a/rtl/ifr_timing_acc.sv
+++ b/rtl/ifr_timing_acc.sv
@@ -3,6 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        cfg_run,
+    input  logic        cfg_mem_test,
     input  logic [9:0]  cfg_fill_level,
     input  logic        blk_marker,
     input  logic        blk_restart,
@@ -14,6 +15,7 @@
     output logic        play_consume,
     output logic [8:0]  play_rd_ptr,
     input  logic [63:0] play_ram_dout,
+    output logic [63:0] play_ram_word,
     output logic        win_valid,
     output logic        win_marker,
     output logic        win_first,
@@ -82,7 +84,7 @@
     logic buffer_empty;
 
     assign fill_reached = play_count >= cfg_fill_level;
-    assign boundary_run = pend_valid & cfg_run & ~blk_restart & (running | fill_reached);
+    assign boundary_run = pend_valid & cfg_run & ~cfg_mem_test & ~blk_restart & (running | fill_reached);
     assign slot_run     = blk_marker ? boundary_run : running;
     assign slot_start   = blk_marker & boundary_run & ~running;
     assign buffer_empty = play_count == 10'd0;
@@ -141,10 +143,13 @@
         end
     end
 
-    // The increment is formed ahead, so the carry only selects it.
+    // The increment is formed ahead, so the carry only selects it. Memory test
+    // clears the pointer in the hold leg, since no sample is consumed then.
     logic [8:0] rd_ptr_next;
+    logic [8:0] rd_ptr_held;
 
     assign rd_ptr_next = play_rd_ptr + 9'd1;
+    assign rd_ptr_held = cfg_mem_test ? 9'd0 : play_rd_ptr;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -156,7 +161,7 @@
         end else begin
             running         <= keep;
             play_write_slot <= carry | ~keep;
-            play_rd_ptr     <= play_consume ? rd_ptr_next : play_rd_ptr;
+            play_rd_ptr     <= play_consume ? rd_ptr_next : rd_ptr_held;
             ev_underrun     <= underrun;
             ev_ratio_sat    <= pend_valid & (blk_marker ? load_low : step_clamped);
         end
@@ -219,6 +224,8 @@
         word_e1  <= play_ram_dout;
     end
 
+    assign play_ram_word = word_e1;
+
     // WINDOW AT E2
     // A slot outside a run clears the window, so every run starts from zeros.
     logic [31:0] sample_e1;
diff -ruN a/rtl/padstow_ifr.sv b/rtl/padstow_ifr.sv
--- a/rtl/padstow_ifr.sv
+++ b/rtl/padstow_ifr.sv
@@ -84,6 +84,8 @@
     // CONFIGURATION AND STATUS
     logic        cfg_run;
     logic        cfg_lms_enable;
+    logic        cfg_mem_test;
+    logic        cfg_mem_test_set;
     logic [12:0] cfg_block_length;
     logic [9:0]  cfg_fill_level;
     logic        cfg_timebase_load;
@@ -112,6 +114,9 @@
     logic        tbl_error;
     logic [31:0] tbl_rdata;
 
+    logic        play_req;
+    logic        play_ack;
+
     logic [47:0] timebase_port;
     logic        running;
     logic        swap_pending;
@@ -146,6 +151,8 @@
         .ack_rdata          (ack_rdata),
         .cfg_run            (cfg_run),
         .cfg_lms_enable     (cfg_lms_enable),
+        .cfg_mem_test       (cfg_mem_test),
+        .cfg_mem_test_set   (cfg_mem_test_set),
         .cfg_block_length   (cfg_block_length),
         .cfg_fill_level     (cfg_fill_level),
         .cfg_timebase_load  (cfg_timebase_load),
@@ -171,6 +178,8 @@
         .tbl_ack            (tbl_ack),
         .tbl_error          (tbl_error),
         .tbl_rdata          (tbl_rdata),
+        .play_req           (play_req),
+        .play_ack           (play_ack),
         .timebase_port      (timebase_port),
         .running            (running),
         .swap_pending       (swap_pending),
@@ -197,6 +206,7 @@
     logic [7:0]  seg_ram_addr;
     logic [63:0] seg_ram_din;
     logic [63:0] seg_ram_dout;
+    logic [31:0] seg_store_rdata;
 
     logic        eval_busy;
     logic        eval_rd;
@@ -211,7 +221,7 @@
         .seg_addr      (seg_addr),
         .seg_wdata     (seg_wdata),
         .seg_ack       (seg_ack),
-        .seg_rdata     (seg_rdata),
+        .seg_rdata     (seg_store_rdata),
         .commit        (cfg_commit),
         .commit_slot   (cfg_commit_slot),
         .segment_valid (segment_valid),
@@ -289,20 +299,34 @@
     logic        play_consume;
     logic [8:0]  play_rd_ptr;
 
+    logic [63:0] play_ram_word;
+    logic        play_window_busy;
+    logic [31:0] play_window_rdata;
+
     ifr_playout u_playout (
-        .clk        (clk),
-        .rst_n      (core_rst_n),
-        .mod_valid  (mod_valid),
-        .mod_ready  (mod_ready),
-        .mod_data   (mod_data),
-        .write_slot (play_write_slot),
-        .consume    (play_consume),
-        .rd_ptr     (play_rd_ptr),
-        .count      (play_count),
-        .ram_men    (play_ram_men),
-        .ram_wen    (play_ram_wen),
-        .ram_addr   (play_ram_addr),
-        .ram_din    (play_ram_din)
+        .clk          (clk),
+        .rst_n        (core_rst_n),
+        .mod_valid    (mod_valid),
+        .mod_ready    (mod_ready),
+        .mod_data     (mod_data),
+        .write_slot   (play_write_slot),
+        .consume      (play_consume),
+        .rd_ptr       (play_rd_ptr),
+        .count        (play_count),
+        .ram_men      (play_ram_men),
+        .ram_wen      (play_ram_wen),
+        .ram_addr     (play_ram_addr),
+        .ram_din      (play_ram_din),
+        .mem_test     (cfg_mem_test),
+        .mem_test_set (cfg_mem_test_set),
+        .window_req   (play_req),
+        .window_write (seg_write),
+        .window_addr  (seg_addr),
+        .window_wdata (seg_wdata),
+        .window_word  (play_ram_word),
+        .window_ack   (play_ack),
+        .window_busy  (play_window_busy),
+        .window_rdata (play_window_rdata)
     );
 
     ifr_sram_sp256x64 u_playout_ram (
@@ -314,6 +338,11 @@
         .dout (play_ram_dout)
     );
 
+    // WINDOW READ DATA
+    // A playout window read answers on the segment store's read-data net, so
+    // no new bus runs from the SRAM column to the register file.
+    assign seg_rdata = play_window_busy ? play_window_rdata : seg_store_rdata;
+
     // TIMING ACCUMULATOR AND WINDOW
     logic        win_valid;
     logic        win_marker;
@@ -328,6 +357,7 @@
         .clk              (clk),
         .rst_n            (core_rst_n),
         .cfg_run          (cfg_run),
+        .cfg_mem_test     (cfg_mem_test),
         .cfg_fill_level   (cfg_fill_level),
         .blk_marker       (blk_marker),
         .blk_restart      (blk_restart),
@@ -339,6 +369,7 @@
         .play_consume     (play_consume),
         .play_rd_ptr      (play_rd_ptr),
         .play_ram_dout    (play_ram_dout),
+        .play_ram_word    (play_ram_word),
         .win_valid        (win_valid),
         .win_marker       (win_marker),
         .win_first        (win_first),
