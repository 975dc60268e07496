// Uplink IF regenerator: resampler, NCO, gain and predistorter with a monitor pass-through.
module padstow_ifr #(
    parameter int MEMORY_TAPS = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    // MODULATOR STREAM
    input  logic         mod_valid,
    output logic         mod_ready,
    input  logic [63:0]  mod_data,

    // REGISTER RING
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    // CONVERTER
    output logic         dac_valid,
    output logic [31:0]  dac_data,

    // MONITOR RECEIVER
    input  logic         fb_valid,
    input  logic [31:0]  fb_data,
    input  logic [127:0] adc_in,
    output logic [127:0] adc_out,

    // TEST
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int TABLES = 2 * MEMORY_TAPS;

    // RESETS
    logic core_rst_n;
    logic ring_node_rst_n;

    ifr_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    ifr_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_node_rst_n)
    );

    // RING TO CORE HANDSHAKE
    logic        req_level;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        ack_level;
    logic        ack_error;
    logic [31:0] ack_rdata;

    ifr_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_node_rst_n),
        .core_rst_n     (core_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req_level      (req_level),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack_level      (ack_level),
        .ack_error      (ack_error),
        .ack_rdata      (ack_rdata)
    );

    // CONFIGURATION AND STATUS
    logic        cfg_run;
    logic        cfg_lms_enable;
    logic [12:0] cfg_block_length;
    logic [9:0]  cfg_fill_level;
    logic        cfg_timebase_load;
    logic [47:0] cfg_timebase_value;
    logic [3:0]  cfg_step_shift;
    logic [3:0]  cfg_capture_shift;
    logic [9:0]  cfg_loop_delay;
    logic        cfg_swap_request;
    logic        cfg_swap_error;
    logic        cfg_commit;
    logic [3:0]  cfg_commit_slot;

    logic        seg_req;
    logic        seg_write;
    logic [8:0]  seg_addr;
    logic [31:0] seg_wdata;
    logic        seg_ack;
    logic [31:0] seg_rdata;

    logic        tbl_req;
    logic        tbl_write;
    logic        tbl_tap;
    logic [7:0]  tbl_entry;
    logic [31:0] tbl_wdata;
    logic        tbl_ack;
    logic        tbl_error;
    logic [31:0] tbl_rdata;

    logic [47:0] timebase_port;
    logic        running;
    logic        swap_pending;
    logic        copy_active;
    logic        bank;
    logic [15:0] segment_valid;
    logic [3:0]  port_slot;
    logic        port_slot_valid;
    logic [8:0]  eval_cycles;

    logic        ev_underrun;
    logic        ev_ratio_sat;
    logic        ev_muted_block;
    logic        ev_segment_swap;
    logic        ev_table_swap;
    logic        ev_ref_dropped;
    logic        ev_fb_ignored;
    logic        ev_lms_update;
    logic        ev_lms_skipped;

    ifr_regs #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .req_level          (req_level),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .ack_level          (ack_level),
        .ack_error          (ack_error),
        .ack_rdata          (ack_rdata),
        .cfg_run            (cfg_run),
        .cfg_lms_enable     (cfg_lms_enable),
        .cfg_block_length   (cfg_block_length),
        .cfg_fill_level     (cfg_fill_level),
        .cfg_timebase_load  (cfg_timebase_load),
        .cfg_timebase_value (cfg_timebase_value),
        .cfg_step_shift     (cfg_step_shift),
        .cfg_capture_shift  (cfg_capture_shift),
        .cfg_loop_delay     (cfg_loop_delay),
        .cfg_swap_request   (cfg_swap_request),
        .cfg_swap_error     (cfg_swap_error),
        .cfg_commit         (cfg_commit),
        .cfg_commit_slot    (cfg_commit_slot),
        .seg_req            (seg_req),
        .seg_write          (seg_write),
        .seg_addr           (seg_addr),
        .seg_wdata          (seg_wdata),
        .seg_ack            (seg_ack),
        .seg_rdata          (seg_rdata),
        .tbl_req            (tbl_req),
        .tbl_write          (tbl_write),
        .tbl_tap            (tbl_tap),
        .tbl_entry          (tbl_entry),
        .tbl_wdata          (tbl_wdata),
        .tbl_ack            (tbl_ack),
        .tbl_error          (tbl_error),
        .tbl_rdata          (tbl_rdata),
        .timebase_port      (timebase_port),
        .running            (running),
        .swap_pending       (swap_pending),
        .copy_active        (copy_active),
        .bank               (bank),
        .segment_valid      (segment_valid),
        .port_slot          (port_slot),
        .port_slot_valid    (port_slot_valid),
        .eval_cycles        (eval_cycles),
        .ev_underrun        (ev_underrun),
        .ev_ratio_sat       (ev_ratio_sat),
        .ev_muted_block     (ev_muted_block),
        .ev_segment_swap    (ev_segment_swap),
        .ev_table_swap      (ev_table_swap),
        .ev_ref_dropped     (ev_ref_dropped),
        .ev_fb_ignored      (ev_fb_ignored),
        .ev_lms_update      (ev_lms_update),
        .ev_lms_skipped     (ev_lms_skipped)
    );

    // SEGMENT STORE
    logic        seg_ram_men;
    logic        seg_ram_wen;
    logic [7:0]  seg_ram_addr;
    logic [63:0] seg_ram_din;
    logic [63:0] seg_ram_dout;

    logic        eval_busy;
    logic        eval_rd;
    logic [7:0]  eval_addr;
    logic [63:0] eval_rdata;

    ifr_segment_store u_segment_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .seg_req       (seg_req),
        .seg_write     (seg_write),
        .seg_addr      (seg_addr),
        .seg_wdata     (seg_wdata),
        .seg_ack       (seg_ack),
        .seg_rdata     (seg_rdata),
        .commit        (cfg_commit),
        .commit_slot   (cfg_commit_slot),
        .segment_valid (segment_valid),
        .eval_busy     (eval_busy),
        .eval_rd       (eval_rd),
        .eval_addr     (eval_addr),
        .eval_rdata    (eval_rdata),
        .ram_men       (seg_ram_men),
        .ram_wen       (seg_ram_wen),
        .ram_addr      (seg_ram_addr),
        .ram_din       (seg_ram_din),
        .ram_dout      (seg_ram_dout)
    );

    ifr_sram_sp256x64 u_segment_ram (
        .clk  (clk),
        .men  (seg_ram_men),
        .wen  (seg_ram_wen),
        .addr (seg_ram_addr),
        .din  (seg_ram_din),
        .dout (seg_ram_dout)
    );

    // EVALUATOR AND TIME BASE
    logic        blk_marker;
    logic        blk_restart;
    logic        pend_valid;
    logic [3:0]  pend_slot;
    logic [47:0] pend_ratio_value;
    logic [47:0] pend_ratio_slope;
    logic [47:0] pend_freq_value;
    logic [47:0] pend_freq_slope;
    logic [47:0] pend_gain_value;
    logic [47:0] pend_gain_slope;

    ifr_evaluator u_evaluator (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_mode          (scan_mode),
        .cfg_block_length   (cfg_block_length),
        .cfg_timebase_load  (cfg_timebase_load),
        .cfg_timebase_value (cfg_timebase_value),
        .segment_valid      (segment_valid),
        .eval_busy          (eval_busy),
        .eval_rd            (eval_rd),
        .eval_addr          (eval_addr),
        .eval_rdata         (eval_rdata),
        .blk_marker         (blk_marker),
        .blk_restart        (blk_restart),
        .pend_valid         (pend_valid),
        .pend_slot          (pend_slot),
        .pend_ratio_value   (pend_ratio_value),
        .pend_ratio_slope   (pend_ratio_slope),
        .pend_freq_value    (pend_freq_value),
        .pend_freq_slope    (pend_freq_slope),
        .pend_gain_value    (pend_gain_value),
        .pend_gain_slope    (pend_gain_slope),
        .timebase_port      (timebase_port),
        .port_slot          (port_slot),
        .port_slot_valid    (port_slot_valid),
        .eval_cycles        (eval_cycles),
        .ev_muted_block     (ev_muted_block),
        .ev_segment_swap    (ev_segment_swap)
    );

    // PLAYOUT BUFFER
    logic        play_ram_men;
    logic        play_ram_wen;
    logic [7:0]  play_ram_addr;
    logic [63:0] play_ram_din;
    logic [63:0] play_ram_dout;

    logic [9:0]  play_count;
    logic        play_write_slot;
    logic        play_consume;
    logic [8:0]  play_rd_ptr;

    ifr_playout u_playout (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .mod_valid  (mod_valid),
        .mod_ready  (mod_ready),
        .mod_data   (mod_data),
        .write_slot (play_write_slot),
        .consume    (play_consume),
        .rd_ptr     (play_rd_ptr),
        .count      (play_count),
        .ram_men    (play_ram_men),
        .ram_wen    (play_ram_wen),
        .ram_addr   (play_ram_addr),
        .ram_din    (play_ram_din)
    );

    ifr_sram_sp256x64 u_playout_ram (
        .clk  (clk),
        .men  (play_ram_men),
        .wen  (play_ram_wen),
        .addr (play_ram_addr),
        .din  (play_ram_din),
        .dout (play_ram_dout)
    );

    // TIMING ACCUMULATOR AND WINDOW
    logic        win_valid;
    logic        win_marker;
    logic        win_first;
    logic [31:0] win_w0;
    logic [31:0] win_w1;
    logic [31:0] win_w2;
    logic [31:0] win_w3;
    logic [17:0] win_mu;

    ifr_timing_acc u_timing_acc (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cfg_run          (cfg_run),
        .cfg_fill_level   (cfg_fill_level),
        .blk_marker       (blk_marker),
        .blk_restart      (blk_restart),
        .pend_valid       (pend_valid),
        .pend_ratio_value (pend_ratio_value),
        .pend_ratio_slope (pend_ratio_slope),
        .play_count       (play_count),
        .play_write_slot  (play_write_slot),
        .play_consume     (play_consume),
        .play_rd_ptr      (play_rd_ptr),
        .play_ram_dout    (play_ram_dout),
        .win_valid        (win_valid),
        .win_marker       (win_marker),
        .win_first        (win_first),
        .win_w0           (win_w0),
        .win_w1           (win_w1),
        .win_w2           (win_w2),
        .win_w3           (win_w3),
        .win_mu           (win_mu),
        .running          (running),
        .ev_underrun      (ev_underrun),
        .ev_ratio_sat     (ev_ratio_sat)
    );

    // FARROW INTERPOLATOR AND NCO
    logic        far_valid;
    logic        far_marker;
    logic        far_first;
    logic [15:0] far_i;
    logic [15:0] far_q;
    logic [19:0] nco_theta;

    ifr_farrow u_farrow (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .win_valid  (win_valid),
        .win_marker (win_marker),
        .win_first  (win_first),
        .win_w0     (win_w0),
        .win_w1     (win_w1),
        .win_w2     (win_w2),
        .win_w3     (win_w3),
        .win_mu     (win_mu),
        .far_valid  (far_valid),
        .far_marker (far_marker),
        .far_first  (far_first),
        .far_i      (far_i),
        .far_q      (far_q)
    );

    ifr_nco u_nco (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .win_valid       (win_valid),
        .win_marker      (win_marker),
        .win_first       (win_first),
        .pend_freq_value (pend_freq_value),
        .pend_freq_slope (pend_freq_slope),
        .nco_theta       (nco_theta)
    );

    // CORDIC ROTATOR
    logic        cor_valid;
    logic        cor_marker;
    logic [19:0] cor_x;
    logic [19:0] cor_y;

    ifr_cordic u_cordic (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .far_valid  (far_valid),
        .far_marker (far_marker),
        .far_first  (far_first),
        .far_i      (far_i),
        .far_q      (far_q),
        .nco_theta  (nco_theta),
        .cor_valid  (cor_valid),
        .cor_marker (cor_marker),
        .cor_x      (cor_x),
        .cor_y      (cor_y)
    );

    // POWER GAIN
    logic        gain_valid;
    logic        gain_marker;
    logic [15:0] gain_i;
    logic [15:0] gain_q;

    ifr_gain u_gain (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cor_valid       (cor_valid),
        .cor_marker      (cor_marker),
        .cor_x           (cor_x),
        .cor_y           (cor_y),
        .pend_gain_value (pend_gain_value),
        .pend_gain_slope (pend_gain_slope),
        .gain_valid      (gain_valid),
        .gain_marker     (gain_marker),
        .gain_i          (gain_i),
        .gain_q          (gain_q)
    );

    // PREDISTORTER AND TABLES
    logic [TABLES-1:0]      tab_a_men;
    logic [TABLES*8-1:0]    tab_a_addr;
    logic [TABLES*32-1:0]   tab_a_dout;
    logic [TABLES-1:0]      tab_b_men;
    logic [TABLES-1:0]      tab_b_wen;
    logic [TABLES*8-1:0]    tab_b_addr;
    logic [TABLES*32-1:0]   tab_b_din;
    logic [TABLES*32-1:0]   tab_b_dout;

    logic                        cap_valid;
    logic                        cap_marker;
    logic [MEMORY_TAPS*32-1:0]   cap_u;
    logic [MEMORY_TAPS*8-1:0]    cap_index;
    logic                        swap_armed;
    logic                        swap_taken;

    ifr_predistorter #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_predistorter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .gain_valid  (gain_valid),
        .gain_marker (gain_marker),
        .gain_i      (gain_i),
        .gain_q      (gain_q),
        .tab_a_men   (tab_a_men),
        .tab_a_addr  (tab_a_addr),
        .tab_a_dout  (tab_a_dout),
        .swap_armed  (swap_armed),
        .swap_taken  (swap_taken),
        .bank        (bank),
        .cap_valid   (cap_valid),
        .cap_marker  (cap_marker),
        .cap_u       (cap_u),
        .cap_index   (cap_index),
        .dac_valid   (dac_valid),
        .dac_data    (dac_data)
    );

    ifr_lms #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_lms (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_mode         (scan_mode),
        .fb_valid          (fb_valid),
        .fb_data           (fb_data),
        .cfg_lms_enable    (cfg_lms_enable),
        .cfg_step_shift    (cfg_step_shift),
        .cfg_capture_shift (cfg_capture_shift),
        .cfg_loop_delay    (cfg_loop_delay),
        .cfg_swap_request  (cfg_swap_request),
        .cfg_swap_error    (cfg_swap_error),
        .cap_valid         (cap_valid),
        .cap_marker        (cap_marker),
        .cap_u             (cap_u),
        .cap_index         (cap_index),
        .swap_armed        (swap_armed),
        .swap_taken        (swap_taken),
        .tbl_req           (tbl_req),
        .tbl_write         (tbl_write),
        .tbl_tap           (tbl_tap),
        .tbl_entry         (tbl_entry),
        .tbl_wdata         (tbl_wdata),
        .tbl_ack           (tbl_ack),
        .tbl_error         (tbl_error),
        .tbl_rdata         (tbl_rdata),
        .tab_b_men         (tab_b_men),
        .tab_b_wen         (tab_b_wen),
        .tab_b_addr        (tab_b_addr),
        .tab_b_din         (tab_b_din),
        .tab_b_dout        (tab_b_dout),
        .swap_pending      (swap_pending),
        .copy_active       (copy_active),
        .ev_table_swap     (ev_table_swap),
        .ev_ref_dropped    (ev_ref_dropped),
        .ev_fb_ignored     (ev_fb_ignored),
        .ev_lms_update     (ev_lms_update),
        .ev_lms_skipped    (ev_lms_skipped)
    );

    for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
        ifr_sram_tp256x32 u_table_ram (
            .clk    (clk),
            .a_men  (tab_a_men[table_index]),
            .a_addr (tab_a_addr[table_index*8 +: 8]),
            .a_dout (tab_a_dout[table_index*32 +: 32]),
            .b_men  (tab_b_men[table_index]),
            .b_wen  (tab_b_wen[table_index]),
            .b_addr (tab_b_addr[table_index*8 +: 8]),
            .b_din  (tab_b_din[table_index*32 +: 32]),
            .b_dout (tab_b_dout[table_index*32 +: 32])
        );
    end

    // MONITOR PASS-THROUGH
    ifr_passthrough u_passthrough (
        .clk     (clk),
        .adc_in  (adc_in),
        .adc_out (adc_out)
    );

    // SCAN PORTS
    // The chains are stitched after placement, which rewires these outputs.
    assign scan_out = 8'h00;

endmodule
