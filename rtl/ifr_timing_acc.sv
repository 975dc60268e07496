// Timing accumulator, ratio ramp, run control and the four-sample window.
module ifr_timing_acc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic [9:0]  cfg_fill_level,
    input  logic        blk_marker,
    input  logic        blk_restart,
    input  logic        pend_valid,
    input  logic [47:0] pend_ratio_value,
    input  logic [47:0] pend_ratio_slope,
    input  logic [9:0]  play_count,
    output logic        play_write_slot,
    output logic        play_consume,
    output logic [8:0]  play_rd_ptr,
    input  logic [63:0] play_ram_dout,
    output logic        win_valid,
    output logic        win_marker,
    output logic        win_first,
    output logic [31:0] win_w0,
    output logic [31:0] win_w1,
    output logic [31:0] win_w2,
    output logic [31:0] win_w3,
    output logic [17:0] win_mu,
    output logic        running,
    output logic        ev_underrun,
    output logic        ev_ratio_sat
);

    localparam logic [47:0] RATIO_LOW  = 48'h1000_0000_0000;
    localparam logic [47:0] RATIO_HIGH = 48'h8000_0000_0000;

    // RATIO AT THE BOUNDARY
    // The evaluator's value is signed, so a negative ratio takes the lower bound.
    logic        load_low;
    logic [47:0] load_ratio;

    assign load_low   = pend_ratio_value[47] | ~|pend_ratio_value[46:44];
    assign load_ratio = load_low ? RATIO_LOW : pend_ratio_value;

    // RATIO RAMP
    logic [79:0] ratio_ramp;
    logic        step_clamped;
    logic [79:0] ramp_base;
    logic [79:0] ramp_sum;
    logic        step_low;
    logic        step_high;
    logic [79:0] ramp_next;
    logic [47:0] ratio;

    assign ramp_base = blk_marker ? {load_ratio, 32'h0} : ratio_ramp;
    assign ramp_sum  = ramp_base + {{32{pend_ratio_slope[47]}}, pend_ratio_slope};
    assign step_low  = ~|ramp_sum[79:76];
    assign step_high = ramp_sum[79] & |ramp_sum[78:32];

    always_comb begin
        ramp_next = ramp_sum;
        if (step_low) begin
            ramp_next = {RATIO_LOW, 32'h0};
        end else if (step_high) begin
            ramp_next = {RATIO_HIGH, 32'h0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_ramp   <= {RATIO_LOW, 32'h0};
            step_clamped <= 1'b0;
        end else begin
            ratio_ramp   <= ramp_next;
            step_clamped <= step_low | step_high;
        end
    end

    assign ratio = blk_marker ? load_ratio : ratio_ramp[79:32];

    // RUN DECISION
    logic fill_reached;
    logic boundary_run;
    logic slot_run;
    logic slot_start;
    logic buffer_empty;

    assign fill_reached = play_count >= cfg_fill_level;
    assign boundary_run = pend_valid & cfg_run & ~blk_restart & (running | fill_reached);
    assign slot_run     = blk_marker ? boundary_run : running;
    assign slot_start   = blk_marker & boundary_run & ~running;
    assign buffer_empty = play_count == 10'd0;

    // ACCUMULATOR ADD
    // Kogge-Stone prefix over 48 bits, so the carry out is ready one XOR ahead
    // of the top sum bits.
    logic [47:0] acc;
    logic [47:0] gen [0:6];
    logic [47:0] prop [0:6];
    logic [47:0] carry_in;
    logic [47:0] acc_sum;
    logic        carry;

    assign gen[0]  = acc & ratio;
    assign prop[0] = acc ^ ratio;

    for (genvar level = 1; level <= 6; level++) begin : g_prefix
        localparam int SPAN = 1 << (level - 1);
        for (genvar b = 0; b < 48; b++) begin : g_bit
            if (b >= SPAN) begin : g_merge
                assign gen[level][b]  = gen[level-1][b] | (prop[level-1][b] & gen[level-1][b-SPAN]);
                assign prop[level][b] = prop[level-1][b] & prop[level-1][b-SPAN];
            end else begin : g_pass
                assign gen[level][b]  = gen[level-1][b];
                assign prop[level][b] = prop[level-1][b];
            end
        end
    end

    assign carry_in = {gen[6][46:0], 1'b0};
    assign acc_sum  = prop[0] ^ carry_in;
    assign carry    = gen[6][47];

    // CARRY USE
    // On an empty buffer the carry is an underrun and clears the run; with
    // samples waiting it only advances the read pointer.
    logic take;
    logic underrun;
    logic keep;

    assign take     = slot_run & carry;
    assign underrun = take & buffer_empty;
    assign keep     = slot_run & ~underrun;

    assign play_consume = take & ~buffer_empty;

    // ACCUMULATOR AND RUN STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else if (keep) begin
            acc <= acc_sum;
        end else begin
            acc <= '0;
        end
    end

    // The increment is formed ahead, so the carry only selects it.
    logic [8:0] rd_ptr_next;

    assign rd_ptr_next = play_rd_ptr + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running         <= 1'b0;
            play_write_slot <= 1'b1;
            play_rd_ptr     <= '0;
            ev_underrun     <= 1'b0;
            ev_ratio_sat    <= 1'b0;
        end else begin
            running         <= keep;
            play_write_slot <= carry | ~keep;
            play_rd_ptr     <= play_consume ? rd_ptr_next : play_rd_ptr;
            ev_underrun     <= underrun;
            ev_ratio_sat    <= pend_valid & (blk_marker ? load_low : step_clamped);
        end
    end

    // STAGE E0
    logic       valid_e0;
    logic       marker_e0;
    logic       first_e0;
    logic       shift_e0;
    logic       upper_e0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e0  <= 1'b0;
            marker_e0 <= 1'b0;
            first_e0  <= 1'b0;
            shift_e0  <= 1'b0;
            upper_e0  <= 1'b0;
        end else begin
            valid_e0  <= keep;
            marker_e0 <= blk_marker;
            first_e0  <= slot_start;
            shift_e0  <= play_consume;
            upper_e0  <= play_rd_ptr[0];
        end
    end

    // STAGE E1
    // The shift enable is held in two registers, one for each half of the
    // window, to split its fanout.
    logic        valid_e1;
    logic        marker_e1;
    logic        first_e1;
    logic        shift_i_e1;
    logic        shift_q_e1;
    logic        upper_e1;
    logic [17:0] mu_e1;
    logic [63:0] word_e1;                     // registers at the SRAM pins

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e1   <= 1'b0;
            marker_e1  <= 1'b0;
            first_e1   <= 1'b0;
            shift_i_e1 <= 1'b0;
            shift_q_e1 <= 1'b0;
        end else begin
            valid_e1   <= valid_e0;
            marker_e1  <= marker_e0;
            first_e1   <= first_e0;
            shift_i_e1 <= shift_e0;
            shift_q_e1 <= shift_e0;
        end
    end

    always_ff @(posedge clk) begin
        upper_e1 <= upper_e0;
        mu_e1    <= acc[47:30];
        word_e1  <= play_ram_dout;
    end

    // WINDOW AT E2
    // A slot outside a run clears the window, so every run starts from zeros.
    logic [31:0] sample_e1;

    assign sample_e1 = upper_e1 ? word_e1[63:32] : word_e1[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid  <= 1'b0;
            win_marker <= 1'b0;
            win_first  <= 1'b0;
        end else begin
            win_valid  <= valid_e1;
            win_marker <= marker_e1;
            win_first  <= first_e1;
        end
    end

    always_ff @(posedge clk) begin
        win_mu <= mu_e1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_w0[15:0] <= '0;
            win_w1[15:0] <= '0;
            win_w2[15:0] <= '0;
            win_w3[15:0] <= '0;
        end else if (!valid_e1) begin
            win_w0[15:0] <= '0;
            win_w1[15:0] <= '0;
            win_w2[15:0] <= '0;
            win_w3[15:0] <= '0;
        end else if (shift_i_e1) begin
            win_w0[15:0] <= win_w1[15:0];
            win_w1[15:0] <= win_w2[15:0];
            win_w2[15:0] <= win_w3[15:0];
            win_w3[15:0] <= sample_e1[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_w0[31:16] <= '0;
            win_w1[31:16] <= '0;
            win_w2[31:16] <= '0;
            win_w3[31:16] <= '0;
        end else if (!valid_e1) begin
            win_w0[31:16] <= '0;
            win_w1[31:16] <= '0;
            win_w2[31:16] <= '0;
            win_w3[31:16] <= '0;
        end else if (shift_q_e1) begin
            win_w0[31:16] <= win_w1[31:16];
            win_w1[31:16] <= win_w2[31:16];
            win_w2[31:16] <= win_w3[31:16];
            win_w3[31:16] <= sample_e1[31:16];
        end
    end

    // DESIGN RULES
    // The ratio never exceeds one half, so a carrying slot is never followed by another.
    logic took;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            took <= 1'b0;
        end else begin
            took <= take;
            assert (!(took & take));
        end
    end

endmodule
