`timescale 1ns/1ps

module padstow_ifr_tb;

  import ifr_model_pkg::*;

  localparam int NODE_ID = 5;
  localparam int TAPS = 1;

  // SCHEDULING KINDS
  localparam int K_ACC = 1;                    // keep away from boundaries at the accumulator
  localparam int K_SWAP = 2;                   // inside a block, well before the next boundary at E19
  localparam int K_LMS = 4;                    // away from captures and pairings
  localparam int K_EVAL = 8;                   // just after a boundary, during its evaluation

  // CLOCKS AND RESETS
  real period_ns;
  real ring_half_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  bit rst_wanted;
  bit ring_rst_wanted;

  initial begin
    period_ns = 7.27;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_half_ns = 20.0015;
    clk = 0;
    ring_clk = 0;
  end

  initial begin
    #(period_ns / 2);
    forever begin
      clk = 1;
      #(period_ns / 2);
      clk = 0;
      #(period_ns / 2);
    end
  end

  initial begin
    #3.14159;
    forever begin
      ring_clk = 1;
      #(ring_half_ns);
      ring_clk = 0;
      #(ring_half_ns);
    end
  end

  // DESIGN
  logic mod_valid;
  logic mod_ready;
  logic [63:0] mod_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic dac_valid;
  logic [31:0] dac_data;
  logic fb_valid;
  logic [31:0] fb_data;
  logic [127:0] adc_in;
  logic [127:0] adc_out;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  padstow_ifr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mod_valid      (mod_valid),
    .mod_ready      (mod_ready),
    .mod_data       (mod_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .adc_in         (adc_in),
    .adc_out        (adc_out),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  ifr_model model;
  bit trace;
  string test;
  int errors;
  longint cyc;
  realtime clk_rise_time;                      // time of core edge cyc
  longint ring_cyc;
  longint limit_cycles;
  bit finished;

  function automatic void bench_error(string text);
    errors++;
    if (errors <= 30) $error("bench: %s", text);
  endfunction

  // STREAM SOURCE
  bit stream_on;
  int stream_gap_pct;
  int stream_amplitude;
  int stream_kind;
  longint stream_words;
  longint stream_budget;                      // words the source may still offer, negative for no limit
  bit stream_burst;

  function automatic logic [31:0] stream_sample(longint k);
    real angle;
    int i;
    int q;
    int noise_i;
    int noise_q;
    logic [31:0] hash;
    hash = 32'(k) * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    noise_i = int'($signed({1'b0, hash[9:0]})) - 512;
    noise_q = int'($signed({1'b0, hash[25:16]})) - 512;
    case (stream_kind)
      1: begin
        angle = real'(k) * 0.0021;
        i = int'($rtoi(stream_amplitude * $cos(angle)));
        q = int'($rtoi(stream_amplitude * $sin(angle)));
      end
      2: begin
        i = (hash[31] ? 32000 : -32000);
        q = (hash[30] ? 31000 : -31000);
      end
      default: begin
        angle = real'(k) * 0.0137;
        i = int'($rtoi(stream_amplitude * $cos(angle) * 0.8)) + noise_i * stream_amplitude / 2048;
        q = int'($rtoi(stream_amplitude * $sin(angle * 1.7) * 0.8)) + noise_q * stream_amplitude / 2048;
      end
    endcase
    if (stream_burst && k % 512 < 16) begin
      i = (k % 2 == 0) ? 32767 : -32768;
      q = (k % 2 == 0) ? -32768 : 32767;
    end
    return {q[15:0], i[15:0]};
  endfunction

  // MONITOR RECEIVER
  bit fb_on;
  bit fb_hold;
  bit fb_mute;                                 // while LMS_ENABLE may change, so that FB_IGNORED stays exact
  int fb_delay;
  int fb_gain;
  bit fb_compress;
  int fb_gap_pct;
  logic [31:0] dac_history [4096];

  function automatic int receive(int v);
    longint y;
    y = (longint'(v) * fb_gain + 8192) >>> 14;
    if (fb_compress) y = y - ((y * y * y) >>> 31);
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    return int'(y);
  endfunction

  // PASS-THROUGH
  logic [127:0] adc_history [4];

  // CYCLE LOOP
  bit mod_valid_now;
  bit fb_valid_now;
  logic [31:0] fb_data_now;
  logic [63:0] mod_data_now;
  bit mod_ready_seen;
  int tail_edges;
  bit dac_valid_last;
  longint valid_window_count;
  bit window_open;
  int samples_per_kilocycle;
  bit watch_ready;
  longint ready_low_cycles;
  realtime rst_rise_time;

  // Both resets fall just after time zero, so that they act whatever the start state.
  initial begin
    rst_n = 1;
    ring_rst_n = 1;
    #0.01;
    rst_n = 0;
    ring_rst_n = 0;
  end

  initial begin
    rst_wanted = 1;
    ring_rst_wanted = 1;
    mod_valid = 0;
    mod_data = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    fb_valid = 0;
    fb_data = 0;
    adc_in = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    cyc = 0;
    ring_cyc = 0;
    errors = 0;
    finished = 0;
    stream_on = 0;
    stream_gap_pct = 0;
    stream_amplitude = 6000;
    stream_kind = 0;
    stream_words = 0;
    stream_budget = -1;
    stream_burst = 0;
    fb_on = 0;
    fb_hold = 0;
    fb_mute = 0;
    fb_delay = 64;
    fb_gain = 14000;
    fb_compress = 0;
    fb_gap_pct = 0;
    mod_valid_now = 0;
    fb_valid_now = 0;
    fb_data_now = 0;
    mod_data_now = 0;
    mod_ready_seen = 0;
    tail_edges = 0;
    dac_valid_last = 0;
    window_open = 0;
    valid_window_count = 0;
    samples_per_kilocycle = -1;
    watch_ready = 0;
    ready_low_cycles = 0;
    for (int k = 0; k < 4096; k++) begin
      dac_history[k] = 0;
    end
    for (int k = 0; k < 4; k++) adc_history[k] = 0;
    model = new(TAPS);
    model.debug = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    cyc = cyc + 1;
    clk_rise_time = $realtime;
  end

  always @(negedge clk) begin
    bit accepted;
    bit rst_low;
    bit gap;
    int hk;
    int source;

    // the edge just passed
    rst_low = !rst_n;
    accepted = mod_valid_now && mod_ready_seen && rst_n;
    #0.2;
    model.record(cyc, rst_low, accepted, mod_data_now, fb_valid_now, fb_data_now, dac_valid, dac_data);
    if (cyc >= LAG) model.step(cyc - LAG);
    hk = int'(cyc % 4096);
    dac_history[hk] = dac_data;
    if (accepted) begin
      stream_words++;
      if (stream_budget > 0) stream_budget--;
    end

    // pass-through
    if (cyc >= 4 && adc_out !== adc_history[(cyc - 1) % 4])
      bench_error($sformatf("cycle %0d: adc_out %032h, expected %032h", cyc, adc_out, adc_history[(cyc - 1) % 4]));

    // block grid and throughput
    if (dac_valid && !dac_valid_last) grid_run_started(cyc - LATENCY);
    dac_valid_last = dac_valid;
    if (window_open) valid_window_count += dac_valid;
    grid_advance();

    // reset requests take effect for the next edge
    if (rst_wanted && rst_n) rst_n = 0;
    else if (!rst_wanted && !rst_n) begin
      rst_n = 1;
      rst_rise_time = $realtime;
      tail_edges = 2;
      grid_core_reset(cyc + 1);
    end else if (tail_edges > 0 && cyc > 0) tail_edges--;
    #0.1;

    // mod_ready in reset
    mod_ready_seen = mod_ready;
    if ((!rst_n || tail_edges > 0) && mod_ready !== 1'b0 && cyc > 2)
      bench_error($sformatf("cycle %0d: mod_ready %b while the core is in reset", cyc, mod_ready));
    if (watch_ready && rst_n) begin
      if (!mod_ready) ready_low_cycles++;
      else ready_low_cycles = 0;
      if (ready_low_cycles > 3000) begin
        bench_error($sformatf("cycle %0d: mod_ready low for 3000 cycles with the stream offered", cyc));
        ready_low_cycles = 0;
      end
    end

    // stream words
    if (accepted || !mod_valid_now) begin
      gap = stream_gap_pct > 0 && $urandom_range(99) < stream_gap_pct;
      mod_valid_now = stream_on && !gap && stream_budget != 0;
      mod_data_now = {stream_sample(2 * stream_words + 1), stream_sample(2 * stream_words)};
    end else if (!stream_on || stream_budget == 0) begin
      mod_valid_now = 0;
    end
    mod_valid = mod_valid_now;
    mod_data = mod_valid_now ? mod_data_now : 64'h0;

    // feedback for the next edge
    source = int'((cyc + 1 - fb_delay) % 4096);
    gap = fb_gap_pct > 0 && $urandom_range(99) < fb_gap_pct;
    fb_valid_now = fb_on && !fb_hold && !fb_mute && !gap && cyc + 1 - fb_delay >= 0;
    fb_data_now = 0;
    if (fb_valid_now)
      fb_data_now = {16'(receive(int'($signed(dac_history[source][31:16])))),
                     16'(receive(int'($signed(dac_history[source][15:0]))))};
    fb_valid = fb_valid_now;
    fb_data = fb_valid_now ? fb_data_now : $urandom();

    // monitor bus
    adc_history[(cyc + 1) % 4] = {$urandom(), $urandom(), $urandom(), $urandom()};
    adc_in = adc_history[(cyc + 1) % 4];

  end

  // WATCHDOG
  initial begin
    limit_cycles = 0;
    forever begin
      @(negedge clk);
      if (limit_cycles > 0 && cyc > limit_cycles && !finished) begin
        bench_error($sformatf("watchdog: test still running at cycle %0d", cyc));
        finish_run();
      end
      if (errors + model.errors > (trace ? 100000 : 40) && !finished) begin
        $display("stopping after %0d errors", errors + model.errors);
        finish_run();
      end
    end
  end

  // BLOCK GRID
  longint load_value;
  longint load_guess;
  longint anchor_cycle;
  longint anchor_time;
  bit anchored;
  longint grid_start;                          // accumulator cycle of the current boundary
  int grid_length;
  int grid_uncertainty;
  int block_length_value;
  longint grid_past [$];
  int capture_shift_value;
  int loop_delay_value;
  bit lms_on;
  longint lms_off_at;

  initial begin
    grid_start = 1 << 40;
    grid_length = 4096;
    grid_uncertainty = 0;
    block_length_value = 4096;
    capture_shift_value = 8;
    loop_delay_value = 64;
    lms_on = 0;
    lms_off_at = -100000;
  end

  function automatic void grid_core_reset(longint release_edge);
    grid_start = release_edge + 8;
    grid_length = 4096;
    grid_uncertainty = 8;
    block_length_value = 4096;
    capture_shift_value = 8;
    loop_delay_value = 64;
    lms_on = 0;
    lms_off_at = -100000;
    grid_past.delete();
  endfunction

  function automatic void grid_load(longint t_send, longint t_resp);
    load_guess = t_resp;
    anchored = 0;
    grid_start = t_resp;
    grid_length = block_length_value;
    grid_uncertainty = int'(t_resp - t_send);
    grid_past.delete();
  endfunction

  function automatic void grid_run_started(longint boundary);
    if (!anchored) begin
      anchor_cycle = boundary;
      anchor_time = (load_value + grid_length * ((boundary - load_guess + grid_length / 2) / grid_length)) & MASK48;
      anchored = 1;
    end
    if (grid_uncertainty == 0) return;
    if (boundary > grid_start - grid_uncertainty - 2 && boundary <= grid_start) begin
      grid_start = boundary;
    end else if (boundary > grid_start + grid_length - grid_uncertainty - 2 && boundary <= grid_start + grid_length) begin
      grid_start = boundary;
      grid_length = block_length_value;
    end
    grid_uncertainty = 0;
  endfunction

  function automatic void grid_advance();
    while (cyc >= grid_start + grid_length) begin
      grid_past.push_back(grid_start);
      if (grid_past.size() > 12) void'(grid_past.pop_front());
      grid_start += grid_length;
      grid_length = block_length_value;
    end
  endfunction

  function automatic longint boundary_at(int k);
    // k = 0 is the current boundary, negative k reaches into the past
    longint b;
    b = grid_start;
    if (k < 0) begin
      if (grid_past.size() + k < 0) return -(1 << 40);
      return grid_past[grid_past.size() + k];
    end
    if (k >= 1) b = grid_start + grid_length;
    for (int j = 2; j <= k; j++) b += block_length_value;
    return b;
  endfunction

  function automatic bit near(longint c, longint point, int lead, int trail);
    return c >= point - lead - grid_uncertainty && c <= point + trail;
  endfunction

  function automatic bit forbidden(int kind, longint c);
    for (int k = -5; k <= 2; k++) begin
      longint b;
      longint length;
      b = boundary_at(k);
      length = boundary_at(k + 1) - b;
      if (b < -(1 << 39)) continue;
      if ((kind & K_ACC) && near(c, b, 8, 8)) return 1;
      if ((kind & K_SWAP) && near(c, b + INDEX_EDGE, SWAP_NOTICE + 12, 8)) return 1;
      // A write that turns the updater on must miss capture slots too, so they are kept even while it is off.
      if (kind & (K_SWAP | K_LMS)) begin
        for (longint q = b + INDEX_EDGE; q < b + INDEX_EDGE + length; q += (1 << capture_shift_value)) begin
          if (near(c, q, 6, 6)) return 1;
          if ((lms_on || cyc < lms_off_at + loop_delay_value + 200) && near(c, q + 6 + loop_delay_value, 6, 48)) return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic wait_safe(int kind, int span);
    bit clear;
    if (kind == 0) return;
    forever begin
      clear = 1;
      for (longint c = cyc; c <= cyc + span && clear; c++)
        if (forbidden(kind, c)) clear = 0;
      if (kind & K_EVAL) clear = clear && cyc >= grid_start + 10 && cyc <= grid_start + 40 && grid_uncertainty == 0;
      if (clear) return;
      @(negedge clk);
    end
  endtask

  // RING MASTER
  int tx_phase;
  logic [31:0] tx_header;
  logic [31:0] tx_data;
  longint tx_sent_at;
  bit tx_passing;
  logic [31:0] rx_header;
  bit rx_half;
  bit awaiting;
  logic [31:0] await_header;
  bit response_seen;
  logic [31:0] response_header;
  logic [31:0] response_data;
  longint response_at;
  logic [31:0] pass_expect [$];
  longint pass_expect_at [$];
  logic [7:0] tag;
  int round_trip_max;
  int round_trip_min;
  bit send_at_release;                         // header on the first ring edge after ring_rst_n rises
  realtime tx_data_edge;
  longint tx_data_cyc;
  longint response_header_cyc;

  // READ WINDOW
  // The ring edge R that takes the data word raises the request level at the next ring edge R1, and a read
  // takes its value at a core edge E with R1 + 3 core periods < E <= R1 + 5 core periods.
  bit data_word_out;
  bit window_due;
  longint tx_ring_edge;                        // core edges up to R
  int snapshot_skew;                           // added to every TIMEBASE_SNAP_LO read, to see its check fail
  longint tx_first_edge;
  longint tx_last_edge;
  real tx_lead_ns;                             // R to the next core edge

  initial begin
    data_word_out = 0;
    window_due = 0;
    tx_ring_edge = -1;
    tx_first_edge = -1;
    tx_last_edge = -1;
    tx_lead_ns = 0.0;
    snapshot_skew = 0;
    void'($value$plusargs("snapshot_skew=%d", snapshot_skew));
  end

  always @(posedge ring_clk) begin
    realtime now;
    now = $realtime;
    if (window_due) begin
      tx_first_edge = cyc + longint'($floor((now + 3.0 * period_ns - clk_rise_time) / period_ns + 1.0e-6)) + 1;
      tx_last_edge = cyc + longint'($floor((now + 5.0 * period_ns - clk_rise_time) / period_ns + 1.0e-6));
      window_due = 0;
    end
    if (data_word_out) begin
      tx_ring_edge = cyc + longint'($floor((now - clk_rise_time) / period_ns + 1.0e-6));
      tx_lead_ns = clk_rise_time + real'(tx_ring_edge + 1 - cyc) * period_ns - now;
      window_due = 1;
      data_word_out = 0;
    end
  end

  initial begin
    send_at_release = 0;
    tx_phase = 0;
    tx_header = 0;
    tx_data = 0;
    rx_half = 0;
    awaiting = 0;
    response_seen = 0;
    tag = 8'h10;
    round_trip_max = 0;
    round_trip_min = 1 << 30;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_wanted && ring_rst_n) ring_rst_n = 0;
    else if (!ring_rst_wanted && !ring_rst_n) begin
      ring_rst_n = 1;
      if (send_at_release) begin
        tx_phase = 1;
        send_at_release = 0;
      end
    end
    #0.2;
    ring_cyc++;

    // packets out of the node
    if (pass_expect.size() > 0 && pass_expect_at[0] == ring_cyc) begin
      logic [31:0] word;
      word = pass_expect.pop_front();
      void'(pass_expect_at.pop_front());
      if (ring_out_valid !== 1'b1 || ring_out_data !== word)
        bench_error($sformatf("ring cycle %0d: passed word %b/%08h, expected %08h", ring_cyc, ring_out_valid, ring_out_data, word));
    end else if (ring_out_valid === 1'b1) begin
      if (!rx_half) begin
        rx_header = ring_out_data;
        response_header_cyc = ring_cyc;
        rx_half = 1;
        if (!awaiting || ring_out_data[28:0] !== await_header[28:0] || ring_out_data[30] !== await_header[30] || ring_out_data[31] !== 1'b1)
          bench_error($sformatf("ring cycle %0d: unexpected packet header %08h (awaiting %0b %08h)", ring_cyc, ring_out_data, awaiting, await_header));
      end else begin
        rx_half = 0;
        if (awaiting) begin
          response_header = rx_header;
          response_data = ring_out_data;
          response_at = cyc;
          response_seen = 1;
          awaiting = 0;
        end
      end
    end else begin
      if (ring_out_valid !== 1'b0 && ring_rst_n && !ring_rst_wanted)
        bench_error($sformatf("ring cycle %0d: ring_out_valid is %b", ring_cyc, ring_out_valid));
      if (rx_half && ring_rst_n && !ring_rst_wanted) bench_error($sformatf("ring cycle %0d: response without its data word", ring_cyc));
      rx_half = 0;
    end

    if (trace && ring_out_valid === 1'b1) $display("%0d ring out %08h", cyc, ring_out_data);

    // packets into the node
    ring_in_valid = 0;
    ring_in_data = $urandom();
    data_word_out = 0;
    if (!ring_rst_n || ring_rst_wanted) begin
      tx_phase = 0;
      rx_half = 0;
    end else if (tx_phase == 1) begin
      ring_in_valid = 1;
      ring_in_data = tx_header;
      tx_sent_at = cyc;
      if (trace) $display("%0d ring header %08h", cyc, tx_header);
      tx_phase = 2;
      if (tx_passing) begin
        pass_expect.push_back(tx_header);
        pass_expect_at.push_back(ring_cyc + 1);
      end
    end else if (tx_phase == 2) begin
      ring_in_valid = 1;
      ring_in_data = tx_data;
      data_word_out = 1;
      tx_data_edge = $realtime - 0.2 + ring_half_ns;
      tx_data_cyc = ring_cyc;
      tx_phase = 0;
      if (tx_passing) begin
        pass_expect.push_back(tx_data);
        pass_expect_at.push_back(ring_cyc + 1);
      end
    end
  end

  // one packet, lost when unanswered
  task automatic ring_packet(bit write, int node, int addr, logic [31:0] data, int timeout_ring_cycles,
                             bit response, bit at_release,
                             output bit error, output logic [31:0] rdata, output longint t_send,
                             output longint t_resp, output bit lost);
    longint start;
    tag++;
    while (tx_phase != 0 || awaiting) @(negedge ring_clk);
    tx_header = {response, write, response && addr[1], 5'(node), tag, 16'(addr)};
    tx_data = data;
    tx_passing = node != NODE_ID || response;
    response_seen = 0;
    awaiting = !tx_passing;
    await_header = tx_header;
    tx_sent_at = -1;
    if (at_release) send_at_release = 1;
    else tx_phase = 1;
    while (send_at_release || tx_phase != 0) @(negedge ring_clk);
    t_send = tx_sent_at < 0 ? cyc : tx_sent_at;
    start = ring_cyc;
    lost = 0;
    error = 0;
    rdata = 0;
    t_resp = t_send;
    if (tx_passing) begin
      repeat (3) @(negedge ring_clk);
      return;
    end
    while (!response_seen && ring_cyc - start < timeout_ring_cycles) @(negedge ring_clk);
    if (!response_seen) begin
      lost = 1;
      awaiting = 0;
      return;
    end
    #0.3;
    t_resp = response_at;
    error = response_header[29];
    rdata = response_data;
    if (response_header[31] !== 1'b1 || response_header[30] !== write || response_header[28:24] !== 5'(node)
        || response_header[23:16] !== tag || response_header[15:0] !== 16'(addr))
      bench_error($sformatf("response header %08h to request %08h", response_header, tx_header));
    if ((write || error) && rdata !== 0)
      bench_error($sformatf("response to %08h carries data %08h", tx_header, rdata));
    if (t_resp - t_send > round_trip_max) round_trip_max = int'(t_resp - t_send);
    if (t_resp - t_send < round_trip_min) round_trip_min = int'(t_resp - t_send);
  endtask

  function automatic int read_slack(int addr);
    if (addr == A_STATUS || addr == A_EVAL_CYCLES
        || (addr >= A_COUNTERS && addr < A_COUNTERS + 8) || (addr >= A_TABLE && addr < A_TABLE + 256 * TAPS))
      return 40 + grid_uncertainty;
    return 0;
  endfunction

  // A scheduled access must answer within its span, which is the round trip plus the wait for the ring clock.
  localparam int SPAN = 84;

  function automatic int span_of(int kind);
    return (kind & K_EVAL) ? 0 : SPAN;
  endfunction

  // RING REQUESTS
  // Tests post requests to one server process, so that the access path is compiled once.
  typedef struct {
    bit write;
    int node;
    int addr;
    logic [31:0] data;
    int kind;
    bit judged;
    int timeout;
    bit response;
    bit at_release;
    int id;
  } request_t;

  request_t requests [$];
  int request_count;
  int completed;
  bit r_error;
  bit r_lost;
  logic [31:0] r_rdata;
  longint r_t_resp;

  initial begin
    request_count = 0;
    completed = 0;
    trace = $test$plusargs("trace");
  end

  initial begin
    request_t q;
    bit error;
    bit lost;
    logic [31:0] rdata;
    longint t_send;
    longint t_resp;
    forever begin
      while (requests.size() == 0) @(negedge clk);
      q = requests[0];
      wait_safe(q.kind, span_of(q.kind));
      fb_mute = q.judged && q.write && q.addr == A_CONTROL;
      ring_packet(q.write, q.node, q.addr, q.data, q.timeout, q.response, q.at_release, error, rdata, t_send, t_resp, lost);
      if (!q.write && q.addr == A_SNAP_LO && !error) rdata = rdata + 32'(snapshot_skew);
      if (q.judged) begin
        if (lost) bench_error($sformatf("no response to %s of %03h sent at cycle %0d", q.write ? "write" : "read", q.addr, t_send));
        else begin
          if ((q.kind & (K_SWAP | K_LMS)) && t_resp - t_send > SPAN - 8)
            bench_error($sformatf("access to %03h took %0d cycles, longer than its schedule allows", q.addr, t_resp - t_send));
          model.ring(q.write, q.addr, q.data, error, rdata, t_send, t_resp, q.write ? 0 : read_slack(q.addr),
                     tx_ring_edge, tx_first_edge, tx_last_edge, tx_lead_ns);
          if (q.write && !error) note_write(q.addr, q.data, t_send, t_resp);
        end
      end
      fb_mute = 0;
      if (trace) $display("%0d ring %s %03h %08h -> %0b %08h (%0d..%0d%s)", cyc, q.write ? "W" : "R", q.addr, q.data,
                          error, rdata, t_send, t_resp, lost ? " lost" : "");
      r_error = error;
      r_lost = lost;
      r_rdata = rdata;
      r_t_resp = t_resp;
      void'(requests.pop_front());
      completed = q.id;
    end
  end

  function automatic void note_write(int addr, logic [31:0] data, longint t_send, longint t_resp);
    case (addr)
      A_BLOCK_LENGTH: block_length_value = data[12:0] < 256 ? 256 : data[12:0] > 4096 ? 4096 : int'(data[12:0]);
      A_TIMEBASE_HI: grid_load(t_send, t_resp);
      A_LMS_CONFIG: begin
        capture_shift_value = data[7:4] < 8 ? 8 : data[7:4] > 12 ? 12 : int'(data[7:4]);
        loop_delay_value = data[25:16] == 0 ? 1 : int'(data[25:16]);
      end
      A_CONTROL: begin
        if (lms_on && !data[1]) lms_off_at = t_resp;
        lms_on = data[1];
      end
      default: ;
    endcase
  endfunction

  task automatic ring_request(bit write, int node, int addr, logic [31:0] data, int kind, bit judged, int timeout,
                              bit response = 0, bit at_release = 0);
    request_t q;
    request_count++;
    q.response = response;
    q.at_release = at_release;
    q.write = write;
    q.node = node;
    q.addr = addr;
    q.data = data;
    q.kind = kind;
    q.judged = judged;
    q.timeout = timeout;
    q.id = request_count;
    requests.push_back(q);
    while (completed != q.id) @(negedge clk);
  endtask

  task automatic write_reg(int addr, logic [31:0] data, int kind = 0);
    ring_request(1, NODE_ID, addr, data, kind, 1, 400);
  endtask

  task automatic read_reg(int addr, output logic [31:0] value, input int kind = 0);
    ring_request(0, NODE_ID, addr, 0, kind, 1, 400);
    value = r_rdata;
  endtask

  task automatic check_reg(int addr);
    ring_request(0, NODE_ID, addr, 0, 0, 1, 400);
  endtask

  // access that must be refused
  task automatic refused(bit write, int addr, logic [31:0] data = 0, int kind = 0);
    ring_request(write, NODE_ID, addr, data, kind, 1, 400);
    if (!r_error) bench_error($sformatf("%s of %03h was not refused", write ? "write" : "read", addr));
  endtask

  // access outside the model's view
  task automatic raw_packet(bit write, int addr, logic [31:0] data, int timeout, output bit error,
                            output logic [31:0] rdata, output longint t_resp, output bit lost);
    ring_request(write, NODE_ID, addr, data, 0, 0, timeout);
    error = r_error;
    rdata = r_rdata;
    t_resp = r_t_resp;
    lost = r_lost;
  endtask

  task automatic raw_packet_at_release(int addr, output bit lost);
    ring_request(0, NODE_ID, addr, 0, 0, 0, 30, 0, 1);
    lost = r_lost;
  endtask

  // During a copy the model knows when a refusal is certain.
  task automatic during_copy(bit write, int addr, logic [31:0] data = 0);
    ring_request(write, NODE_ID, addr, data, 0, 1, 400);
  endtask

  task automatic pass_packet(int node, logic [15:0] addr, logic [31:0] data);
    ring_request(addr[0], node, addr, data, 0, 0, 10);
  endtask

  // a response on its way back to the master, for this node or another
  task automatic pass_response(int node, logic [15:0] addr, logic [31:0] data);
    ring_request(addr[0], node, addr, data, 0, 0, 10, 1);
  endtask

  // RESETS
  task automatic core_reset_pulse(real length_ns);
    @(negedge clk);
    rst_wanted = 1;
    #(length_ns);
    @(negedge clk);
    rst_wanted = 0;
    @(negedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // TABLES AND SEGMENTS
  function automatic logic [31:0] table_entry(int pattern, int entry);
    int gi;
    int gq;
    gi = 16384 + ((entry * 37 + pattern * 101) % 512) - 256;
    gq = ((entry * 53 + pattern * 29) % 256) - 128;
    if (pattern == 3) gi = 16384 + 4000 + entry * 8;
    return {16'(gq), 16'(gi)};
  endfunction

  task automatic load_shadow(int pattern, int first, int last);
    for (int e = first; e <= last; e++) write_reg(A_TABLE + e, table_entry(pattern, e), K_LMS);
  endtask

  // Poll until the swap has been taken; the copy then still runs for most of its time.
  task automatic wait_swapped();
    logic [31:0] status;
    do read_reg(A_STATUS, status);
    while (status[3]);
  endtask

  task automatic swap_tables();
    logic [31:0] status;
    write_reg(A_SWAP, 0, K_SWAP);
    do begin
      wait_cycles(100);
      read_reg(A_STATUS, status);
    end while (status[3] || status[4]);
    wait_cycles(300);
  endtask

  typedef longint coefficients_t [12];

  task automatic write_segment(int slot, longint tag_time, coefficients_t c, bit commit = 1);
    write_reg(A_SEGMENT + 32 * slot, 32'(tag_time), K_ACC);
    write_reg(A_SEGMENT + 32 * slot + 1, 32'(tag_time >>> 32), K_ACC);
    for (int w = 1; w <= 12; w++) begin
      write_reg(A_SEGMENT + 32 * slot + 2 * w, 32'(c[w - 1]), K_ACC);
      write_reg(A_SEGMENT + 32 * slot + 2 * w + 1, 32'(c[w - 1] >>> 32), K_ACC);
    end
    if (commit) write_reg(A_SEGMENT_COMMIT, slot, K_ACC);
  endtask

  task automatic retag_segment(int slot, longint tag_time);
    write_reg(A_SEGMENT + 32 * slot, 32'(tag_time), K_ACC);
    write_reg(A_SEGMENT + 32 * slot + 1, 32'(tag_time >>> 32), K_ACC);
    write_reg(A_SEGMENT_COMMIT, slot, K_ACC);
  endtask

  // segment coefficients, slopes per 2^32 slots
  function automatic coefficients_t segment_set(longint ratio, longint ratio_slope, longint frequency,
                                                longint frequency_slope, longint gain, longint gain_slope);
    coefficients_t c;
    c[0] = ratio;
    c[1] = ratio_slope;
    c[2] = -(ratio_slope >>> 6);
    c[3] = ratio_slope >>> 9;
    c[4] = frequency;
    c[5] = frequency_slope;
    c[6] = frequency_slope >>> 3;
    c[7] = -(frequency_slope >>> 5);
    c[8] = gain;
    c[9] = gain_slope;
    c[10] = gain_slope >>> 2;
    c[11] = -(gain_slope >>> 4);
    return c;
  endfunction

  localparam longint UNITY_GAIN = 64'd39797 <<< 30;     // 2^16 / 1.6468 in the gain's units
  localparam longint RATIO_16 = 64'h1000_0000_0000;
  localparam longint RATIO_2 = 64'h7FFF_FFFF_FFFF;      // the largest positive value; only a ramp reaches 1/2 itself

  // reset, short blocks, time base
  task automatic bring_up(int block_length, longint start_time);
    rst_wanted = 1;
    ring_rst_wanted = 1;
    #400;
    @(negedge clk);
    rst_wanted = 0;
    ring_rst_wanted = 0;
    wait_cycles(20);
    write_reg(A_BLOCK_LENGTH, block_length, K_ACC);
    set_time_base(start_time);
  endtask

  task automatic wait_boundary(int offset = 0);
    longint target;
    target = grid_start + grid_length + offset;
    while (cyc < target) @(negedge clk);
  endtask

  function automatic longint port_time_of(longint accumulator_cycle);
    return (anchor_time + accumulator_cycle - anchor_cycle) & MASK48;
  endfunction

  task automatic set_time_base(longint value);
    write_reg(A_TIMEBASE_LO, 32'(value), K_ACC);
    load_value = value;
    write_reg(A_TIMEBASE_HI, 32'(value >>> 32), K_ACC);
  endtask

  task automatic finish_run();
    finished = 1;
    repeat (LAG + 64) @(negedge clk);
    model.finish();
    $display("ring round trip %0d to %0d core cycles", round_trip_min, round_trip_max);
    $display("model compared %0d port cycles, %0d valid", model.compared, model.valid_slots);
    $display("snapshot reads checked: %0d TIMEBASE_SNAP_LO, %0d TIMEBASE_SNAP_HI, %0d ACTIVE_SEGMENT (%0d of them across a block boundary)",
             model.snap_lo_checked, model.snap_hi_checked, model.active_checked, model.active_split);
    if (model.snap_lo_checked > 0)
      $display("snapshot edge E after ring edge R: %0d to %0d core edges, %0.3f to %0.3f ns; R to the next core edge %0.3f to %0.3f ns",
               model.edges_min, model.edges_max, model.delay_min, model.delay_max, model.lead_min, model.lead_max);
    $display("snapshot reads before a run start fixed the block grid: %0d; left out near a core reset: %0d",
             model.timed_before_grid, model.timed_near_reset);
    $display("FIGURE segment_swaps %0d", model.segment_swaps_exact);
    $display("FIGURE table_swaps %0d", model.table_swaps_exact);
    if (model.meetings_written + model.meetings_on_top > 0)
      $display("table writes that met an update: %0d written, %0d updated on top", model.meetings_written, model.meetings_on_top);
    if (samples_per_kilocycle >= 0) $display("FIGURE samples_per_kilocycle %0d", samples_per_kilocycle);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d bench and %0d model errors", errors, model.errors);
    $finish;
  endtask

// TESTS

  // block index since the load
  function automatic longint block_number(int length);
    return ((port_time_of(grid_start) - load_value) & MASK48) / length;
  endfunction

  function automatic longint ahead_of(longint later, longint earlier);
    return ((later - earlier) <<< 16) >>> 16;
  endfunction

  task automatic wait_running();
    int guard;
    guard = 0;
    while (!dac_valid && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (!dac_valid) bench_error("the resampler never started");
    wait_cycles(2);
  endtask

  task automatic wait_stopped();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      quiet = dac_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic read_counters();
    for (int n = 0; n < 8; n++) check_reg(A_COUNTERS + n);
  endtask

  task automatic read_status();
    check_reg(A_STATUS);
    check_reg(A_ACTIVE_SEGMENT);
    check_reg(A_SEGMENT_VALID);
    check_reg(A_EVAL_CYCLES);
  endtask

  task automatic stop_run();
    write_reg(A_CONTROL, {30'b0, lms_on, 1'b0}, K_ACC | K_LMS);
    wait_stopped();
  endtask

  task automatic set_lms(int step_shift, int capture_shift, int loop_delay);
    write_reg(A_LMS_CONFIG, {6'b0, 10'(loop_delay), 8'b0, 4'(capture_shift), 4'(step_shift)});
    fb_delay = loop_delay == 0 ? 1 : loop_delay;
  endtask

  // sustained workload
  task automatic test_workload();
    longint t0;
    coefficients_t c;
    limit_cycles = 150000;
    stream_amplitude = 9000;
    stream_burst = 1;
    bring_up(1025, 48'h0000_1234_0000);
    load_shadow(0, 0, 255);
    swap_tables();
    set_lms(2, 8, 100);
    fb_gain = 14500;
    fb_compress = 1;
    fb_on = 1;
    c = segment_set(64'h7333_3333_3333, 64'sh100_0000_0000, 64'h0290_0000_0000, 64'sh0010_0000_0000, UNITY_GAIN, 64'sh40_0000_0000);
    write_segment(0, load_value - 48'd1000000, c);
    c = segment_set(64'h6CCC_CCCC_CCCC, -64'sh80_0000_0000, -64'h0310_0000_0000, 64'sh0004_0000_0000, UNITY_GAIN + (64'd2000 <<< 30), -64'sh10_0000_0000);
    write_segment(1, load_value + 48'd20480, c);
    stream_on = 1;
    watch_ready = 1;
    write_reg(A_CONTROL, 3, K_ACC | K_LMS);
    wait_running();
    wait_cycles(2048);
    valid_window_count = 0;
    window_open = 1;
    t0 = cyc;
    for (int k = 0; k < 6; k++) begin
      wait_boundary(150);
      write_reg(A_SWAP, 0, K_SWAP);
      wait_boundary(600);
      check_reg(A_COUNTERS + C_LMS_UPDATES);
      check_reg(A_STATUS);
      wait_boundary(600);
      check_reg(A_COUNTERS + C_TABLE_SWAPS);
    end
    window_open = 0;
    samples_per_kilocycle = int'(valid_window_count * 1000 / (cyc - t0));
    read_counters();
    read_status();
    stop_run();
    watch_ready = 0;
  endtask

  // segment and table swaps
  task automatic test_swaps();
    coefficients_t c;
    longint newest;
    longint next_swap_block;
    int retags;
    limit_cycles = 150000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0008_0000);
    load_shadow(1, 0, 63);
    swap_tables();
    set_lms(3, 8, 40);
    fb_gain = 15000;
    fb_on = 1;
    for (int s = 0; s < 4; s++) begin
      c = segment_set(64'h4000_0000_0000 + 64'h0400_0000_0000 * s, 64'sh10_0000_0000 * (s - 1),
                      64'h0100_0000_0000 * (s + 1), s % 2 ? -64'sh6000_0000_0000 : 64'sh5000_0000_0000,
                      UNITY_GAIN - (64'd1500 <<< 30) * s, s % 2 ? -64'sh40_0000_0000 : 64'sh8_0000_0000);
      write_segment(s, 48'h0000_0010_0000 + 256 * (s == 0 ? 0 : 2 * s + 2), c);
    end
    set_time_base(48'h0000_0010_0000);
    newest = load_value + 256 * 8;
    retags = 0;
    stream_on = 1;
    write_reg(A_CONTROL, 3, K_ACC | K_LMS);
    wait_running();
    next_swap_block = block_number(256) + 1;
    while ((model.segment_swaps_exact < 24 || model.table_swaps_exact < 24) && cyc < 140000 && errors == 0) begin
      wait_boundary(40);
      if (block_number(256) >= next_swap_block) begin
        write_reg(A_SWAP, 0, K_SWAP);
        next_swap_block = block_number(256) + 3;
      end
      if (ahead_of(newest, port_time_of(cyc)) < 256 * 5) begin
        newest = newest + 512;
        retag_segment(retags % 4, newest);
        retags++;
      end
      if (retags % 5 == 4) check_reg(A_COUNTERS + C_SEGMENT_SWAPS);
    end
    read_counters();

    // Blocks of 259 slots: the first boundary after a swap is one slot short of the 260 that captures wait for.
    write_reg(A_BLOCK_LENGTH, 259, K_ACC);
    wait_boundary(40);
    wait_boundary(40);
    for (int k = 0; k < 4; k++) begin
      write_reg(A_SWAP, 0, K_SWAP);
      wait_boundary(100);
      wait_boundary(100);
      read_counters();
      wait_boundary(100);
      read_counters();
      wait_boundary(40);
    end
    read_status();
    stop_run();
  endtask

  // ratio limits and saturating ramps
  task automatic test_ratio();
    coefficients_t c;
    limit_cycles = 150000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0100_0000);
    load_shadow(2, 0, 63);
    swap_tables();
    c = segment_set(RATIO_16, 0, 64'h0080_0000_0000, 64'sh0800_0000_0000, UNITY_GAIN, 64'sh7FFF_0000_0000);
    write_segment(0, 48'h0000_0200_0000, c);
    c = segment_set(RATIO_2, 0, -64'h0080_0000_0000, -64'sh0800_0000_0000, UNITY_GAIN + (64'd3000 <<< 30), -64'sh7FFF_0000_0000);
    write_segment(1, 48'h0000_0200_0000 + 256 * 16, c);
    set_time_base(48'h0000_0200_0000);
    stream_on = 1;
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    wait_cycles(256 * 28);
    check_reg(A_STATUS);
    read_counters();
    stop_run();

    // long blocks: a ramp that reaches 1/2 and one that reaches 1/16 half-way
    write_reg(A_BLOCK_LENGTH, 4096, K_ACC);
    c = segment_set(RATIO_2 - (64'd1 <<< 23), 64'sh1000_0000_0000, 64'h0100_0000_0000, 64'sh0040_0000_0000,
                    UNITY_GAIN - (64'd1 <<< 26) - (64'd1 <<< 29), 64'sh7FFF_FFFF_FFFF);
    c[2] = -64'sh1000_0000_0000;
    c[3] = 64'sh10_0000_0000;
    write_segment(2, 48'h0000_0300_0000 + 4096 - 16384, c);
    c = segment_set(RATIO_16 + (64'd1 <<< 24), -64'sh1000_0000_0000, 64'h0100_0000_0000, -64'sh0040_0000_0000, UNITY_GAIN, 0);
    c[2] = 64'sh1000_0000_0000;
    c[3] = -64'sh10_0000_0000;
    write_segment(4, 48'h0000_0300_0000 + 8192 - 2048, c);
    c = segment_set(64'h3000_0000_0000, 0, 64'h0100_0000_0000, 64'sh0100_0000_0000, UNITY_GAIN, 0);
    write_segment(3, 48'h0000_0300_0000 + 12288, c);
    set_time_base(48'h0000_0300_0000);
    write_reg(A_STATUS_CLEAR, 3, K_ACC);
    check_reg(A_STATUS);
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    wait_boundary(-200);
    check_reg(A_STATUS);
    wait_boundary(300);
    write_reg(A_STATUS_CLEAR, 2, K_ACC);
    check_reg(A_STATUS);
    wait_cycles(2500);
    check_reg(A_STATUS);
    wait_boundary(300);
    write_reg(A_STATUS_CLEAR, 2, K_ACC);
    check_reg(A_STATUS);
    wait_cycles(3000);
    check_reg(A_STATUS);
    read_counters();
    stop_run();
  endtask

  // underruns and restarts
  task automatic test_underrun();
    coefficients_t c;
    limit_cycles = 150000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0400_0000);
    load_shadow(0, 0, 63);
    swap_tables();
    c = segment_set(RATIO_2, 0, 64'h0200_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(0, load_value, c);
    c = segment_set(RATIO_16, 0, 64'h0200_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(1, load_value + 256 * 60, c);
    write_reg(A_FILL_LEVEL, 1023);
    check_reg(A_FILL_LEVEL);
    write_reg(A_FILL_LEVEL, 100);
    write_reg(A_CONTROL, 1, K_ACC);
    wait_cycles(800);
    check_reg(A_STATUS);

    // a fill that runs out at 1/2
    stream_budget = 80;
    stream_on = 1;
    wait_running();
    wait_stopped();
    read_status();
    read_counters();

    // words trickle in with gaps
    stream_gap_pct = 60;
    stream_budget = 150;
    wait_running();
    wait_stopped();
    write_reg(A_STATUS_CLEAR, 1, K_ACC);
    check_reg(A_STATUS);

    // an empty buffer with no fill level underruns at the first carry
    write_reg(A_FILL_LEVEL, 0, K_ACC);
    wait_cycles(600);
    read_counters();
    write_reg(A_CONTROL, 0, K_ACC);
    write_reg(A_FILL_LEVEL, 40, K_ACC);
    stream_gap_pct = 0;
    stream_budget = 40;
    wait_cycles(400);
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    wait_stopped();

    // at 1/16 from block sixty on
    while (block_number(256) < 62) wait_cycles(100);
    stream_budget = 30;
    wait_running();
    wait_stopped();
    check_reg(A_STATUS);
    read_counters();

    // a long steady run, then a pause in mid-block
    stream_budget = -1;
    wait_running();
    wait_cycles(3000);
    stream_on = 0;
    wait_stopped();
    read_counters();

    // core reset with the stream offered from the first cycle after it
    stream_on = 1;
    stream_budget = -1;
    core_reset_pulse(300.0);
    wait_cycles(20);
    check_reg(A_FILL_LEVEL);
    write_reg(A_BLOCK_LENGTH, 256, K_ACC);
    set_time_base(48'h0000_0500_0000);
    write_reg(A_SWAP, 0, K_SWAP);
    wait_cycles(1200);
    write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    wait_cycles(2000);
    read_counters();
    stop_run();
  endtask

  // register classes and errors
  task automatic test_ring();
    coefficients_t c;
    logic [31:0] value;
    int unmapped [11];
    unmapped = '{'h00B, 'h00F, 'h015, 'h01F, 'h028, 'h3FF, 'h600, 'h7FF, 'h900, 'hA00, 'hFFFF};
    limit_cycles = 150000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0600_0000);
    check_reg(A_ID);
    check_reg(A_CONTROL);
    check_reg(A_FILL_LEVEL);
    check_reg(A_LMS_CONFIG);
    check_reg(A_SEGMENT_VALID);
    check_reg(A_BLOCK_LENGTH);
    write_reg(A_BLOCK_LENGTH, 100, K_ACC);
    check_reg(A_BLOCK_LENGTH);
    write_reg(A_BLOCK_LENGTH, 5000, K_ACC);
    check_reg(A_BLOCK_LENGTH);
    write_reg(A_BLOCK_LENGTH, 300, K_ACC);
    check_reg(A_BLOCK_LENGTH);
    write_reg(A_BLOCK_LENGTH, 256, K_ACC);
    write_reg(A_FILL_LEVEL, 600);
    check_reg(A_FILL_LEVEL);
    write_reg(A_FILL_LEVEL, 32'hFFFF_FC33);
    check_reg(A_FILL_LEVEL);
    write_reg(A_FILL_LEVEL, 64);
    write_reg(A_LMS_CONFIG, 32'hFC00_0000);
    check_reg(A_LMS_CONFIG);
    write_reg(A_LMS_CONFIG, 32'h0155_00F7);
    check_reg(A_LMS_CONFIG);
    write_reg(A_LMS_CONFIG, 32'h03FF_00A9);
    check_reg(A_LMS_CONFIG);
    set_lms(4, 8, 64);
    write_reg(A_CONTROL, 32'hFFFF_FFFC, K_ACC);
    check_reg(A_CONTROL);
    write_reg(A_TIMEBASE_LO, 32'hDEAD_BEEF);
    check_reg(A_TIMEBASE_LO);
    check_reg(A_SWAP);
    check_reg(A_SEGMENT_COMMIT);
    check_reg(A_STATUS_CLEAR);

    // read-only registers and unmapped addresses
    refused(1, A_ID, 32'h1234);
    refused(1, A_STATUS, 32'h3F);
    refused(1, A_SNAP_LO, 1);
    refused(1, A_SNAP_HI, 1);
    refused(1, A_SEGMENT_VALID, 32'hFFFF);
    refused(1, A_ACTIVE_SEGMENT, 1);
    refused(1, A_EVAL_CYCLES, 1);
    for (int k = 0; k < 11; k++) begin
      refused(0, unmapped[k]);
      refused(1, unmapped[k], 32'h5A5A_5A5A);
    end
    check_reg(A_ID);

    // other nodes
    pass_packet(0, 16'h0001, 32'h1111_2222);
    pass_packet(4, 16'h0800, 32'h3333_4444);
    pass_packet(6, 16'h0002, 32'hFFFF_0000);
    pass_packet(31, 16'hFFFF, 32'h0000_FFFF);
    pass_packet(21, 16'h0005, 32'hA5A5_5A5A);
    pass_response(NODE_ID, 16'h0003, 32'h0000_0040);
    pass_response(NODE_ID, 16'h0806, 32'hDEAD_0001);
    pass_response(NODE_ID, 16'h0009, 32'h0000_0000);
    pass_response(3, 16'h0001, 32'h1234_0000);
    check_reg(A_FILL_LEVEL);
    check_reg(A_STATUS);

    // tables through the window, and the refusals around a swap
    load_shadow(3, 0, 63);
    for (int e = 0; e < 64; e += 9) check_reg(A_TABLE + e);
    wait_boundary(40);
    write_reg(A_SWAP, 0, K_SWAP);
    refused(1, A_SWAP, 0);
    refused(0, A_TABLE + 3);
    refused(1, A_TABLE + 4, 32'h1234_5678);
    wait_swapped();
    during_copy(1, A_SWAP);
    during_copy(1, A_TABLE + 5, 32'h1234_5678);
    wait_cycles(400);
    check_reg(A_STATUS);
    for (int e = 0; e < 64; e += 7) check_reg(A_TABLE + e);
    write_reg(A_TABLE + 5, 32'h0102_0304, K_LMS);
    check_reg(A_TABLE + 5);
    write_reg(A_TABLE + 5, table_entry(3, 5), K_LMS);

    // segments through the window
    c = segment_set(64'h5000_0000_0000, 64'sh10_0000_0000, 64'h0123_4567_89AB, 64'sh0123_4567, UNITY_GAIN, -64'sh1234_5678);
    write_segment(7, load_value + 256 * 2, c, 0);
    check_reg(A_SEGMENT_VALID);
    for (int a = 0; a < 26; a++) check_reg(A_SEGMENT + 32 * 7 + a);
    write_reg(A_SEGMENT_COMMIT, 32'hFFFF_FFF7, K_ACC);
    check_reg(A_SEGMENT_VALID);
    write_reg(A_SEGMENT + 32 * 7 + 24, 32'hCAFE_F00D, K_ACC);
    check_reg(A_SEGMENT_VALID);
    write_reg(A_SEGMENT + 32 * 7 + 25, 32'h0000_0000, K_ACC);
    check_reg(A_SEGMENT_VALID);
    write_reg(A_SEGMENT + 32 * 7 + 24, 32'h0000_0100, K_ACC);
    write_reg(A_SEGMENT + 32 * 7 + 25, 32'h0000_0000, K_ACC);
    write_reg(A_SEGMENT_COMMIT, 7, K_ACC);
    check_reg(A_SEGMENT + 32 * 7 + 24);
    for (int a = 0; a < 26; a += 5) check_reg(A_SEGMENT + 32 * 7 + a);
    check_reg(A_SEGMENT_VALID);

    // a short run so that counters and status move
    stream_on = 1;
    fb_on = 1;
    write_reg(A_CONTROL, 3, K_ACC | K_LMS);
    wait_running();
    for (int k = 0; k < 4; k++) begin
      read_status();
      read_counters();
      check_reg(A_SNAP_LO);
      check_reg(A_SNAP_HI);
    end
    write_reg(A_COUNTERS + C_FB_IGNORED, 0);
    write_reg(A_COUNTERS + C_MUTED, 32'hFFFF_FFFF);
    read_counters();
    refused(0, A_TABLE + 1 + 256 * TAPS);
    stop_run();
    for (int n = 0; n < 8; n++) write_reg(A_COUNTERS + n, n);
    read_counters();
  endtask

  // resets alone and together
  task automatic test_resets();
    coefficients_t c;
    logic [31:0] value;
    logic [31:0] swaps;
    bit error;
    longint t_send;
    longint t_resp;
    bit lost;
    limit_cycles = 200000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0700_0000);
    load_shadow(0, 0, 63);
    swap_tables();
    c = segment_set(64'h5555_0000_0000, 0, 64'h0300_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(0, load_value, c);

    // ring reset alone, swept over a SWAP transfer
    for (int offset = 0; offset < 18; offset++) begin
      logic [31:0] earlier;
      bit swap_error;
      bit swap_lost;
      read_reg(A_COUNTERS + C_TABLE_SWAPS, earlier);
      fork
        raw_packet(1, A_SWAP, 0, 60, swap_error, value, t_resp, swap_lost);
        begin
          repeat (offset) @(negedge ring_clk);
          ring_rst_wanted = 1;
          #300;
          @(negedge ring_clk);
          ring_rst_wanted = 0;
        end
      join
      while (ring_rst_n !== 1'b1) @(negedge ring_clk);
      @(negedge ring_clk);
      @(negedge ring_clk);
      raw_packet(0, A_ID, 0, 60, error, value, t_resp, lost);
      if (lost || error || value !== ID_VALUE)
        bench_error($sformatf("ID read after a ring reset: lost %0b error %0b value %08h", lost, error, value));
      wait_cycles(900);
      raw_packet(0, A_COUNTERS + C_TABLE_SWAPS, 0, 60, error, swaps, t_resp, lost);
      raw_packet(0, A_STATUS, 0, 60, error, value, t_resp, lost);
      if (swap_lost ? (swaps - earlier > 1) : (swaps - earlier !== (swap_error ? 0 : 1)))
        bench_error($sformatf("ring reset %0d cycles into a SWAP: swaps %0d to %0d, lost %0b error %0b",
                              offset, earlier, swaps, swap_lost, swap_error));
      if (value[5] !== swaps[0]) bench_error($sformatf("bank %0b after %0d swaps", value[5], swaps));
      if (value[3] || value[4]) bench_error($sformatf("status %02h after a swap should be idle", value));
      model.bank = swaps[0];
      model.counter[C_TABLE_SWAPS] = int'(swaps);
    end

    // core reset alone, swept over a register write
    for (int offset = 0; offset < 18; offset++) begin
      bit write_error;
      bit write_lost;
      longint write_answer;
      longint released;
      fork
        raw_packet(1, A_FILL_LEVEL, 100 + offset, 60, write_error, value, write_answer, write_lost);
        begin
          repeat (offset) @(negedge ring_clk);
          core_reset_pulse(300.0);
          released = cyc;
        end
      join
      if (write_lost) bench_error($sformatf("write lost in a core reset %0d ring cycles in", offset));
      @(negedge ring_clk);
      raw_packet(0, A_FILL_LEVEL, 0, 60, error, value, t_resp, lost);
      while (error && !lost) raw_packet(0, A_FILL_LEVEL, 0, 60, error, value, t_resp, lost);
      if (lost) bench_error("no response after a core reset");
      if (value !== 64)
        bench_error($sformatf("FILL_LEVEL %0d after a core reset %0d ring cycles into its write", value, offset));
      if (!write_error && !write_lost && write_answer > released)
        bench_error($sformatf("write answered at cycle %0d, after the core reset that ended at %0d", write_answer, released));
      wait_cycles(40);
      raw_packet(0, A_COUNTERS + C_TABLE_SWAPS, 0, 60, error, value, t_resp, lost);
      if (error || value !== 0) bench_error($sformatf("TABLE_SWAPS %0d after a core reset", value));
    end

    // a read while the core is held in reset is refused at once
    fork
      core_reset_pulse(1500.0);
      begin
        #600;
        raw_packet(0, A_ID, 0, 60, error, value, t_resp, lost);
        if (lost || !error) bench_error($sformatf("read during a core reset: lost %0b error %0b", lost, error));
      end
    join

    // writes around the release of a core reset: refused while the core is in reset, at once, and without effect
    for (int step = 0; step < 26; step++) begin
      longint write_time;
      realtime ahead;
      bit write_error;
      fork
        core_reset_pulse(600.0 + 12.7 * step);
        begin
          #(480.0);
          raw_packet(1, A_FILL_LEVEL, 200 + step, 60, error, value, t_resp, lost);
        end
      join
      write_time = tx_data_cyc;
      write_error = error;
      ahead = rst_rise_time - tx_data_edge;
      if (lost) bench_error($sformatf("write %0.1f ns before the end of a core reset was lost", ahead));
      else if (ahead > 0 && !error) bench_error($sformatf("write %0.1f ns before the end of a core reset was accepted", ahead));
      else if (ahead < -6.0 * ring_half_ns && error) bench_error($sformatf("write %0.1f ns after a core reset was refused", -ahead));
      else if (ahead > 0 && response_header_cyc - write_time > 3)
        bench_error($sformatf("refusal in a core reset left the node %0d ring edges after the data word", response_header_cyc - write_time - 1));
      raw_packet(0, A_FILL_LEVEL, 0, 60, error, value, t_resp, lost);
      while (error && !lost) raw_packet(0, A_FILL_LEVEL, 0, 60, error, value, t_resp, lost);
      if (!lost && value !== (write_error ? 64 : 200 + step))
        bench_error($sformatf("FILL_LEVEL %0d after a write %0.1f ns from the end of a core reset", value, ahead));
    end

    // Test mode takes the core reset straight from the pin, so the core stays in reset with it.
    rst_wanted = 1;
    #400;
    scan_mode = 1;
    wait_cycles(4);
    raw_packet(0, A_ID, 0, 60, error, value, t_resp, lost);
    if (lost || !error) bench_error($sformatf("read in test mode with rst_n low: lost %0b error %0b", lost, error));
    scan_mode = 0;
    wait_cycles(4);
    rst_wanted = 0;
    wait_cycles(4);

    // a packet that meets the first ring edge after a ring reset is lost
    fork
      raw_packet_at_release(A_ID, lost);
      begin
        @(negedge ring_clk);
        ring_rst_wanted = 1;
        #300;
        @(negedge ring_clk);
        ring_rst_wanted = 0;
      end
    join
    if (!lost) bench_error("a packet sent on the first ring edge after a ring reset was answered");
    raw_packet(0, A_ID, 0, 60, error, value, t_resp, lost);
    if (lost || error || value !== ID_VALUE) bench_error("ID read after a packet lost to a ring reset");

    // both together, then accesses at once
    fork
      core_reset_pulse(300.0);
      begin
        @(negedge ring_clk);
        ring_rst_wanted = 1;
        #300;
        @(negedge ring_clk);
        ring_rst_wanted = 0;
      end
    join
    while (ring_rst_n !== 1'b1) @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    raw_packet(0, A_BLOCK_LENGTH, 0, 60, error, value, t_resp, lost);
    if (lost || (!error && value !== 4096)) bench_error($sformatf("BLOCK_LENGTH after both resets: %0d", value));

    // mid-traffic: a running stream through a ring reset, then a core reset
    wait_cycles(20);
    write_reg(A_BLOCK_LENGTH, 256, K_ACC);
    set_time_base(48'h0000_0800_0000);
    write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
    stream_on = 1;
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    wait_cycles(500);
    @(negedge ring_clk);
    ring_rst_wanted = 1;
    #300;
    @(negedge ring_clk);
    ring_rst_wanted = 0;
    while (ring_rst_n !== 1'b1) @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    check_reg(A_CONTROL);
    wait_cycles(500);
    core_reset_pulse(300.0);
    check_reg(A_CONTROL);
    write_reg(A_BLOCK_LENGTH, 256, K_ACC);
    set_time_base(48'h0000_0900_0000);
    write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    wait_cycles(1500);
    read_counters();
    stop_run();
  endtask

  // LMS pairing and loop delays
  task automatic quiet_counters();
    fb_hold = 1;
    wait_cycles(60);
    read_counters();
    fb_hold = 0;
  endtask

  // A ring write reaches the table port this many core cycles after its header.
  localparam int TABLE_REACH = 18;
  localparam int MEETINGS = 16;

  task automatic test_lms();
    coefficients_t c;
    int met [$];
    logic [31:0] first_value [4];
    logic [31:0] value;
    int entries [4] = '{145, 150, 155, 160};
    limit_cycles = 250000;
    stream_kind = 1;
    stream_amplitude = 20000;
    bring_up(1003, 48'h0000_0A00_0000);
    load_shadow(0, 0, 255);
    swap_tables();
    set_lms(1, 8, 100);
    fb_gain = 13000;
    fb_compress = 1;
    fb_on = 1;
    c = segment_set(64'h6000_0000_0000, 0, 64'h0000_1000_0000, 0, UNITY_GAIN, 0);
    write_segment(0, load_value, c);
    stream_on = 1;
    write_reg(A_CONTROL, 3, K_ACC | K_LMS);
    wait_running();

    // aligned feedback, a swap every third block
    for (int k = 0; k < 5; k++) begin
      wait_boundary(200);
      wait_cycles(2048);
      write_reg(A_SWAP, 0, K_SWAP);
      wait_boundary(400);
      for (int e = 0; e < 4; e++) begin
        read_reg(A_TABLE + entries[e], value, K_LMS);
        if (k == 0) first_value[e] = value;
        if (k == 4) begin
          int start_error;
          int end_error;
          start_error = 19300 - int'($signed(first_value[e][15:0]));
          end_error = 19300 - int'($signed(value[15:0]));
          if (start_error < 0) start_error = -start_error;
          if (end_error < 0) end_error = -end_error;
          $display("entry %0d: %0d -> %0d", entries[e], $signed(first_value[e][15:0]), $signed(value[15:0]));
          if (end_error > start_error + 64) bench_error($sformatf("table entry %0d moves away from the loop's inverse", entries[e]));
        end
      end
      quiet_counters();
    end

    // feedback with gaps
    fb_gap_pct = 30;
    for (int k = 0; k < 2; k++) begin
      wait_boundary(200);
      wait_cycles(2048);
      write_reg(A_SWAP, 0, K_SWAP);
      wait_boundary(400);
      quiet_counters();
    end

    // no feedback at all; swaps still happen
    fb_on = 0;
    for (int k = 0; k < 2; k++) begin
      wait_boundary(200);
      wait_cycles(2048);
      write_reg(A_SWAP, 0, K_SWAP);
      wait_boundary(400);
      quiet_counters();
    end

    // core reset in mid-stream, away from any update
    fb_on = 1;
    wait_boundary(0);
    wait_safe(K_SWAP, 10);
    core_reset_pulse(300.0);
    write_reg(A_BLOCK_LENGTH, 1003, K_ACC);
    set_time_base(48'h0000_0B00_0000);
    set_lms(1, 8, 100);
    write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
    write_reg(A_CONTROL, 3, K_ACC | K_LMS);
    wait_running();
    for (int k = 0; k < 2; k++) begin
      wait_boundary(200);
      wait_cycles(2048);
      write_reg(A_SWAP, 0, K_SWAP);
      wait_boundary(400);
      quiet_counters();
    end
    for (int e = 0; e < 4; e++) check_reg(A_TABLE + entries[e]);

    // shortest and longest loop delays; captures stop while the delay changes
    fb_gap_pct = 0;
    for (int d = 0; d < 2; d++) begin
      write_reg(A_CONTROL, 1, K_LMS);
      fb_hold = 1;
      wait_cycles(1300);
      set_lms(0, d == 0 ? 8 : 9, d == 0 ? 1 : 1023);
      fb_on = 1;
      fb_hold = 0;
      write_reg(A_CONTROL, 3, K_LMS);
      for (int k = 0; k < 3; k++) begin
        wait_boundary(200);
        wait_cycles(3000);
        write_reg(A_SWAP, 0, K_SWAP);
        wait_boundary(400);
        quiet_counters();
      end
    end
    for (int e = 0; e < 4; e++) check_reg(A_TABLE + entries[e]);

    // ring writes that meet an update of the same entry
    // The write steps over eight offsets around the pairing edge, so that both orders occur.
    for (int k = 0; k < MEETINGS; k++) begin
      longint due;
      int entry;
      while (!model.fresh_reference(cyc + 300, due, entry)) @(negedge clk);
      while (cyc < due - TABLE_REACH + (k * 5) % 8 * 2 - 10) @(negedge clk);
      write_reg(A_TABLE + entry, {16'(400 - 50 * k), 16'(14000 + 150 * k)});
      check_reg(A_TABLE + entry);
      met.push_back(entry);

      // A later reference to a met entry must be skipped, so the read-back waits for one.
      if (k % 4 == 3) begin
        longint again;
        again = -1;
        for (int guard = 0; guard < 3000 && again < 0; guard++) begin
          foreach (met[j])
            if (again < 0) again = model.next_due(met[j], cyc + 20);
          @(negedge clk);
        end
        if (again < 0) bench_error("no reference came back to a met entry");
        while (cyc < again + 20) @(negedge clk);
        foreach (met[j]) check_reg(A_TABLE + met[j]);
        met.delete();
        quiet_counters();
        wait_boundary(200);
        write_reg(A_SWAP, 0, K_SWAP);
        wait_boundary(400);
      end
    end
    wait_boundary(200);
    wait_boundary(200);
    quiet_counters();
    if (model.meetings_written + model.meetings_on_top != MEETINGS)
      bench_error($sformatf("%0d of %0d table writes met an update", model.meetings_written + model.meetings_on_top, MEETINGS));
    stop_run();
  endtask

  // segment validity and the wrap
  task automatic test_segments();
    coefficients_t c;
    longint wrap_start;
    longint t0;
    logic [31:0] active;
    logic [31:0] muted;
    logic [31:0] value;
    limit_cycles = 200000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0C00_0000);
    load_shadow(1, 0, 63);
    swap_tables();

    // no segment: muted and counted
    stream_on = 1;
    write_reg(A_CONTROL, 1, K_ACC);
    wait_cycles(2000);
    read_status();
    check_reg(A_COUNTERS + C_MUTED);
    if (dac_valid) bench_error("output valid with no segment loaded");

    // a tag inside a block applies from the next boundary
    c = segment_set(64'h5000_0000_0000, 64'sh20_0000_0000, 64'h0200_0000_0000, -64'sh0010_0000_0000, UNITY_GAIN, 0);
    write_segment(0, port_time_of(grid_start) + 256 * 3 + 100, c);
    wait_running();
    read_status();

    // the slot in force rewritten between evaluations, committed later
    wait_boundary(130);
    c = segment_set(64'h4800_0000_0000, 0, 64'h0280_0000_0000, 0, UNITY_GAIN - (64'd4000 <<< 30), 0);
    for (int w = 1; w <= 12; w++) begin
      write_reg(A_SEGMENT + 2 * w, 32'(c[w - 1]), K_ACC);
      write_reg(A_SEGMENT + 2 * w + 1, 32'(c[w - 1] >>> 32), K_ACC);
    end
    check_reg(A_SEGMENT_VALID);
    wait_stopped();
    read_status();
    write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
    wait_running();

    // a rewrite that arrives while the evaluator fetches
    for (int k = 0; k < 6; k++) begin
      wait_boundary(0);
      write_reg(A_SEGMENT + 2 * 1, 32'(c[0] + k * 64'h10_0000_0000), K_EVAL);
      write_reg(A_SEGMENT + 2 * 1 + 1, 32'((c[0] + k * 64'h10_0000_0000) >>> 32), K_EVAL);
      write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
      check_reg(A_EVAL_CYCLES);
    end
    c = segment_set(64'h3000_0000_0000, 0, 64'h0280_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(1, port_time_of(grid_start) + 256 * 4, c);
    wait_boundary(100);
    wait_boundary(100);
    wait_boundary(100);
    wait_boundary(100);
    read_status();
    read_counters();

    // reads of the slot in force
    c = segment_set(64'h3400_0000_0000, 64'sh08_0000_0000, 64'h0240_0000_0000, -64'sh0008_0000_0000,
                    UNITY_GAIN - (64'd1000 <<< 30), 64'sh10_0000_0000);
    write_segment(9, port_time_of(grid_start) + 256 * 2, c);
    wait_boundary(100);
    wait_boundary(100);
    read_reg(A_ACTIVE_SEGMENT, active);
    if (active != 32'h19) bench_error($sformatf("ACTIVE_SEGMENT %02h after slot 9 came into force", active));
    read_reg(A_COUNTERS + C_MUTED, muted);
    valid_window_count = 0;
    window_open = 1;
    t0 = cyc;
    for (int a = 0; a < 26; a++) check_reg(A_SEGMENT + 32 * 9 + a);
    read_reg(A_SEGMENT_VALID, value);
    if (!value[9]) bench_error($sformatf("SEGMENT_VALID %04h after reads of slot 9", value[15:0]));
    for (int k = 0; k < 4; k++) begin
      wait_boundary(100);
      read_reg(A_ACTIVE_SEGMENT, value);
      if (value != active) bench_error($sformatf("ACTIVE_SEGMENT %02h after reads of slot 9, was %02h", value, active));
    end
    read_reg(A_COUNTERS + C_MUTED, value);
    if (value != muted) bench_error($sformatf("MUTED_BLOCKS %0d after reads of slot 9, was %0d", value, muted));
    window_open = 0;
    if (valid_window_count != cyc - t0)
      bench_error($sformatf("%0d of %0d slots muted after reads of slot 9", cyc - t0 - valid_window_count, cyc - t0));

    // a load in mid-run stops it until the next block
    set_time_base(port_time_of(cyc) + 1000);
    wait_stopped();
    check_reg(A_STATUS);
    wait_running();
    wait_cycles(600);
    check_reg(A_STATUS);
    stop_run();

    // time base near the wrap, segments on both sides of it
    wrap_start = 48'hFFFF_FFFF_F000;
    c = segment_set(64'h4000_0000_0000, 64'sh10_0000_0000, 64'h0100_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(2, wrap_start - 48'd5000, c);
    c = segment_set(64'h4400_0000_0000, -64'sh10_0000_0000, -64'h0100_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(3, 48'd100, c);
    c = segment_set(64'h3800_0000_0000, 0, 64'h0180_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(4, 48'hFFFF_FFFF_FA00, c);
    write_reg(A_SEGMENT_COMMIT, 0, K_ACC);
    write_reg(A_SEGMENT_COMMIT, 1, K_ACC);
    set_time_base(wrap_start);
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    while (ahead_of(48'h0, port_time_of(cyc) - LATENCY) > 30) @(negedge clk);
    check_reg(A_SNAP_LO);
    check_reg(A_SNAP_HI);
    for (int k = 0; k < 10; k++) begin
      wait_boundary(150);
      check_reg(A_ACTIVE_SEGMENT);
      check_reg(A_SNAP_LO);
      check_reg(A_SNAP_HI);
    end
    read_status();
    read_counters();
    stop_run();
    sweep_snapshots(24);
  endtask

  // Every block of a pass takes its parameters from another slot, and each pass starts with a load, so the
  // reads meet boundaries, muted first blocks and loads. A read posted 2 to 8 cycles after a boundary at the
  // accumulator executes about when that boundary reaches the port.
  task automatic sweep_snapshots(int passes);
    coefficients_t c;
    longint start;
    int offset;
    start = 48'h5A5A_0000_0000;
    write_reg(A_BLOCK_LENGTH, 256, K_ACC);
    for (int s = 0; s < 6; s++) begin
      c = segment_set(64'h3000_0000_0000 + 64'h0200_0000_0000 * s, 64'sh10_0000_0000, 64'h0100_0000_0000 * (s + 1), 0,
                      UNITY_GAIN - (64'd600 <<< 30) * s, 0);
      write_segment(10 + s, start + 256 * (s + 1), c);
    end
    write_reg(A_CONTROL, 1, K_ACC);
    offset = 0;
    for (int p = 0; p < passes; p++) begin
      set_time_base(start);
      check_reg(A_SNAP_LO);
      check_reg(A_SNAP_HI);
      check_reg(A_ACTIVE_SEGMENT);
      for (int b = 0; b < 7; b++) begin
        wait_boundary(offset);
        check_reg(A_ACTIVE_SEGMENT);
        check_reg(A_SNAP_LO);
        check_reg(A_SNAP_HI);
        offset = 2 + (offset + 2) % 7;
      end
    end
    read_counters();
    stop_run();
  endtask

  // host table writes around swaps
  task automatic test_tables();
    coefficients_t c;
    limit_cycles = 150000;
    stream_amplitude = 3000;
    bring_up(256, 48'h0000_0D00_0000);
    load_shadow(0, 0, 63);
    swap_tables();
    c = segment_set(64'h5000_0000_0000, 0, 64'h0100_0000_0000, 0, UNITY_GAIN, 0);
    write_segment(0, load_value, c);
    stream_on = 1;
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();

    // two swaps in a row with the updater off
    load_shadow(1, 0, 63);
    swap_tables();
    swap_tables();
    for (int e = 0; e < 64; e += 5) check_reg(A_TABLE + e);

    // writes during the copy are refused and change nothing
    load_shadow(2, 0, 31);
    wait_boundary(40);
    write_reg(A_SWAP, 0, K_SWAP);
    wait_swapped();
    for (int e = 0; e < 2; e++) during_copy(1, A_TABLE + e, 32'h7FFF_7FFF);
    wait_cycles(400);
    for (int e = 0; e < 8; e++) check_reg(A_TABLE + e);

    // acknowledged writes survive a swap and play
    for (int e = 0; e < 64; e += 3) write_reg(A_TABLE + e, table_entry(3, e), K_LMS);
    swap_tables();
    for (int e = 0; e < 64; e += 3) check_reg(A_TABLE + e);
    wait_cycles(1000);
    read_counters();
    read_status();
    stop_run();
  endtask

  function automatic coefficients_t flat_set(longint ratio, longint frequency, longint gain, longint gain_slope);
    coefficients_t c;
    for (int k = 0; k < 12; k++) c[k] = 0;
    c[0] = ratio;
    c[4] = frequency;
    c[8] = gain;
    c[9] = gain_slope;
    return c;
  endfunction

  // tag words only, for slots that the search reads but never takes
  task automatic future_slot(int slot, longint tag_time);
    write_reg(A_SEGMENT + 32 * slot, 32'(tag_time), K_ACC);
    write_reg(A_SEGMENT + 32 * slot + 1, 32'(tag_time >>> 32), K_ACC);
    write_reg(A_SEGMENT_COMMIT, slot, K_ACC);
  endtask

  // cubics far from their tags, and gain ramps that cross a step of g inside long blocks
  task automatic test_ramps();
    coefficients_t c;
    longint start;
    longint step_gain;
    limit_cycles = 120000;
    stream_kind = 1;
    stream_amplitude = 20000;
    bring_up(256, 48'h0000_0E00_0000);
    load_shadow(1, 0, 180);
    swap_tables();
    write_reg(A_BLOCK_LENGTH, 4096, K_ACC);
    start = 48'h7A5C_3F00_0000;

    // x clamped to 2^24 - 1, then x near 2^23 from a commit made while an evaluation runs
    c[0] = 64'h3000_0000_0000;
    c[1] = 64'sh0400_0000_0000;
    c[2] = -64'sh0200_0000_0000;
    c[3] = 64'sh0100_0000_0000;
    c[4] = 64'h0123_4567_89AB;
    c[5] = 64'sh0010_0000_0000;
    c[6] = -64'sh0008_0000_0000;
    c[7] = 64'sh0004_0000_0000;
    c[8] = UNITY_GAIN;
    c[9] = 64'sh40_0000_0000;
    c[10] = -64'sh20_0000_0000;
    c[11] = 64'sh10_0000_0000;
    write_segment(5, start - 64'sh2_0000_0000, c);
    c[0] = 64'h2C00_0000_0000;
    c[5] = -64'sh0030_0000_0000;
    c[7] = -64'sh0006_0000_0000;
    write_segment(6, start - 64'sh8000_0000 + 4096, c, 0);
    for (int s = 7; s < 16; s++) future_slot(s, start + 64'sh100_0000_0000);

    // one step of g inside each block: slopes from a few bits of the fraction up to the largest
    step_gain = 64'd39798 <<< 30;
    write_segment(0, start + 4096 * 5, flat_set(64'h4000_0000_0000, 64'h0123_4567_89AB, step_gain - 1, 64'sh20_0000));
    write_segment(1, start + 4096 * 6, flat_set(64'h4000_0000_0000, -64'h0100_0000_0000, step_gain - 5, 64'shAB_CDEF));
    write_segment(2, start + 4096 * 7, flat_set(64'h4000_0000_0000, 64'h0123_4567_89AB, step_gain - (64'd1 <<< 26), 64'sh7FFF_FFFF_FFFF));
    write_segment(3, start + 4096 * 8, flat_set(64'h4000_0000_0000, 64'h0200_0000_0000, step_gain + (64'd1 <<< 26), -64'sh7FFF_FFFF_FFFF));
    write_segment(4, start + 4096 * 9, flat_set(64'h4000_0000_0000, 64'h0123_4567_89AB, step_gain + 5, -64'shAB_CDEF));
    set_time_base(start);
    stream_on = 1;
    write_reg(A_CONTROL, 1, K_ACC);
    wait_running();
    check_reg(A_EVAL_CYCLES);
    wait_boundary(0);
    write_reg(A_SEGMENT_COMMIT, 6, K_EVAL);
    check_reg(A_SEGMENT_VALID);
    for (int k = 0; k < 8; k++) begin
      wait_boundary(200);
      check_reg(A_ACTIVE_SEGMENT);
      check_reg(A_EVAL_CYCLES);
      check_reg(A_SNAP_LO);
      check_reg(A_SNAP_HI);
    end
    read_status();
    read_counters();
    stop_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    @(negedge clk);
    model.period_ns = period_ns;
    case (test)
      "workload": test_workload();
      "swaps": test_swaps();
      "ratio": test_ratio();
      "underrun": test_underrun();
      "ring": test_ring();
      "resets": test_resets();
      "lms": test_lms();
      "segments": test_segments();
      "tables": test_tables();
      "ramps": test_ramps();
      default: bench_error($sformatf("no test named %s", test));
    endcase
    if (!finished) finish_run();
  end

endmodule
