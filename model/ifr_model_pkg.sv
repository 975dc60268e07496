package ifr_model_pkg;

  // CONSTANTS
  localparam int LATENCY = 25;                 // playout read to port
  localparam int INDEX_EDGE = 19;              // table index stage
  localparam int HISTORY = 8192;               // cycles of port history

  // The model runs this many cycles behind the bench. A ring write takes effect somewhere in its round trip,
  // and a run after a time-base load shows its exact start only at the port, so both are known by then.
  localparam int LAG = 400;
  localparam int BUFFER_SAMPLES = 512;
  localparam int WRITE_DELAY = 128;            // a stream word is surely in the buffer after this
  localparam int COPY_CYCLES = 260;
  localparam int SWAP_NOTICE = 64;

  // An update paired this many cycles before a ring write's header is sent may still be in the
  // engine when the write reaches the core, so the model then accepts either order.
  localparam int MEETING_LEAD = 16;
  localparam longint unsigned MASK48 = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint unsigned HALF48 = 64'h0000_8000_0000_0000;

  // REGISTER MAP
  localparam int A_ID = 'h000;
  localparam int A_CONTROL = 'h001;
  localparam int A_BLOCK_LENGTH = 'h002;
  localparam int A_FILL_LEVEL = 'h003;
  localparam int A_TIMEBASE_LO = 'h004;
  localparam int A_TIMEBASE_HI = 'h005;
  localparam int A_SNAP_LO = 'h006;
  localparam int A_SNAP_HI = 'h007;
  localparam int A_LMS_CONFIG = 'h008;
  localparam int A_SWAP = 'h009;
  localparam int A_SEGMENT_COMMIT = 'h00A;
  localparam int A_STATUS = 'h010;
  localparam int A_STATUS_CLEAR = 'h011;
  localparam int A_SEGMENT_VALID = 'h012;
  localparam int A_ACTIVE_SEGMENT = 'h013;
  localparam int A_EVAL_CYCLES = 'h014;
  localparam int A_COUNTERS = 'h020;
  localparam int A_SEGMENT = 'h400;
  localparam int A_TABLE = 'h800;
  localparam logic [31:0] ID_VALUE = 32'h1F5A_0001;

  // COUNTER NUMBERS
  localparam int C_MUTED = 0;
  localparam int C_SEGMENT_SWAPS = 1;
  localparam int C_TABLE_SWAPS = 2;
  localparam int C_UNDERRUNS = 3;
  localparam int C_REF_DROPPED = 4;
  localparam int C_FB_IGNORED = 5;
  localparam int C_LMS_UPDATES = 6;
  localparam int C_LMS_SKIPPED = 7;

  // ARITHMETIC
  typedef logic signed [127:0] wide_t;

  function automatic longint rnd(longint v, int k);
    if (k == 0) return v;
    return (v + (64'sd1 <<< (k - 1))) >>> k;
  endfunction

  function automatic longint sat(longint v, int n);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low = -(64'sd1 <<< (n - 1));
    if (v > high) return high;
    if (v < low) return low;
    return v;
  endfunction

  function automatic wide_t wide_rnd(wide_t v, int k);
    wide_t one;
    one = 1;
    if (k == 0) return v;
    return (v + (one <<< (k - 1))) >>> k;
  endfunction

  function automatic wide_t sat48(wide_t v);
    wide_t high;
    wide_t low;
    high = 128'sh7FFF_FFFF_FFFF;
    low = -128'sh8000_0000_0000;
    if (v > high) return high;
    if (v < low) return low;
    return v;
  endfunction

  function automatic longint sext(longint v, int n);
    longint shift;
    shift = 64 - n;
    return (v <<< shift) >>> shift;
  endfunction

  function automatic longint sample_i(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint sample_q(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack(longint i, longint q);
    return {q[15:0], i[15:0]};
  endfunction

  // FARROW INTERPOLATOR
  function automatic longint catmull_rom(longint w0, longint w1, longint w2, longint w3, longint mu);
    longint a0;
    longint a1;
    longint a2;
    longint a3;
    longint h;
    a0 = 2 * w1;
    a1 = w2 - w0;
    a2 = 2 * w0 - 5 * w1 + 4 * w2 - w3;
    a3 = -w0 + 3 * w1 - 3 * w2 + w3;
    h = a3;
    h = rnd(h * mu, 18) + a2;
    h = rnd(h * mu, 18) + a1;
    h = rnd(h * mu, 18) + a0;
    return sat(rnd(h, 1), 16);
  endfunction

  // CORDIC ROTATOR
  function automatic longint atan_step(int i);
    case (i)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      13: return 20;
      14: return 10;
      default: return 5;
    endcase
  endfunction

  function automatic void cordic(input longint yi, input longint yq, input longint theta,
                                 output longint xo, output longint yo);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    longint q;
    x = 4 * yi;
    y = 4 * yq;
    q = ((theta + (1 << 17)) >> 18) % 4;
    z = ((theta + (1 << 17)) % (1 << 18)) - (1 << 17);
    case (q)
      1: begin next_x = -y; next_y = x; end
      2: begin next_x = -x; next_y = -y; end
      3: begin next_x = y; next_y = -x; end
      default: begin next_x = x; next_y = y; end
    endcase
    x = sext(next_x, 20);
    y = sext(next_y, 20);
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next_x = x - rnd(y, i);
        next_y = y + rnd(x, i);
        z = z - atan_step(i);
      end else begin
        next_x = x + rnd(y, i);
        next_y = y - rnd(x, i);
        z = z + atan_step(i);
      end
      x = sext(next_x, 20);
      y = sext(next_y, 20);
    end
    xo = x;
    yo = y;
  endfunction

  // GAIN
  function automatic longint apply_gain(longint v, longint g);
    return sat(rnd(v * g, 18), 16);
  endfunction

  // PREDISTORTER
  function automatic int table_index(longint ui, longint uq);
    longint ai;
    longint aq;
    longint most;
    longint least;
    longint m;
    ai = ui < 0 ? -ui : ui;
    aq = uq < 0 ? -uq : uq;
    most = ai > aq ? ai : aq;
    least = ai > aq ? aq : ai;
    m = most + (least >> 2);
    m = m >> 7;
    return m > 255 ? 255 : int'(m);
  endfunction

  // HORNER EVALUATION
  function automatic wide_t coefficient(logic [63:0] word);
    return wide_t'($signed(word[47:0]));
  endfunction

  function automatic void horner(input wide_t c0, input wide_t c1, input wide_t c2, input wide_t c3,
                                 input wide_t x, output wide_t v, output wide_t p);
    v = c3;
    v = sat48(wide_rnd(v * x, 24) + c2);
    v = sat48(wide_rnd(v * x, 24) + c1);
    v = sat48(wide_rnd(v * x, 24) + c0);
    p = sat48(3 * c3);
    p = sat48(wide_rnd(p * x, 24) + sat48(2 * c2));
    p = sat48(wide_rnd(p * x, 24) + c1);
  endfunction

  // RAMPS
  function automatic logic [79:0] ramp_step(logic [79:0] r, logic [47:0] p);
    return r + {{32{p[47]}}, p};
  endfunction

  // The ratio register is kept signed and wide, so that a negative cubic value clamps to the low bound
  // and the high bound itself, 2^79, stays positive.
  function automatic bit ratio_clamp(inout logic signed [81:0] r);
    logic signed [49:0] value;
    value = r[81:32];
    if (value < 50'sh1000_0000_0000) begin
      r = {34'b0, 48'h1000_0000_0000} <<< 32;
      return 1;
    end
    if (value > 50'sh8000_0000_0000) begin
      r = {34'b0, 48'h8000_0000_0000} <<< 32;
      return 1;
    end
    return 0;
  endfunction

  function automatic longint gain_value(logic [79:0] r);
    longint g;
    g = longint'($signed(r[79:32])) >>> 30;
    if (g < 0) return 0;
    if (g > 262143) return 262143;
    return g;
  endfunction

  // PARAMETER SET OF A BLOCK
  typedef struct packed {
    logic valid;
    logic [3:0] slot;
    logic [47:0] ratio_v;
    logic [47:0] ratio_p;
    logic [47:0] freq_v;
    logic [47:0] freq_p;
    logic [47:0] gain_v;
    logic [47:0] gain_p;
  } params_t;

  // RING EVENTS
  typedef struct {
    bit write;
    int addr;
    logic [31:0] data;
    bit error;
    logic [31:0] rdata;
    longint t_send;
    longint t_resp;
    int slack;
    bit matched;
    bit error_allowed;
    bit ok_allowed;
    int counter_snap;
    bit snap_taken;
    longint not_before;
  } ring_event_t;

  typedef struct {
    logic [31:0] u_i;
    logic [31:0] u_q;
    logic [31:0] t_i;
    logic [31:0] t_q;
    int index0;
    int index1;
    longint due;
  } reference_t;

  // A read of TIMEBASE_SNAP_LO, TIMEBASE_SNAP_HI or ACTIVE_SEGMENT, judged against the slots that leave the
  // output register at the edges where the read may execute.
  typedef struct {
    int addr;
    logic [31:0] rdata;
    longint t_send;
    longint t_resp;
    longint ring_edge;                         // core edges up to the ring edge that took the data word
    longint first_edge;                        // earliest and latest core edge of the read
    longint last_edge;
    real lead_ns;                              // ring edge to the next core edge
  } timed_read_t;

  localparam int EPOCHS = 64;

  class ifr_model;

    int taps;
    bit debug;
    int errors;
    int max_errors = 100000;

    // PORT HISTORY
    bit h_rst [HISTORY];
    bit h_acc [HISTORY];
    logic [63:0] h_word [HISTORY];
    bit h_fb_valid [HISTORY];
    logic [31:0] h_fb [HISTORY];
    bit h_dac_valid [HISTORY];
    logic [31:0] h_dac [HISTORY];
    longint recorded;

    // SLOTS IN FLIGHT
    bit s_live [HISTORY];
    bit s_valid [HISTORY];
    bit s_marker [HISTORY];
    int s_pos [HISTORY];
    longint s_time [HISTORY];
    bit s_block_valid [HISTORY];
    int s_block_slot [HISTORY];
    longint s_ui [HISTORY];
    longint s_uq [HISTORY];
    longint s_pi [HISTORY];
    longint s_pq [HISTORY];
    logic [31:0] s_out [HISTORY];

    // REGISTERS
    bit run;
    bit lms_enable;
    int block_length;
    int fill_level;
    logic [31:0] timebase_lo;
    logic [15:0] timebase_hi;
    int step_shift;
    int capture_shift;
    int loop_delay;
    bit sticky_underrun;
    bit sticky_ratio_sat;
    logic [47:0] snapshot;
    int counter [8];
    int slop [8];

    // SEGMENT STORE
    logic [63:0] segment [16][16];
    bit segment_known [16][16];
    bit segment_valid [16];
    logic [31:0] staging;

    // TABLES
    longint table_i [4][256];
    longint table_q [4][256];
    bit table_known [4][256];
    bit table_open [4][256];                   // either order of a ring write and an update
    longint table_alt_i [4][256];
    longint table_alt_q [4][256];
    longint updated_at [4][256];
    longint update_from_i [4][256];
    longint update_from_q [4][256];
    longint update_step_i [4][256];
    longint update_step_q [4][256];
    longint meeting_sent [4][256];
    longint table_written_at [1024];
    bit marks [2][256];
    bit bank;
    bit swap_pending;
    longint swap_send;
    longint swap_resp;
    bit suspended;
    longint swap_time;
    longint copy_from;
    reference_t refs [$];

    // TIME BASE AND BLOCKS
    bit slots_on;
    longint first_slot_at;
    longint tacc;
    longint next_boundary;
    bit aligned;
    int uncertainty;
    bit restart_next;
    int block_pos;
    params_t block;
    params_t next_block;
    bit load_now;
    logic [47:0] load_value;
    longint load_until;
    longint stop_until;

    // RAMPS
    logic signed [81:0] ramp_ratio;
    logic [79:0] ramp_freq;
    logic [79:0] ramp_gain;

    // RESAMPLER
    bit running;
    logic [47:0] acc;
    logic [47:0] phase;
    logic [31:0] window [4];
    longint prev_ui;
    longint prev_uq;
    logic [31:0] samples [$];
    longint sample_edge [$];

    // CORE RESET
    int reset_tail;
    longint reset_release;

    // PORT SIDE
    bit port_block_valid;
    int port_block_slot;
    longint port_block_start;
    bit port_block_clean;
    bit port_block_had_valid;
    bit port_block_segment_swap;
    bit port_block_table_swap;
    bit table_swap_pending_port [HISTORY];

    // RING EVENTS
    ring_event_t writes [$];
    ring_event_t checks [$];

    // TIMED READS
    timed_read_t timed [$];

    // Time base from a core reset or a load on, kept for the last EPOCHS of them. Until a run start shows
    // the block grid at the port, the model's start may be late by up to the uncertainty.
    longint epoch_count;
    longint ep_start [EPOCHS];
    longint ep_uncertainty [EPOCHS];
    logic [47:0] ep_base [EPOCHS];
    bit ep_aligned [EPOCHS];
    longint ep_ahead [EPOCHS];                 // true start = start - ahead
    longint ep_aligned_at [EPOCHS];
    longint a_cycle [HISTORY];
    longint a_epoch [HISTORY];
    longint a_block_start [HISTORY];
    longint block_start;
    longint reset_starts [$];
    longint reset_seen;
    longint snapshot_edge;
    real period_ns;
    int snap_lo_checked;
    int snap_hi_checked;
    int active_checked;
    int active_split;
    int timed_before_grid;
    int timed_near_reset;
    int edges_min;
    int edges_max;
    real delay_min;
    real delay_max;
    real lead_min;
    real lead_max;

    // EVALUATION LENGTH
    // A search reads the tag of every valid slot and a fetch at least the twelve coefficients, one word a cycle.
    int eval_floor;
    int eval_last;
    longint eval_started [$];
    int eval_reads [$];

    // FIGURES
    int segment_swaps_exact;
    int table_swaps_exact;
    int meetings_written;
    int meetings_on_top;
    longint valid_slots;
    longint compared;
    int mismatches;

    function new(int taps_in);
      taps = taps_in;
      errors = 0;
      recorded = -1;
      first_slot_at = 64'sh0FFF_FFFF_FFFF_FFFF;
      reset_tail = 0;
      swap_send = 0;
      swap_resp = 0;
      swap_time = 0;
      segment_swaps_exact = 0;
      table_swaps_exact = 0;
      meetings_written = 0;
      meetings_on_top = 0;
      valid_slots = 0;
      compared = 0;
      mismatches = 0;
      epoch_count = 0;
      block_start = 0;
      reset_seen = -2;
      snapshot = 0;
      snapshot_edge = -1;
      period_ns = 7.27;
      snap_lo_checked = 0;
      snap_hi_checked = 0;
      active_checked = 0;
      active_split = 0;
      timed_before_grid = 0;
      timed_near_reset = 0;
      edges_min = 1000;
      edges_max = -1;
      delay_min = 1.0e9;
      delay_max = -1.0;
      lead_min = 1.0e9;
      lead_max = -1.0;
      for (int c = 0; c < HISTORY; c++) begin
        a_cycle[c] = -1;
        h_rst[c] = 1;
        h_acc[c] = 0;
        h_word[c] = 0;
        h_fb_valid[c] = 0;
        h_fb[c] = 0;
        h_dac_valid[c] = 0;
        h_dac[c] = 0;
        s_live[c] = 0;
        s_valid[c] = 0;
        s_marker[c] = 0;
        table_swap_pending_port[c] = 0;
      end
      for (int s = 0; s < 16; s++)
        for (int w = 0; w < 16; w++) begin
          segment[s][w] = 0;
          segment_known[s][w] = 0;
        end
      for (int t = 0; t < 4; t++)
        for (int e = 0; e < 256; e++) begin
          table_i[t][e] = 0;
          table_q[t][e] = 0;
          table_known[t][e] = 0;
          table_open[t][e] = 0;
          updated_at[t][e] = -1000000;
        end
      for (int a = 0; a < 1024; a++) table_written_at[a] = -1;
      staging = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors) $error("model: %s", text);
    endfunction

    // RESET STATE
    function void core_reset();
      run = 0;
      lms_enable = 0;
      block_length = 4096;
      fill_level = 64;
      timebase_lo = 0;
      timebase_hi = 0;
      step_shift = 4;
      capture_shift = 8;
      loop_delay = 64;
      sticky_underrun = 0;
      sticky_ratio_sat = 0;
      for (int c = 0; c < 8; c++) begin
        counter[c] = 0;
        slop[c] = 0;
      end
      for (int s = 0; s < 16; s++) segment_valid[s] = 0;
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < 256; e++) marks[t][e] = 0;
      bank = 0;
      swap_pending = 0;
      suspended = 0;
      copy_from = -1000000;
      refs.delete();
      slots_on = 0;
      aligned = 0;
      running = 0;
      acc = 0;
      phase = 0;
      for (int k = 0; k < 4; k++) window[k] = 0;
      prev_ui = 0;
      prev_uq = 0;
      samples.delete();
      sample_edge.delete();
      block = '0;
      next_block = '0;
      load_now = 0;
      load_until = -1;
      ramp_ratio = {34'b0, 48'h1000_0000_0000} <<< 32;
      ramp_freq = 0;
      ramp_gain = 0;
      port_block_valid = 0;
      port_block_slot = 0;
      port_block_clean = 0;
      port_block_had_valid = 0;
      port_block_segment_swap = 0;
      port_block_table_swap = 0;
      eval_floor = 0;
      eval_last = 0;
      eval_started.delete();
      eval_reads.delete();
    endfunction

    // BENCH INPUT
    function void record(longint cycle, bit rst_low, bit accepted, logic [63:0] word,
                         bit fb_valid, logic [31:0] fb_data, bit dac_valid, logic [31:0] dac_data);
      int h;
      h = int'(cycle % HISTORY);
      h_rst[h] = rst_low;
      h_acc[h] = accepted;
      h_word[h] = word;
      h_fb_valid[h] = fb_valid;
      h_fb[h] = fb_data;
      h_dac_valid[h] = dac_valid;
      h_dac[h] = dac_data;
      recorded = cycle;
    endfunction

    function void ring(bit write, int addr, logic [31:0] data, bit error, logic [31:0] rdata,
                       longint t_send, longint t_resp, int slack,
                       longint ring_edge = -1, longint first_edge = -1, longint last_edge = -1, real lead_ns = 0.0);
      ring_event_t event_entry;
      event_entry.write = write;
      event_entry.addr = addr;
      event_entry.data = data;
      event_entry.error = error;
      event_entry.rdata = rdata;
      event_entry.t_send = t_send;
      event_entry.t_resp = t_resp;
      event_entry.slack = slack;
      event_entry.matched = 0;
      event_entry.error_allowed = 0;
      event_entry.ok_allowed = 0;
      event_entry.counter_snap = 0;
      event_entry.snap_taken = 0;
      event_entry.not_before = -1;

      // A table read is judged only from the response to the last write of its entry on, so that it cannot match the old value.
      if (addr >= A_TABLE && addr < A_TABLE + 256 * taps) begin
        if (write && !error) table_written_at[addr - A_TABLE] = t_resp;
        if (!write) event_entry.not_before = table_written_at[addr - A_TABLE];
      end
      writes.push_back(event_entry);
      if (!write && !error && timed_address(addr)) begin
        timed_read_t t;
        if (ring_edge < 0 || first_edge <= ring_edge || last_edge < first_edge)
          fail($sformatf("bench: read of %03h at cycles %0d..%0d has no read window", addr, t_send, t_resp));
        t.addr = addr;
        t.rdata = rdata;
        t.t_send = t_send;
        t.t_resp = t_resp;
        t.ring_edge = ring_edge;
        t.first_edge = first_edge;
        t.last_edge = last_edge;
        t.lead_ns = lead_ns;
        timed.push_back(t);
      end else if (!write) begin
        checks.push_back(event_entry);
      end
    endfunction

    function bit timed_address(int addr);
      return addr == A_SNAP_LO || addr == A_SNAP_HI || addr == A_ACTIVE_SEGMENT;
    endfunction

    // ADDRESS DECODE
    function bit mapped(int addr);
      if (addr <= A_SEGMENT_COMMIT) return 1;
      if (addr >= A_STATUS && addr <= A_EVAL_CYCLES) return 1;
      if (addr >= A_COUNTERS && addr < A_COUNTERS + 8) return 1;
      if (addr >= A_SEGMENT && addr < A_SEGMENT + 512) return 1;
      if (addr >= A_TABLE && addr < A_TABLE + 256 * taps) return 1;
      return 0;
    endfunction

    function bit read_only(int addr);
      return addr == A_ID || addr == A_SNAP_LO || addr == A_SNAP_HI || (addr >= A_STATUS && addr <= A_EVAL_CYCLES && addr != A_STATUS_CLEAR);
    endfunction

    function bit in_reset_near(longint from, longint to);
      for (longint c = from; c <= to; c++)
        if (c >= 0 && h_rst[int'(c % HISTORY)]) return 1;
      return 0;
    endfunction

    function bit copy_maybe(longint c);
      return c >= copy_from && c <= copy_from + COPY_CYCLES + 2;
    endfunction

    function bit table_busy(longint c);
      return swap_pending || copy_maybe(c);
    endfunction

    // refusal at cycle c; while a copy may still run, both answers are allowed
    function void refusal(int addr, bit write, longint c, output bit may_refuse, output bit may_accept);
      may_refuse = 0;
      may_accept = 1;
      if (!mapped(addr) || (write && read_only(addr))) begin
        may_refuse = 1;
        may_accept = 0;
        return;
      end
      if (!write && (addr == A_SWAP || addr == A_SEGMENT_COMMIT || addr == A_STATUS_CLEAR)) may_refuse = 1;
      if ((addr >= A_TABLE && addr < A_TABLE + 256 * taps) || (write && addr == A_SWAP)) begin
        if (swap_pending || (c >= copy_from + 2 && c < copy_from + 250)) begin
          may_refuse = 1;
          may_accept = 0;
        end else if (copy_maybe(c)) begin
          may_refuse = 1;
        end
      end
    endfunction

    // REGISTER WRITE
    function void apply_write(ring_event_t e);
      logic [31:0] d;
      int slot;
      int word;
      d = e.data;
      if (e.addr >= A_SEGMENT && e.addr < A_SEGMENT + 512) begin
        slot = (e.addr - A_SEGMENT) / 32;
        word = ((e.addr - A_SEGMENT) % 32) / 2;
        if ((e.addr & 1) == 0) staging = d;
        else begin
          segment[slot][word] = {d, staging};
          segment_known[slot][word] = 1;
          segment_valid[slot] = 0;
        end
        return;
      end
      if (e.addr >= A_TABLE && e.addr < A_TABLE + 256 * taps) begin
        int t;
        int entry;
        int n;
        t = (e.addr - A_TABLE) / 256;
        entry = (e.addr - A_TABLE) % 256;
        n = 2 * t + (bank ? 0 : 1);
        table_open[n][entry] = 0;

        // write and update of the same entry
        if (updated_at[n][entry] >= e.t_send - MEETING_LEAD) begin
          table_alt_i[n][entry] = sat(sample_i(d) + update_step_i[n][entry], 16);
          table_alt_q[n][entry] = sat(sample_q(d) + update_step_q[n][entry], 16);
          table_open[n][entry] = pack(table_alt_i[n][entry], table_alt_q[n][entry]) != d;
          meeting_sent[n][entry] = e.t_send;
          if (table_open[n][entry] && (pack(table_i[n][entry], table_q[n][entry]) == d
              || pack(update_from_i[n][entry], update_from_q[n][entry]) == d
              || pack(update_from_i[n][entry], update_from_q[n][entry]) == pack(table_alt_i[n][entry], table_alt_q[n][entry])))
            fail($sformatf("bench: write of %08h to table %0d entry %0d does not change it", d, n, entry));
        end
        table_i[n][entry] = sample_i(d);
        table_q[n][entry] = sample_q(d);
        table_known[n][entry] = 1;
        return;
      end
      if (e.addr >= A_COUNTERS && e.addr < A_COUNTERS + 8) begin
        int n;
        n = e.addr - A_COUNTERS;
        slop[n] = counter[n] - e.counter_snap;
        if (slop[n] < 0) slop[n] = 0;
        counter[n] = 0;
        return;
      end
      case (e.addr)
        A_CONTROL: begin
          run = d[0];
          lms_enable = d[1];
        end
        A_BLOCK_LENGTH: begin
          block_length = int'(d[12:0]);
          if (block_length < 256) block_length = 256;
          if (block_length > 4096) block_length = 4096;
        end
        A_FILL_LEVEL: begin
          fill_level = int'(d[9:0]);
          if (fill_level > 510) fill_level = 510;
        end
        A_TIMEBASE_LO: timebase_lo = d;
        A_TIMEBASE_HI: begin
          timebase_hi = d[15:0];
          load_now = 1;
          load_value = {d[15:0], timebase_lo};
          uncertainty = int'(e.t_resp - e.t_send);
        end
        A_LMS_CONFIG: begin
          step_shift = int'(d[3:0]);
          capture_shift = int'(d[7:4]);
          if (capture_shift < 8) capture_shift = 8;
          if (capture_shift > 12) capture_shift = 12;
          loop_delay = int'(d[25:16]);
          if (loop_delay == 0) loop_delay = 1;
        end
        A_SWAP: begin
          swap_pending = 1;
          suspended = 1;
          swap_send = e.t_send;
          swap_resp = e.t_resp;
          foreach (refs[r]) add(C_REF_DROPPED, 1);
          refs.delete();
        end
        A_SEGMENT_COMMIT: segment_valid[d[3:0]] = 1;
        A_STATUS_CLEAR: begin
          if (d[0]) sticky_underrun = 0;
          if (d[1]) sticky_ratio_sat = 0;
        end
        default: ;
      endcase
    endfunction

    function void add(int n, int amount);
      counter[n] += amount;
      if (counter[n] > 65535) counter[n] = 65535;
    endfunction

    // REGISTER READ
    function void expected_read(int addr, longint c, output logic [31:0] value, output logic [31:0] care);
      value = 0;
      care = 32'hFFFF_FFFF;
      if (addr >= A_SEGMENT && addr < A_SEGMENT + 512) begin
        int slot;
        int word;
        slot = (addr - A_SEGMENT) / 32;
        word = ((addr - A_SEGMENT) % 32) / 2;
        value = (addr & 1) ? segment[slot][word][63:32] : segment[slot][word][31:0];
        if (!segment_known[slot][word]) care = 0;
        return;
      end
      if (addr >= A_TABLE && addr < A_TABLE + 256 * taps) begin
        int t;
        int entry;
        int n;
        t = (addr - A_TABLE) / 256;
        entry = (addr - A_TABLE) % 256;
        n = 2 * t + (bank ? 0 : 1);
        value = pack(table_i[n][entry], table_q[n][entry]);
        if (!table_known[n][entry]) care = 0;
        return;
      end
      case (addr)
        A_ID: value = ID_VALUE;
        A_CONTROL: value = {30'b0, lms_enable, run};
        A_BLOCK_LENGTH: value = block_length;
        A_FILL_LEVEL: value = fill_level;
        A_TIMEBASE_LO: value = timebase_lo;
        A_TIMEBASE_HI: value = {16'b0, timebase_hi};
        A_LMS_CONFIG: value = {6'b0, loop_delay[9:0], 8'b0, capture_shift[3:0], step_shift[3:0]};
        A_STATUS: begin
          value = {26'b0, bank, 1'b0, swap_pending, running, sticky_ratio_sat, sticky_underrun};
          if (copy_maybe(c)) care[4] = 0;
          if (c >= copy_from + 2 && c < copy_from + 250) value[4] = 1;
        end
        A_SEGMENT_VALID: for (int s = 0; s < 16; s++) value[s] = segment_valid[s];
        A_EVAL_CYCLES: care = 0;
        default: value = 0;
      endcase
    endfunction

    function bit read_matches(ring_event_t e, longint c);
      logic [31:0] value;
      logic [31:0] care;
      if (e.addr >= A_COUNTERS && e.addr < A_COUNTERS + 8) begin
        int n;
        n = e.addr - A_COUNTERS;
        return int'(e.rdata) >= counter[n] && int'(e.rdata) <= counter[n] + slop[n] && e.rdata <= 65535;
      end
      if (e.addr >= A_TABLE && e.addr < A_TABLE + 256 * taps) begin
        int n;
        int entry;
        n = 2 * ((e.addr - A_TABLE) / 256) + (bank ? 0 : 1);
        entry = (e.addr - A_TABLE) % 256;
        if (table_open[n][entry]) return settle(n, entry, e.rdata);
      end
      expected_read(e.addr, c, value, care);
      return ((e.rdata ^ value) & care) == 0;
    endfunction

    // The read-back of an entry that met an update decides which order the design took.
    function bit settle(int n, int entry, logic [31:0] rdata);
      bit on_top;
      string outcome;
      if (rdata == pack(table_i[n][entry], table_q[n][entry])) on_top = 0;
      else if (rdata == pack(table_alt_i[n][entry], table_alt_q[n][entry])) on_top = 1;
      else return 0;
      if (on_top) begin
        table_i[n][entry] = table_alt_i[n][entry];
        table_q[n][entry] = table_alt_q[n][entry];
        meetings_on_top++;
      end else begin
        meetings_written++;
      end
      table_open[n][entry] = 0;
      outcome = on_top ? "updated on top" : "written";
      $display("table %0d entry %0d: write sent %0d cycles from the pairing at cycle %0d, read back as %s",
               n, entry, meeting_sent[n][entry] - updated_at[n][entry], updated_at[n][entry], outcome);
      return 1;
    endfunction

    // EVALUATOR
    function params_t evaluate(longint t);
      params_t result;
      longint best;
      int best_slot;
      longint d;
      wide_t x;
      wide_t v;
      wide_t p;
      result = '0;
      best = -1;
      best_slot = 0;
      for (int s = 0; s < 16; s++) begin
        if (!segment_valid[s]) continue;
        d = longint'((t - longint'(segment[s][0][47:0])) & MASK48);
        if (d >= longint'(HALF48)) continue;
        if (best < 0 || d < best) begin
          best = d;
          best_slot = s;
        end
      end
      if (best < 0) return result;
      for (int w = 0; w < 13; w++)
        if (!segment_known[best_slot][w]) fail($sformatf("bench: segment slot %0d word %0d used before it was written", best_slot, w));
      result.valid = 1;
      result.slot = 4'(best_slot);
      x = (best >> 8) > 64'hFF_FFFF ? 128'sh FF_FFFF : wide_t'(best >> 8);
      horner(coefficient(segment[best_slot][1]), coefficient(segment[best_slot][2]),
             coefficient(segment[best_slot][3]), coefficient(segment[best_slot][4]), x, v, p);
      result.ratio_v = v[47:0];
      result.ratio_p = p[47:0];
      horner(coefficient(segment[best_slot][5]), coefficient(segment[best_slot][6]),
             coefficient(segment[best_slot][7]), coefficient(segment[best_slot][8]), x, v, p);
      result.freq_v = v[47:0];
      result.freq_p = p[47:0];
      horner(coefficient(segment[best_slot][9]), coefficient(segment[best_slot][10]),
             coefficient(segment[best_slot][11]), coefficient(segment[best_slot][12]), x, v, p);
      result.gain_v = v[47:0];
      result.gain_p = p[47:0];
      return result;
    endfunction

    // PLAYOUT BUFFER
    // A stream word reaches the buffer a few cycles after it is accepted, when the design finds a free cycle.
    // Where that decides an underrun or a start, the model takes the outcome that the port shows.
    function int sure_samples(longint c);
      int n;
      n = 0;
      while (n < sample_edge.size() && sample_edge[n] <= c - WRITE_DELAY) n++;
      return n;
    endfunction

    function int possible_samples(longint c);
      int n;
      n = sample_edge.size();
      while (n > 0 && sample_edge[n - 1] > c - 2) n--;
      return n;
    endfunction

    function bit dut_valid_at(longint c);
      if (c > recorded) begin
        fail("bench: model looked past the recorded port history");
        return 0;
      end
      return h_dac_valid[int'(c % HISTORY)];
    endfunction

    // RAMP STEPS
    function void ramps_load();
      ramp_ratio = {{2{block.ratio_v[47]}}, block.ratio_v, 32'h0};
      if (ratio_clamp(ramp_ratio) && block.valid) sticky_ratio_sat = 1;
      ramp_freq = {block.freq_v, 32'h0};
      ramp_gain = {block.gain_v, 32'h0};
    endfunction

    function void ramps_step();
      ramp_ratio = ramp_ratio + {{34{block.ratio_p[47]}}, block.ratio_p};
      if (ratio_clamp(ramp_ratio) && block.valid) sticky_ratio_sat = 1;
      ramp_freq = ramp_step(ramp_freq, block.freq_p);
      ramp_gain = ramp_step(ramp_gain, block.gain_p);
    endfunction

    function void stop();
      running = 0;
      acc = 0;
      phase = 0;
      for (int k = 0; k < 4; k++) window[k] = 0;
    endfunction

    // ACCUMULATOR STAGE
    function void accumulator_stage(longint m);
      int h;
      bit boundary;
      bit restart;
      bit fill_sure;
      bit fill_possible;
      bit start;
      bit slot_valid;
      start = 0;
      h = int'(m % HISTORY);
      s_live[h] = 0;
      s_valid[h] = 0;
      s_marker[h] = 0;
      if (!slots_on) begin
        if (m < first_slot_at) return;
        slots_on = 1;
        tacc = 0;
        restart = 1;
        boundary = 1;
        epoch_open(m, 48'd0);
      end else if (load_now) begin
        load_now = 0;
        load_until = -1;
        tacc = longint'(load_value);
        restart = 1;
        boundary = 1;
        aligned = 0;
        epoch_open(m, load_value);
      end else begin
        tacc = (tacc + 1) & MASK48;
        restart = 0;
        boundary = tacc == next_boundary;
      end

      // alignment at the first run start after a load or reset
      if (!aligned && !running && !restart && dut_valid_at(m + LATENCY)) begin
        longint ahead;
        ahead = longint'((next_boundary - tacc) & MASK48);
        if (boundary) ahead = 0;
        if (ahead > uncertainty) begin
          fail($sformatf("run start at cycle %0d is %0d slots off the block grid (allowed %0d)", m + LATENCY, ahead, uncertainty));
          epoch_align(m, 0);
        end else begin
          for (longint k = 0; k < ahead; k++) ramps_step();
          tacc = next_boundary;
          boundary = 1;
          epoch_align(m, ahead);
        end
        aligned = 1;
      end

      if (boundary) begin
        bit had_valid;
        int had_slot;
        had_valid = block.valid;
        had_slot = block.slot;
        block = restart ? params_t'('0) : next_block;
        next_boundary = (tacc + block_length) & MASK48;
        next_block = evaluate(next_boundary);
        begin
          int reads;
          reads = next_block.valid ? 12 : 1;
          for (int s = 0; s < 16; s++) reads += segment_valid[s];
          eval_started.push_back(m);
          eval_reads.push_back(reads);
        end
        if (!block.valid) add(C_MUTED, 1);
        if (block.valid && (!had_valid || had_slot != block.slot)) add(C_SEGMENT_SWAPS, 1);
        block_pos = 0;
        block_start = m;
        ramps_load();
        fill_possible = possible_samples(m) >= fill_level;
        fill_sure = sure_samples(m) >= fill_level;
        if (restart) stop();
        else if (running) begin
          if (!(block.valid && run)) stop();
        end else if (block.valid && run) begin
          if (fill_sure) start = 1;
          else if (!fill_possible) start = 0;
          else start = dut_valid_at(m + LATENCY);
          if (start && !aligned) begin
            aligned = 1;
            epoch_align(m, 0);
          end
          if (start) begin
            if (debug) $display("model: run starts at accumulator cycle %0d, port time %0d, %0d samples", m, tacc, samples.size());
            running = 1;
            acc = 0;
            phase = 0;
            for (int k = 0; k < 4; k++) window[k] = 0;
            prev_ui = 0;
            prev_uq = 0;
          end
        end
      end else begin
        block_pos++;
        ramps_step();
      end

      // A load stops a run somewhere inside its round trip; the port shows where.
      if (running && m <= load_until && !boundary && !dut_valid_at(m + LATENCY)) stop();

      slot_valid = 0;
      if (running) begin
        logic [48:0] sum;
        longint yi;
        longint yq;
        longint xi;
        longint xq;
        longint g;
        bit carry;
        bit underrun;
        sum = {1'b0, acc} + {1'b0, ramp_ratio[79:32]};
        carry = sum[48];
        acc = sum[47:0];
        underrun = 0;
        if (carry) begin
          int sure;
          int possible;
          possible = possible_samples(m);
          sure = sure_samples(m);
          if (possible == 0) underrun = 1;
          else if (sure == 0) underrun = !dut_valid_at(m + LATENCY);
          if (underrun) begin
            if (debug) $display("model: underrun at accumulator cycle %0d", m);
            stop();
            sticky_underrun = 1;
            add(C_UNDERRUNS, 1);
          end else begin
            window[0] = window[1];
            window[1] = window[2];
            window[2] = window[3];
            window[3] = samples.pop_front();
            void'(sample_edge.pop_front());
          end
        end
        if (!underrun) begin
          longint mu;
          mu = longint'(acc[47:30]);
          yi = catmull_rom(sample_i(window[0]), sample_i(window[1]), sample_i(window[2]), sample_i(window[3]), mu);
          yq = catmull_rom(sample_q(window[0]), sample_q(window[1]), sample_q(window[2]), sample_q(window[3]), mu);
          cordic(yi, yq, longint'(phase[47:28]), xi, xq);
          phase = phase + ramp_freq[79:32];
          g = gain_value(ramp_gain);
          s_ui[h] = apply_gain(xi, g);
          s_uq[h] = apply_gain(xq, g);
          s_pi[h] = prev_ui;
          s_pq[h] = prev_uq;
          prev_ui = s_ui[h];
          prev_uq = s_uq[h];
          slot_valid = 1;
        end
      end
      s_live[h] = 1;
      s_valid[h] = slot_valid;
      s_marker[h] = boundary;
      s_pos[h] = block_pos;
      s_time[h] = tacc;
      s_block_valid[h] = block.valid;
      s_block_slot[h] = block.slot;
      a_cycle[h] = m;
      a_epoch[h] = epoch_count - 1;
      a_block_start[h] = block_start;
    endfunction

    // TABLE INDEX STAGE
    function void index_stage(longint m);
      longint a;
      int h;
      longint sum_i;
      longint sum_q;
      int index [2];
      longint tap_i [2];
      longint tap_q [2];
      a = m - INDEX_EDGE;
      if (a < 0) return;
      h = int'(a % HISTORY);
      if (!s_live[h]) return;
      table_swap_pending_port[h] = 0;
      if (s_marker[h]) begin
        if (swap_pending) begin
          if (m - swap_resp >= SWAP_NOTICE) begin
            if (debug) $display("model: table swap at E19 cycle %0d, %0d references waiting", m, refs.size());
            bank = !bank;
            add(C_TABLE_SWAPS, 1);
            swap_pending = 0;
            swap_time = s_time[h];
            copy_from = m;
            table_swap_pending_port[h] = 1;
            for (int t = 0; t < taps; t++) begin
              int active;
              int shadow;
              active = 2 * t + (bank ? 1 : 0);
              shadow = 2 * t + (bank ? 0 : 1);
              for (int e = 0; e < 256; e++) begin
                if (table_open[active][e]) begin
                  fail($sformatf("bench: table %0d entry %0d swapped in before a read-back decided its value", active, e));
                  table_open[active][e] = 0;
                end
                table_open[shadow][e] = 0;
                table_i[shadow][e] = table_i[active][e];
                table_q[shadow][e] = table_q[active][e];
                table_known[shadow][e] = table_known[active][e];
                marks[t][e] = 0;
              end
            end
          end else if (m > swap_send) begin
            fail($sformatf("bench: SWAP at cycles %0d..%0d too close to the boundary at E19 cycle %0d", swap_send, swap_resp, m));
          end
        end else if (suspended && copy_from > 0 && longint'((s_time[h] - swap_time) & MASK48) >= COPY_CYCLES) begin
          suspended = 0;
        end
      end
      if (!s_valid[h]) begin
        s_out[h] = 0;
        return;
      end
      tap_i[0] = s_ui[h];
      tap_q[0] = s_uq[h];
      tap_i[1] = s_pi[h];
      tap_q[1] = s_pq[h];
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < taps; t++) begin
        int n;
        index[t] = table_index(tap_i[t], tap_q[t]);
        n = 2 * t + (bank ? 1 : 0);
        if (!table_known[n][index[t]]) fail($sformatf("bench: table %0d entry %0d used before it was loaded", n, index[t]));
        sum_i += tap_i[t] * table_i[n][index[t]] - tap_q[t] * table_q[n][index[t]];
        sum_q += tap_i[t] * table_q[n][index[t]] + tap_q[t] * table_i[n][index[t]];
      end
      s_out[h] = pack(sat(rnd(sum_i, 14), 16), sat(rnd(sum_q, 14), 16));

      // capture
      if (lms_enable && !suspended && (s_pos[h] % (1 << capture_shift)) == 0) begin
        reference_t r;
        r.u_i = 32'(tap_i[0]);
        r.u_q = 32'(tap_q[0]);
        r.t_i = 32'(tap_i[1]);
        r.t_q = 32'(tap_q[1]);
        r.index0 = index[0];
        r.index1 = taps > 1 ? index[1] : 0;
        r.due = a + LATENCY + loop_delay;
        refs.push_back(r);
      end
    endfunction

    // FEEDBACK PAIRING AND UPDATE
    function void update(reference_t r, logic [31:0] fb);
      longint e_i;
      longint e_q;
      e_i = longint'($signed(r.u_i)) - sample_i(fb);
      e_q = longint'($signed(r.u_q)) - sample_q(fb);
      for (int t = 0; t < taps; t++) begin
        int entry;
        int n;
        longint ut_i;
        longint ut_q;
        longint d_i;
        longint d_q;
        entry = t == 0 ? r.index0 : r.index1;
        n = 2 * t + (bank ? 0 : 1);
        ut_i = t == 0 ? longint'($signed(r.u_i)) : longint'($signed(r.t_i));
        ut_q = t == 0 ? longint'($signed(r.u_q)) : longint'($signed(r.t_q));
        if (marks[t][entry]) begin
          add(C_LMS_SKIPPED, 1);
          continue;
        end
        d_i = e_i * ut_i + e_q * ut_q;
        d_q = e_q * ut_i - e_i * ut_q;
        if (debug) $display("model: update table %0d entry %0d from %0d %0d by %0d %0d", n, entry, table_i[n][entry], table_q[n][entry],
                            rnd(d_i, 16 + step_shift), rnd(d_q, 16 + step_shift));
        updated_at[n][entry] = r.due;
        update_from_i[n][entry] = table_i[n][entry];
        update_from_q[n][entry] = table_q[n][entry];
        update_step_i[n][entry] = rnd(d_i, 16 + step_shift);
        update_step_q[n][entry] = rnd(d_q, 16 + step_shift);
        table_i[n][entry] = sat(table_i[n][entry] + update_step_i[n][entry], 16);
        table_q[n][entry] = sat(table_q[n][entry] + update_step_q[n][entry], 16);
        if (table_open[n][entry]) begin
          table_alt_i[n][entry] = sat(table_alt_i[n][entry] + update_step_i[n][entry], 16);
          table_alt_q[n][entry] = sat(table_alt_q[n][entry] + update_step_q[n][entry], 16);
        end
        marks[t][entry] = 1;
        add(C_LMS_UPDATES, 1);
      end
    endfunction

    function void pairing(longint m);
      int h;
      bit due;
      h = int'(m % HISTORY);
      due = 0;
      while (refs.size() > 0 && refs[0].due <= m) begin
        reference_t r;
        r = refs.pop_front();
        if (r.due < m) begin
          fail("reference passed its feedback edge");
          continue;
        end
        due = 1;
        if (debug) $display("model: reference due %0d index %0d %s", m, r.index0, h_fb_valid[h] ? "paired" : "dropped");
        if (h_fb_valid[h]) update(r, h_fb[h]);
        else add(C_REF_DROPPED, 1);
      end
      if (!due && h_fb_valid[h] && lms_enable) add(C_FB_IGNORED, 1);
    endfunction

    // The first reference still to pair whose entry no update has reached since the swap.
    function bit fresh_reference(longint after, output longint due, output int entry);
      bit seen [256];
      due = 0;
      entry = 0;
      for (int e = 0; e < 256; e++) seen[e] = 0;
      foreach (refs[k]) begin
        if (refs[k].due >= after && !marks[0][refs[k].index0] && !seen[refs[k].index0]) begin
          due = refs[k].due;
          entry = refs[k].index0;
          return 1;
        end
        seen[refs[k].index0] = 1;
      end
      return 0;
    endfunction

    function longint next_due(int entry, longint after);
      foreach (refs[k])
        if (refs[k].due >= after && refs[k].index0 == entry) return refs[k].due;
      return -1;
    endfunction

    // PORT STAGE
    function void port_stage(longint m);
      longint a;
      int h;
      int hp;
      bit want_valid;
      logic [31:0] want;
      a = m - LATENCY;
      hp = int'(m % HISTORY);
      want_valid = 0;
      want = 0;
      if (a >= 0) begin
        h = int'(a % HISTORY);
        if (s_live[h]) begin
          if (s_marker[h]) begin
            if (port_block_had_valid && port_block_clean && mismatches == 0) begin
              if (port_block_segment_swap) segment_swaps_exact++;
              if (port_block_table_swap) table_swaps_exact++;
            end
            port_block_segment_swap = s_block_valid[h] && (!port_block_valid || port_block_slot != s_block_slot[h]);
            port_block_table_swap = table_swap_pending_port[h];
            port_block_valid = s_block_valid[h];
            port_block_slot = s_block_slot[h];
            port_block_clean = 1;
            port_block_had_valid = 0;
          end
          want_valid = s_valid[h];
          want = s_valid[h] ? s_out[h] : 32'h0;
        end
      end
      compared++;
      if (want_valid) begin
        valid_slots++;
        port_block_had_valid = 1;
      end
      if (h_dac_valid[hp] !== want_valid || h_dac[hp] !== want) begin
        mismatches++;
        port_block_clean = 0;
        fail($sformatf("port cycle %0d: dac_valid %0b dac_data %08h, model %0b %08h", m, h_dac_valid[hp], h_dac[hp], want_valid, want));
      end
    endfunction

    // RING EVENTS AT THEIR CYCLE
    function void ring_stage(longint m, bit resetting_now);
      foreach (writes[k]) begin
        if (writes[k].t_send == m && !writes[k].snap_taken) begin
          bit refuse;
          bit accept;
          refusal(writes[k].addr, writes[k].write, m, refuse, accept);
          writes[k].error_allowed = refuse;
          writes[k].ok_allowed = accept;
          if (writes[k].addr >= A_COUNTERS && writes[k].addr < A_COUNTERS + 8)
            writes[k].counter_snap = counter[writes[k].addr - A_COUNTERS];
          if (writes[k].write && !writes[k].error && writes[k].addr == A_TIMEBASE_HI) load_until = writes[k].t_resp;
          writes[k].snap_taken = 1;
        end
      end
      while (writes.size() > 0 && writes[0].t_resp <= m) begin
        ring_event_t e;
        bit refuse;
        bit accept;
        bit resetting;
        e = writes.pop_front();
        refusal(e.addr, e.write, m, refuse, accept);
        refuse |= e.error_allowed;
        accept |= e.ok_allowed;
        resetting = in_reset_near(e.t_send - 40, e.t_resp);
        if (e.error && !refuse && !resetting)
          fail($sformatf("%s of %03h at cycles %0d..%0d got an error response", e.write ? "write" : "read", e.addr, e.t_send, e.t_resp));
        if (!e.error && !accept)
          fail($sformatf("%s of %03h at cycles %0d..%0d should have got an error response", e.write ? "write" : "read", e.addr, e.t_send, e.t_resp));
        if (e.write && !e.error && !resetting_now) apply_write(e);
      end
    endfunction

    function void check_stage(longint m);
      int k;
      k = 0;
      while (k < checks.size()) begin
        longint from;
        longint to;
        from = checks[k].t_send - checks[k].slack;
        if (from < checks[k].not_before) from = checks[k].not_before;
        to = checks[k].t_resp + checks[k].slack;
        if (checks[k].error || in_reset_near(checks[k].t_send - 40, to)) begin
          checks.delete(k);
          continue;
        end
        if (m >= from && m <= to && !checks[k].matched) begin
          if (checks[k].addr == A_EVAL_CYCLES) begin
            if (checks[k].rdata > 256) fail($sformatf("EVAL_CYCLES reads %0d, above 256", checks[k].rdata));
            if (int'(checks[k].rdata) < eval_floor || int'(checks[k].rdata) < eval_last)
              fail($sformatf("EVAL_CYCLES reads %0d at cycle %0d, below the %0d reads of a finished evaluation or the %0d read before",
                             checks[k].rdata, checks[k].t_send, eval_floor, eval_last));
            eval_last = int'(checks[k].rdata);
            checks[k].matched = 1;
          end else begin
            checks[k].matched = read_matches(checks[k], m);
          end
        end
        if (checks[k].matched || m > to) begin
          if (!checks[k].matched) begin
            logic [31:0] value;
            logic [31:0] care;
            string alternative;
            expected_read(checks[k].addr, checks[k].t_resp, value, care);
            if (checks[k].addr >= A_COUNTERS && checks[k].addr < A_COUNTERS + 8)
              value = counter[checks[k].addr - A_COUNTERS];
            alternative = "";
            if (checks[k].addr >= A_TABLE && checks[k].addr < A_TABLE + 256 * taps) begin
              int n;
              int entry;
              n = 2 * ((checks[k].addr - A_TABLE) / 256) + (bank ? 0 : 1);
              entry = (checks[k].addr - A_TABLE) % 256;
              if (table_open[n][entry])
                alternative = $sformatf(" or %08h with the update on top", pack(table_alt_i[n][entry], table_alt_q[n][entry]));
            end
            fail($sformatf("read of %03h at cycles %0d..%0d returned %08h, model %08h%s (care %08h)",
                           checks[k].addr, checks[k].t_send, checks[k].t_resp, checks[k].rdata, value, alternative, care));
          end
          checks.delete(k);
          continue;
        end
        k++;
      end
    endfunction

    // TIME BASE EPOCHS
    function void epoch_open(longint m, logic [47:0] base);
      int k;
      k = int'(epoch_count % EPOCHS);
      ep_start[k] = m;
      ep_uncertainty[k] = uncertainty;
      ep_base[k] = base;
      ep_aligned[k] = 0;
      ep_ahead[k] = 0;
      ep_aligned_at[k] = m;
      epoch_count++;
    endfunction

    function void epoch_align(longint m, longint ahead);
      int k;
      if (epoch_count == 0) return;
      k = int'((epoch_count - 1) % EPOCHS);
      if (ep_aligned[k]) return;
      ep_aligned[k] = 1;
      ep_ahead[k] = ahead;
      ep_aligned_at[k] = m;
    endfunction

    // Port time and block of the slot at the accumulator at cycle a, once the block grid is known there.
    // Before a run start fixes the grid the model's slots lag the design's by 'ahead' cycles.
    function bit resolve(longint a, output logic [47:0] port_time, output logic [4:0] block_id,
                         output longint block_begin, output bit before_grid);
      int h;
      int k;
      longint e;
      longint b;
      port_time = 0;
      block_id = 0;
      block_begin = 0;
      before_grid = 0;
      if (a < 0) return 0;
      h = int'(a % HISTORY);
      if (a_cycle[h] != a) return 0;
      e = a_epoch[h];
      if (e < epoch_count - EPOCHS + 1) return 0;
      if (e + 1 < epoch_count) begin
        k = int'((e + 1) % EPOCHS);
        if (ep_aligned[k] && a >= ep_start[k] - ep_ahead[k]) e++;
        else if (!ep_aligned[k] && a >= ep_start[k] - ep_uncertainty[k]) return 0;
      end
      k = int'(e % EPOCHS);
      if (!ep_aligned[k]) return 0;
      port_time = ep_base[k] + 48'(a - (ep_start[k] - ep_ahead[k]));
      before_grid = a < ep_aligned_at[k];
      b = a;
      if (before_grid) begin
        b = a + ep_ahead[k];
        if (b >= ep_aligned_at[k]) b = ep_aligned_at[k] - 1;
      end
      if (a_cycle[int'(b % HISTORY)] != b) return 0;
      if (!before_grid && port_time != 48'(s_time[h]))
        fail($sformatf("port time of cycle %0d is %012h, recorded %012h", a, port_time, s_time[h]));
      block_id = {s_block_valid[int'(b % HISTORY)], 4'(s_block_slot[int'(b % HISTORY)])};
      block_begin = a_block_start[int'(b % HISTORY)] - (before_grid ? ep_ahead[k] : 0);
      return 1;
    endfunction

    // JUDGING TIMED READS
    // A read waits until every slot of its window is known; reads are judged in order, because
    // TIMEBASE_SNAP_HI returns the snapshot of the last TIMEBASE_SNAP_LO read.
    function void judge_timed(longint m);
      while (timed.size() > 0) begin
        timed_read_t t;
        bit known;
        bit hit;
        bit early;
        bit split;
        logic [47:0] port_time;
        logic [4:0] block_id;
        logic [4:0] first_id;
        logic [4:0] last_id;
        longint block_begin;
        longint first_begin;
        longint edge_hit;
        t = timed[0];
        if (m < t.last_edge) return;
        if (in_reset_near(t.t_send - 40, t.t_resp)) begin
          timed_near_reset++;
          void'(timed.pop_front());
          continue;
        end
        known = 1;
        for (longint n = t.first_edge; n <= t.last_edge; n++) begin
          bit before_grid;
          if (!resolve(n - LATENCY, port_time, block_id, block_begin, before_grid)) known = 0;
        end
        if (!known) begin
          if (m - t.first_edge < HISTORY - 2 * LAG) return;
          fail($sformatf("read of %03h at cycles %0d..%0d cannot be judged: no block grid is known at edges %0d..%0d",
                         t.addr, t.t_send, t.t_resp, t.first_edge, t.last_edge));
          void'(timed.pop_front());
          continue;
        end

        hit = 0;
        early = 0;
        split = 0;
        edge_hit = -1;
        first_id = 0;
        first_begin = 0;
        for (longint n = t.first_edge; n <= t.last_edge; n++) begin
          bit before_grid;
          void'(resolve(n - LATENCY, port_time, block_id, block_begin, before_grid));
          early |= before_grid;
          last_id = block_id;
          if (n == t.first_edge) begin
            first_id = block_id;
            first_begin = block_begin;
          end else if (block_begin != first_begin) begin
            split = 1;
          end
          if (hit) continue;
          case (t.addr)
            A_SNAP_LO: hit = t.rdata == port_time[31:0];
            A_ACTIVE_SEGMENT: hit = t.rdata == {27'b0, block_id};
            default: hit = 1;
          endcase
          if (hit) begin
            edge_hit = n;
            if (t.addr == A_SNAP_LO) begin
              snapshot = port_time;
              snapshot_edge = n;
            end
          end
        end
        if (early) timed_before_grid++;

        case (t.addr)
          A_SNAP_LO: begin
            snap_lo_checked++;
            if (!hit) begin
              logic [47:0] low;
              logic [47:0] high;
              bit before_grid;
              void'(resolve(t.first_edge - LATENCY, low, block_id, block_begin, before_grid));
              void'(resolve(t.last_edge - LATENCY, high, block_id, block_begin, before_grid));
              fail($sformatf("TIMEBASE_SNAP_LO read at cycles %0d..%0d returned %08h; the slots that leave the output register at edges %0d..%0d (ring edge after cycle %0d) have port times %012h..%012h",
                             t.t_send, t.t_resp, t.rdata, t.first_edge, t.last_edge, t.ring_edge, low, high));
            end else begin
              int edges;
              real delay;
              edges = int'(edge_hit - t.ring_edge);
              delay = t.lead_ns + real'(edges - 1) * period_ns;
              if (edges < edges_min) edges_min = edges;
              if (edges > edges_max) edges_max = edges;
              if (delay < delay_min) delay_min = delay;
              if (delay > delay_max) delay_max = delay;
              if (t.lead_ns < lead_min) lead_min = t.lead_ns;
              if (t.lead_ns > lead_max) lead_max = t.lead_ns;
            end
          end
          A_SNAP_HI: begin
            logic [15:0] expected;
            snap_hi_checked++;
            expected = snapshot[47:32];
            foreach (reset_starts[k])
              if (reset_starts[k] > snapshot_edge && reset_starts[k] <= t.first_edge) expected = 0;
            if (t.rdata != {16'b0, expected})
              fail($sformatf("TIMEBASE_SNAP_HI read at cycles %0d..%0d returned %08h, expected %04h from the snapshot at edge %0d",
                             t.t_send, t.t_resp, t.rdata, expected, snapshot_edge));
          end
          default: begin
            active_checked++;
            if (split) active_split++;
            if (!hit)
              fail($sformatf("ACTIVE_SEGMENT read at cycles %0d..%0d returned %02h; the slots that leave the output register at edges %0d..%0d (ring edge after cycle %0d) belong to blocks %02h to %02h",
                             t.t_send, t.t_resp, t.rdata, t.first_edge, t.last_edge, t.ring_edge, first_id, last_id));
          end
        endcase
        void'(timed.pop_front());
      end
    endfunction

    // ONE MODEL CYCLE
    function void step(longint m);
      int h;
      bit in_tail;
      h = int'(m % HISTORY);
      if (m < 0) return;
      if (m > recorded) begin
        fail("bench: model stepped ahead of the record");
        return;
      end
      if (h_rst[h]) begin
        if (h_acc[h]) fail($sformatf("stream word accepted at cycle %0d while the core is in reset", m));
        if (reset_seen != m - 1) begin
          reset_starts.push_back(m);
          if (reset_starts.size() > 16) void'(reset_starts.pop_front());
        end
        reset_seen = m;
        core_reset();
        reset_tail = 2;
        first_slot_at = m + 1 + 2 + 6;
        uncertainty = 8;
        for (int k = 0; k <= LATENCY + 2; k++)
          if (m - k >= 0) s_live[int'((m - k) % HISTORY)] = 0;
        ring_stage(m, 1);
        check_stage(m);
        port_stage(m);
        judge_timed(m);
        return;
      end
      in_tail = reset_tail > 0;
      if (in_tail) begin
        reset_tail--;
        first_slot_at = m + 1 + reset_tail + 6;
      end

      // stream words into the buffer
      if (h_acc[h] && in_tail) fail($sformatf("stream word accepted at cycle %0d while the core is in reset", m));
      if (h_acc[h] && !in_tail) begin
        samples.push_back(h_word[h][31:0]);
        sample_edge.push_back(m);
        samples.push_back(h_word[h][63:32]);
        sample_edge.push_back(m);
        if (samples.size() > BUFFER_SAMPLES + 16)
          fail($sformatf("stream word accepted at cycle %0d with %0d samples unread", m, samples.size() - 2));
      end

      while (eval_started.size() > 0 && eval_started[0] + 256 <= m) begin
        void'(eval_started.pop_front());
        eval_floor = eval_reads[0] > eval_floor ? eval_reads[0] : eval_floor;
        void'(eval_reads.pop_front());
      end

      ring_stage(m, 0);
      if (!in_tail) pairing(m);
      index_stage(m);
      accumulator_stage(m);
      port_stage(m);
      check_stage(m);
      judge_timed(m);
    endfunction

    function void finish();
      if (checks.size() > 0) fail($sformatf("%0d register reads were never checked", checks.size()));
      if (timed.size() > 0) fail($sformatf("%0d reads of TIMEBASE_SNAP_LO, TIMEBASE_SNAP_HI or ACTIVE_SEGMENT were never judged", timed.size()));
    endfunction

  endclass

endpackage
