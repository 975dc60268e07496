// LMS updater of the shadow predistortion tables, post-swap copy and ring table window.
module ifr_lms #(
    parameter int MEMORY_TAPS = 1
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_mode,
    input  logic                      fb_valid,
    input  logic [31:0]               fb_data,
    input  logic                      cfg_lms_enable,
    input  logic [3:0]                cfg_step_shift,
    input  logic [3:0]                cfg_capture_shift,
    input  logic [9:0]                cfg_loop_delay,
    input  logic                      cfg_swap_request,
    output logic                      cfg_swap_error,
    input  logic                      cap_valid,
    input  logic                      cap_marker,
    input  logic [MEMORY_TAPS*32-1:0] cap_u,
    input  logic [MEMORY_TAPS*8-1:0]  cap_index,
    output logic                      swap_armed,
    input  logic                      swap_taken,
    input  logic                      tbl_req,
    input  logic                      tbl_write,
    input  logic                      tbl_tap,
    input  logic [7:0]                tbl_entry,
    input  logic [31:0]               tbl_wdata,
    output logic                      tbl_ack,
    output logic                      tbl_error,
    output logic [31:0]               tbl_rdata,
    output logic [2*MEMORY_TAPS-1:0]  tab_b_men,
    output logic [2*MEMORY_TAPS-1:0]  tab_b_wen,
    output logic [2*MEMORY_TAPS*8-1:0]  tab_b_addr,
    output logic [2*MEMORY_TAPS*32-1:0] tab_b_din,
    input  logic [2*MEMORY_TAPS*32-1:0] tab_b_dout,
    output logic                      swap_pending,
    output logic                      copy_active,
    output logic                      ev_table_swap,
    output logic                      ev_ref_dropped,
    output logic                      ev_fb_ignored,
    output logic                      ev_lms_update,
    output logic                      ev_lms_skipped
);

    localparam int TABLES = 2 * MEMORY_TAPS;
    localparam int TAP_BITS = MEMORY_TAPS > 1 ? $clog2(MEMORY_TAPS) : 1;
    localparam int DEPTH = 8;              // references waiting for feedback
    localparam int ENTRY_BITS = MEMORY_TAPS * 40;
    localparam int RESUME_SLOTS = 260;     // swap boundary to first capture
    localparam int COPY_LAST = 257;        // last copy cycle, two behind the last read

    typedef enum logic [1:0] {
        NORMAL,
        PENDING,
        COPY
    } state_t;

    // FEEDBACK PORT
    logic        fb_held_valid;
    logic        fb_held_enable;
    logic [31:0] fb_held_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_held_valid <= 1'b0;
            fb_held_enable <= 1'b0;
            fb_held_data <= 32'd0;
        end else begin
            fb_held_valid <= fb_valid;
            fb_held_enable <= cfg_lms_enable;
            fb_held_data <= fb_data;
        end
    end

    // SWAP STATE
    state_t     state;
    logic       bank;
    logic [8:0] copy_count;
    logic       copy_end;
    logic       swap_accept;
    logic       engine_busy;
    logic       ready_valid;
    logic       due_valid;
    logic [3:0] count;

    assign swap_accept = cfg_swap_request && state == NORMAL;
    assign cfg_swap_error = cfg_swap_request && state != NORMAL;
    assign copy_end = state == COPY && copy_count == 9'(COPY_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= NORMAL;
            bank <= 1'b0;
            copy_count <= 9'd0;
            swap_armed <= 1'b0;
        end else begin
            if (swap_accept) begin
                state <= PENDING;
            end
            if (state == PENDING && swap_taken) begin
                state <= COPY;
                bank <= !bank;
                copy_count <= 9'd0;
            end
            if (state == COPY) begin
                copy_count <= copy_count + 9'd1;
            end
            if (copy_end) begin
                state <= NORMAL;
            end
            swap_armed <= state == PENDING && !swap_taken && count == 4'd0
                       && !due_valid && !ready_valid && !engine_busy;
        end
    end

    assign swap_pending = state == PENDING;
    assign copy_active = state == COPY;
    assign ev_table_swap = swap_taken;

    // CAPTURE
    // After a swap, captures wait for the first boundary at least RESUME_SLOTS slots after
    // the swap boundary, which reaches E19 in the cycle of swap_taken.
    logic [11:0] slot_position;
    logic [11:0] position;
    logic [11:0] capture_mask;
    logic [8:0]  since_swap;
    logic        capture_hold;
    logic        resume;
    logic        capture;

    assign position = cap_marker ? 12'd0 : slot_position;
    assign capture_mask = cfg_capture_shift >= 4'd12 ? 12'hFFF : 12'((13'd1 << cfg_capture_shift) - 13'd1);
    assign resume = cap_marker && since_swap >= 9'(RESUME_SLOTS) && state == NORMAL;
    assign capture = cap_valid && (position & capture_mask) == 12'd0 && cfg_lms_enable
                  && state == NORMAL && (!capture_hold || resume);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_position <= 12'd0;
            since_swap <= 9'd0;
            capture_hold <= 1'b0;
        end else begin
            slot_position <= position + 12'd1;
            if (swap_taken) begin
                since_swap <= 9'd1;
            end else if (since_swap != 9'h1FF) begin
                since_swap <= since_swap + 9'd1;
            end
            if (swap_accept) begin
                capture_hold <= 1'b1;
            end else if (resume) begin
                capture_hold <= 1'b0;
            end
        end
    end

    // REFERENCE QUEUE
    // An entry leaves at the edge that samples its feedback word, so the window is
    // LOOP_DELAY + 5 cycles and eight entries cover every legal spacing.
    logic [10:0]           time_now;
    logic [10:0]           due_time [DEPTH];
    logic [ENTRY_BITS-1:0] entry [DEPTH];
    logic [2:0]            write_pointer;
    logic [2:0]            read_pointer;
    logic                  head_due;
    logic                  drop_due;
    logic                  flush;
    logic                  pop;
    logic                  push;

    assign head_due = count != 4'd0 && due_time[read_pointer] == time_now && state == NORMAL;
    assign flush = state == PENDING && count != 4'd0 && !due_valid;
    assign pop = head_due || flush;
    assign push = capture && (count != 4'(DEPTH) || pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_now <= 11'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            time_now <= time_now + 11'd1;
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !push) begin
                count <= count - 4'd1;
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic                  entry_clk;
        logic [10:0]           held_due;
        logic [ENTRY_BITS-1:0] held_entry;

        ifr_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (push && write_pointer == 3'(i)),
            .scan_mode (scan_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            held_due <= time_now + 11'd5 + 11'(cfg_loop_delay);
            held_entry <= {cap_index, cap_u};
        end

        assign due_time[i] = held_due;
        assign entry[i] = held_entry;
    end

    // PAIRING
    // The due stage holds the head for the cycle in which its feedback word is in fb_held.
    logic [ENTRY_BITS-1:0]        due_entry;
    logic [MEMORY_TAPS*32-1:0]    due_u;
    logic                         pair;
    logic                         engine_take;
    logic [16:0]                  error_i;
    logic [16:0]                  error_q;
    logic [16:0]                  ready_error_i;
    logic [16:0]                  ready_error_q;
    logic [MEMORY_TAPS*32-1:0]    ready_u;
    logic [MEMORY_TAPS*8-1:0]     ready_index;

    assign due_u = due_entry[MEMORY_TAPS*32-1:0];
    assign pair = due_valid && fb_held_valid;
    assign drop_due = due_valid && !fb_held_valid;
    assign error_i = 17'($signed(due_u[15:0])) - 17'($signed(fb_held_data[15:0]));
    assign error_q = 17'($signed(due_u[31:16])) - 17'($signed(fb_held_data[31:16]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            due_valid <= 1'b0;
            ready_valid <= 1'b0;
        end else begin
            due_valid <= head_due;
            if (pair) begin
                ready_valid <= 1'b1;
            end else if (engine_take) begin
                ready_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_due) begin
            due_entry <= entry[read_pointer];
        end
        if (pair) begin
            ready_error_i <= error_i;
            ready_error_q <= error_q;
            ready_u <= due_u;
            ready_index <= due_entry[ENTRY_BITS-1:MEMORY_TAPS*32];
        end
    end

    // UPDATE ENGINE
    // Per tap: step 0 checks the mark and reads the shadow entry, steps 0 to 3 multiply,
    // steps 1 to 4 accumulate dI then dQ, steps 3 and 5 round, step 6 writes.
    logic                      ring_idle;
    logic                      ring_start;
    logic [TAP_BITS-1:0]       engine_tap;
    logic [2:0]                step;
    logic                      last_tap;
    logic                      entry_marked;
    logic [16:0]               work_error_i;
    logic [16:0]               work_error_q;
    logic [MEMORY_TAPS*32-1:0] work_u;
    logic [MEMORY_TAPS*8-1:0]  work_index;
    logic [7:0]                tap_index;
    logic [15:0]               tap_u_i;
    logic [15:0]               tap_u_q;
    logic [31:0]               tap_data;
    logic [16:0]               factor_error;
    logic [15:0]               factor_u;
    logic signed [32:0]        product_next;
    logic [32:0]               product;
    logic [33:0]               sum;
    logic [33:0]               sum_scaled;
    logic [34:0]               sum_rounded;
    logic [17:0]               delta;
    logic [18:0]               gain_i_sum;
    logic [18:0]               gain_q_sum;
    logic [15:0]               gain_i_new;
    logic [15:0]               gain_q_new;
    logic [15:0]               gain_i_new_held;
    logic [31:0]               read_data [MEMORY_TAPS];
    logic [255:0]              marks [MEMORY_TAPS];

    assign engine_take = !engine_busy && ready_valid;
    assign last_tap = engine_tap == TAP_BITS'(MEMORY_TAPS - 1);
    // With one tap the selector reads as zero, so no read can fall outside the one-entry arrays.
    logic [TAP_BITS-1:0]       tap_select;

    assign tap_select = MEMORY_TAPS > 1 ? engine_tap : '0;
    assign tap_index = work_index[tap_select*8 +: 8];
    assign tap_u_i = work_u[tap_select*32 +: 16];
    assign tap_u_q = work_u[tap_select*32+16 +: 16];
    assign tap_data = read_data[tap_select];
    assign entry_marked = marks[tap_select][tap_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy <= 1'b0;
            engine_tap <= '0;
            step <= 3'd0;
        end else begin
            if (engine_take) begin
                engine_busy <= 1'b1;
                engine_tap <= '0;
                step <= 3'd0;
            end else if (engine_busy) begin
                if ((step == 3'd0 && entry_marked) || step == 3'd6) begin
                    step <= 3'd0;
                    if (last_tap) begin
                        engine_busy <= 1'b0;
                    end else begin
                        engine_tap <= engine_tap + 1'b1;
                    end
                end else begin
                    step <= step + 3'd1;
                end
            end
        end
    end

    always_comb begin
        if (step == 3'd0 || step == 3'd3) begin
            factor_error = work_error_i;
        end else begin
            factor_error = work_error_q;
        end
        if (step == 3'd0 || step == 3'd2) begin
            factor_u = tap_u_i;
        end else begin
            factor_u = tap_u_q;
        end
    end

    assign product_next = $signed(factor_error) * $signed(factor_u);
    assign sum_scaled = 34'($signed(sum) >>> cfg_step_shift);
    assign sum_rounded = {sum_scaled[33], sum_scaled} + 35'(16'h8000);
    assign gain_i_sum = {{3{tap_data[15]}}, tap_data[15:0]} + {delta[17], delta};
    assign gain_q_sum = {{3{tap_data[31]}}, tap_data[31:16]} + {delta[17], delta};

    always_comb begin
        if (gain_i_sum[18:15] == 4'b0000 || gain_i_sum[18:15] == 4'b1111) begin
            gain_i_new = gain_i_sum[15:0];
        end else if (gain_i_sum[18]) begin
            gain_i_new = 16'h8000;
        end else begin
            gain_i_new = 16'h7FFF;
        end
        if (gain_q_sum[18:15] == 4'b0000 || gain_q_sum[18:15] == 4'b1111) begin
            gain_q_new = gain_q_sum[15:0];
        end else if (gain_q_sum[18]) begin
            gain_q_new = 16'h8000;
        end else begin
            gain_q_new = 16'h7FFF;
        end
    end

    // ENGINE DATAPATH CLOCK
    logic engine_clk;

    ifr_clock_gate u_engine_gate (
        .clk       (clk),
        .enable    (engine_busy || engine_take),
        .scan_mode (scan_mode),
        .gated_clk (engine_clk)
    );

    always_ff @(posedge engine_clk) begin
        if (engine_take) begin
            work_error_i <= ready_error_i;
            work_error_q <= ready_error_q;
            work_u <= ready_u;
            work_index <= ready_index;
        end
        product <= product_next;
        if (step == 3'd1 || step == 3'd3) begin
            sum <= {product[32], product};
        end else if (step == 3'd2) begin
            sum <= sum + {product[32], product};
        end else if (step == 3'd4) begin
            sum <= sum - {product[32], product};
        end
        if (step == 3'd3 || step == 3'd5) begin
            delta <= sum_rounded[33:16];
        end
        if (step == 3'd4) begin
            gain_i_new_held <= gain_i_new;
        end
    end

    // RING ACCESS
    // A ring access waits for the updater, which then never meets a ring access that has
    // started: a ring read returns its word before a following update read can. The core
    // lowers tbl_req at the edge that sees tbl_ack, and the next request is taken only
    // after the level has been seen low.
    typedef enum logic [1:0] {
        RING_IDLE,
        RING_READ,
        RING_DATA,
        RING_DONE
    } ring_state_t;

    ring_state_t ring_state;
    logic        ring_refused;
    logic        ring_tap_valid;

    assign ring_tap_valid = 32'(tbl_tap) < 32'(MEMORY_TAPS);
    assign ring_idle = ring_state == RING_IDLE;
    assign ring_refused = ring_idle && tbl_req && (state != NORMAL || !ring_tap_valid);
    assign ring_start = ring_idle && tbl_req && state == NORMAL && ring_tap_valid && !engine_busy && !ready_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_state <= RING_IDLE;
            tbl_ack <= 1'b0;
            tbl_error <= 1'b0;
        end else begin
            tbl_ack <= 1'b0;
            tbl_error <= 1'b0;
            case (ring_state)
                RING_IDLE: begin
                    if (ring_refused) begin
                        tbl_ack <= 1'b1;
                        tbl_error <= 1'b1;
                        ring_state <= RING_DONE;
                    end else if (ring_start && tbl_write) begin
                        tbl_ack <= 1'b1;
                        ring_state <= RING_DONE;
                    end else if (ring_start) begin
                        ring_state <= RING_READ;
                    end
                end
                RING_READ: begin
                    ring_state <= RING_DATA;
                end
                RING_DATA: begin
                    tbl_ack <= 1'b1;
                    ring_state <= RING_DONE;
                end
                default: begin
                    if (!tbl_req) begin
                        ring_state <= RING_IDLE;
                    end
                end
            endcase
        end
    end

    if (MEMORY_TAPS > 1) begin : g_rdata_taps
        assign tbl_rdata = read_data[TAP_BITS'(tbl_tap)];
    end else begin : g_rdata_single
        assign tbl_rdata = read_data[0];
    end

    // PORT B
    // Commands are registered at the macro pins. Read data is registered two edges after
    // the command; the copy writes the active table's word into the shadow table directly.
    logic [TABLES-1:0] read_issued;
    logic [TABLES-1:0] read_returns;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tab_b_men <= '0;
            tab_b_wen <= '0;
            tab_b_addr <= '0;
            tab_b_din <= '0;
            read_returns <= '0;
        end else begin
            read_returns <= read_issued;
            for (int t = 0; t < MEMORY_TAPS; t++) begin
                for (int k = 0; k < 2; k++) begin
                    tab_b_men[2*t+k] <= 1'b0;
                    tab_b_wen[2*t+k] <= 1'b0;
                    if (state == COPY) begin
                        if (k == 32'(bank) && copy_count <= 9'd255) begin
                            tab_b_men[2*t+k] <= 1'b1;
                            tab_b_addr[(2*t+k)*8 +: 8] <= copy_count[7:0];
                        end
                        if (k != 32'(bank) && copy_count >= 9'd2) begin
                            tab_b_men[2*t+k] <= 1'b1;
                            tab_b_wen[2*t+k] <= 1'b1;
                            tab_b_addr[(2*t+k)*8 +: 8] <= 8'(copy_count - 9'd2);
                            tab_b_din[(2*t+k)*32 +: 32] <= tab_b_dout[(2*t+32'(bank))*32 +: 32];
                        end
                    end else if (k != 32'(bank)) begin
                        if (engine_busy && 32'(engine_tap) == t && step == 3'd0 && !entry_marked) begin
                            tab_b_men[2*t+k] <= 1'b1;
                            tab_b_addr[(2*t+k)*8 +: 8] <= tap_index;
                        end
                        if (engine_busy && 32'(engine_tap) == t && step == 3'd6) begin
                            tab_b_men[2*t+k] <= 1'b1;
                            tab_b_wen[2*t+k] <= 1'b1;
                            tab_b_addr[(2*t+k)*8 +: 8] <= tap_index;
                            tab_b_din[(2*t+k)*32 +: 32] <= {gain_q_new, gain_i_new_held};
                        end
                        if (ring_start && 32'(tbl_tap) == t) begin
                            tab_b_men[2*t+k] <= 1'b1;
                            tab_b_wen[2*t+k] <= tbl_write;
                            tab_b_addr[(2*t+k)*8 +: 8] <= tbl_entry;
                            tab_b_din[(2*t+k)*32 +: 32] <= tbl_wdata;
                        end
                    end
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < TABLES; i++) begin
            read_issued[i] = tab_b_men[i] && !tab_b_wen[i] && state != COPY;
        end
    end

    for (genvar t = 0; t < MEMORY_TAPS; t++) begin : g_read_data
        always_ff @(posedge clk) begin
            if (read_returns[2*t] || read_returns[2*t+1]) begin
                read_data[t] <= read_returns[2*t] ? tab_b_dout[2*t*32 +: 32] : tab_b_dout[(2*t+1)*32 +: 32];
            end
        end
    end

    // UPDATE MARKS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < MEMORY_TAPS; t++) begin
                marks[t] <= 256'd0;
            end
        end else begin
            for (int t = 0; t < MEMORY_TAPS; t++) begin
                if (copy_end) begin
                    marks[t] <= 256'd0;
                end else if (engine_busy && 32'(engine_tap) == t && step == 3'd6) begin
                    marks[t][tap_index] <= 1'b1;
                end
            end
        end
    end

    // EVENTS
    assign ev_ref_dropped = drop_due || flush;
    assign ev_fb_ignored = fb_held_valid && fb_held_enable && !due_valid;
    assign ev_lms_update = engine_busy && step == 3'd6;
    assign ev_lms_skipped = engine_busy && step == 3'd0 && entry_marked;

    // RULES
    queue_room : assert property (@(posedge clk) disable iff (!rst_n) !(capture && count == 4'(DEPTH) && !pop));
    pair_room : assert property (@(posedge clk) disable iff (!rst_n) !(pair && ready_valid && !engine_take));

endmodule
