// Block time base and evaluation of the segment cubics for the next block.
module ifr_evaluator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic [12:0] cfg_block_length,
    input  logic        cfg_timebase_load,
    input  logic [47:0] cfg_timebase_value,
    input  logic [15:0] segment_valid,
    output logic        eval_busy,
    output logic        eval_rd,
    output logic [7:0]  eval_addr,
    input  logic [63:0] eval_rdata,
    output logic        blk_marker,
    output logic        blk_restart,
    output logic        pend_valid,
    output logic [3:0]  pend_slot,
    output logic [47:0] pend_ratio_value,
    output logic [47:0] pend_ratio_slope,
    output logic [47:0] pend_freq_value,
    output logic [47:0] pend_freq_slope,
    output logic [47:0] pend_gain_value,
    output logic [47:0] pend_gain_slope,
    output logic [47:0] timebase_port,
    output logic [3:0]  port_slot,
    output logic        port_slot_valid,
    output logic [8:0]  eval_cycles,
    output logic        ev_muted_block,
    output logic        ev_segment_swap
);

    localparam int READ_STAGES = 3;   // eval_rd to eval_rdata, in edges
    localparam int PORT_DELAY = 25;   // accumulator to converter port

    typedef enum logic [1:0] {
        IDLE,
        SEARCH,
        FETCH
    } state_t;

    // TIME BASE AND BLOCKS
    logic [47:0] port_time;
    logic [11:0] slots_left;
    logic        marker_next;

    assign marker_next = cfg_timebase_load || (!blk_marker && slots_left == 12'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_time <= 48'd0;
            slots_left <= 12'd0;
            blk_marker <= 1'b1;
            blk_restart <= 1'b0;
        end else begin
            if (cfg_timebase_load) begin
                port_time <= cfg_timebase_value;
            end else begin
                port_time <= port_time + 48'd1;
            end
            if (blk_marker) begin
                slots_left <= 12'(cfg_block_length - 13'd2);
            end else begin
                slots_left <= slots_left - 12'd1;
            end
            blk_marker <= marker_next;
            blk_restart <= cfg_timebase_load;
        end
    end

    assign timebase_port = port_time - 48'(PORT_DELAY);

    // SEQUENCER
    state_t      state;
    logic [15:0] search_mask;
    logic [3:0]  search_slot;
    logic        search_read;
    logic        search_done;
    logic        best_found;
    logic [3:0]  best_slot;
    logic [1:0]  cubic;
    logic [2:0]  phase;
    logic [2:0]  issue;
    logic        fetch_read;
    logic        fetch_done;
    logic        busy_hold;
    logic [8:0]  elapsed;
    logic        finish;

    logic [READ_STAGES-1:0] read_valid;
    logic [READ_STAGES-1:0] read_coef;
    logic [3:0]             read_slot [READ_STAGES];

    always_comb begin
        search_slot = 4'd0;
        for (int i = 15; i >= 0; i--) begin
            if (search_mask[i]) begin
                search_slot = 4'(i);
            end
        end
    end

    assign search_read = state == SEARCH && search_mask != 16'd0;
    assign search_done = state == SEARCH && search_mask == 16'd0 && read_valid == '0;

    // Each cubic takes six reads (c3, c2, c2, c1, c1, c0) in phases 0 to 5. Every word is
    // used straight from eval_rdata three cycles later, so only sat48(3 * c3) is held in a
    // register. The multiplier issue runs three phases behind the reads.
    assign fetch_read = state == FETCH && cubic <= 2'd2;
    assign fetch_done = state == FETCH && cubic == 2'd3 && phase == 3'd3;
    assign finish = (search_done && !best_found) || fetch_done;

    always_comb begin
        if (phase >= 3'd3) begin
            issue = phase - 3'd3;
        end else begin
            issue = phase + 3'd3;
        end
    end

    assign eval_rd = search_read || fetch_read;

    always_comb begin
        if (state == FETCH) begin
            eval_addr = {best_slot, 4'(4 * cubic + 4) - 4'((phase + 3'd1) >> 1)};
        end else begin
            eval_addr = {search_slot, 4'd0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            search_mask <= 16'd0;
            cubic <= 2'd0;
            phase <= 3'd0;
            busy_hold <= 1'b0;
            elapsed <= 9'd0;
            eval_cycles <= 9'd0;
        end else begin
            if (blk_marker) begin
                state <= SEARCH;
                search_mask <= segment_valid;
                busy_hold <= 1'b1;
                elapsed <= 9'd1;
            end else begin
                if (state != IDLE) begin
                    elapsed <= elapsed + 9'd1;
                end
                if (search_read) begin
                    search_mask[search_slot] <= 1'b0;
                end
                if (search_done) begin
                    if (best_found) begin
                        state <= FETCH;
                    end else begin
                        state <= IDLE;
                    end
                    cubic <= 2'd0;
                    phase <= 3'd0;
                end
                if (state == FETCH) begin
                    if (phase == 3'd5) begin
                        phase <= 3'd0;
                        cubic <= cubic + 2'd1;
                    end else begin
                        phase <= phase + 3'd1;
                    end
                end
                if (fetch_done) begin
                    state <= IDLE;
                end
                // Ring accesses stay held until the last coefficient has reached eval_rdata.
                if ((search_done && !best_found) || (state == FETCH && cubic == 2'd3 && phase == 3'd1)) begin
                    busy_hold <= 1'b0;
                end
                if (finish && elapsed > eval_cycles) begin
                    eval_cycles <= elapsed;
                end
            end
        end
    end

    assign eval_busy = blk_marker || busy_hold;

    // READ TRACKING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
            read_coef <= '0;
            for (int i = 0; i < READ_STAGES; i++) begin
                read_slot[i] <= 4'd0;
            end
        end else begin
            if (blk_marker) begin
                read_valid <= '0;
            end else begin
                read_valid <= {read_valid[READ_STAGES-2:0], eval_rd};
            end
            read_coef <= {read_coef[READ_STAGES-2:0], fetch_read};
            read_slot[0] <= search_slot;
            for (int i = 1; i < READ_STAGES; i++) begin
                read_slot[i] <= read_slot[i-1];
            end
        end
    end

    // DATAPATH CLOCK
    logic datapath_clk;

    ifr_clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (blk_marker || state != IDLE),
        .scan_mode (scan_mode),
        .gated_clk (datapath_clk)
    );

    // TAG SEARCH
    logic        tag_arrives;
    logic [47:0] target_time;
    logic [47:0] distance;
    logic [47:0] best_distance;
    logic        distance_better;
    logic [23:0] position;

    assign tag_arrives = read_valid[READ_STAGES-1] && !read_coef[READ_STAGES-1];
    assign distance = target_time - eval_rdata[47:0];
    assign distance_better = tag_arrives && !distance[47] && (!best_found || distance < best_distance);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            best_slot <= 4'd0;
        end else begin
            if (blk_marker) begin
                best_found <= 1'b0;
            end else if (distance_better) begin
                best_found <= 1'b1;
                best_slot <= read_slot[READ_STAGES-1];
            end
        end
    end

    always_ff @(posedge datapath_clk) begin
        if (blk_marker) begin
            target_time <= port_time + 48'(cfg_block_length);
        end
        if (distance_better) begin
            best_distance <= distance;
        end
        if (search_done) begin
            if (best_distance[46:32] != 15'd0) begin
                position <= 24'hFF_FFFF;
            end else begin
                position <= best_distance[31:8];
            end
        end
    end

    // SHARED MULTIPLIER
    // Issues 0 to 4 are value step 1, slope step 1, value step 2, slope step 2 and value
    // step 3; issue 5 is idle. Stage one forms two 48x12 partial products, stage two adds
    // them with the rounding constant and the addend from eval_rdata, then saturates.
    logic [47:0]        coef;
    logic [47:0]        triple_c3_held;
    logic [49:0]        triple_c3;
    logic [47:0]        scaled_c3;
    logic [47:0]        scaled_c2;
    logic [47:0]        operand;
    logic [47:0]        addend;
    logic signed [59:0] product_low;
    logic signed [59:0] product_high;
    logic [59:0]        part_low;
    logic [59:0]        part_high;
    logic [2:0]         part_issue;
    logic [72:0]        horner_sum;
    logic [47:0]        horner_result;

    assign coef = eval_rdata[47:0];
    assign triple_c3 = {{2{coef[47]}}, coef} + {coef[47], coef, 1'b0};

    always_comb begin
        if (triple_c3[49:47] == 3'b000 || triple_c3[49:47] == 3'b111) begin
            scaled_c3 = triple_c3[47:0];
        end else if (triple_c3[49]) begin
            scaled_c3 = {1'b1, 47'd0};
        end else begin
            scaled_c3 = {1'b0, {47{1'b1}}};
        end
        if (coef[47] == coef[46]) begin
            scaled_c2 = {coef[46:0], 1'b0};
        end else if (coef[47]) begin
            scaled_c2 = {1'b1, 47'd0};
        end else begin
            scaled_c2 = {1'b0, {47{1'b1}}};
        end
    end

    always_comb begin
        if (issue == 3'd0) begin
            operand = coef;
        end else if (issue == 3'd1) begin
            operand = triple_c3_held;
        end else begin
            operand = horner_result;
        end
        if (part_issue == 3'd1) begin
            addend = scaled_c2;
        end else begin
            addend = coef;
        end
    end

    assign product_low = $signed(operand) * $signed({1'b0, position[11:0]});
    assign product_high = $signed(operand) * $signed({1'b0, position[23:12]});

    assign horner_sum = {{13{part_low[59]}}, part_low}
                      + {part_high[59], part_high, 12'd0}
                      + {addend[47], addend, 24'd0}
                      + 73'(24'h80_0000);

    always_ff @(posedge datapath_clk) begin
        triple_c3_held <= scaled_c3;
        part_low <= product_low;
        part_high <= product_high;
        part_issue <= issue;
        if (horner_sum[72:71] == 2'b01) begin
            horner_result <= {1'b0, {47{1'b1}}};
        end else if (horner_sum[72:71] == 2'b10) begin
            horner_result <= {1'b1, 47'd0};
        end else begin
            horner_result <= horner_sum[71:24];
        end
    end

    // NEXT BLOCK RESULTS
    // Index 0 is the ratio, 1 the frequency and 2 the gain.
    logic [47:0] next_value [3];
    logic [47:0] next_slope [3];
    logic        next_valid;
    logic [3:0]  next_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_slot <= 4'd0;
        end else begin
            if (blk_marker) begin
                next_valid <= 1'b0;
            end else if (fetch_done) begin
                next_valid <= 1'b1;
                next_slot <= best_slot;
            end
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_next
        logic        slope_clk;
        logic        value_clk;
        logic [47:0] slope;
        logic [47:0] value;

        ifr_clock_gate u_slope_gate (
            .clk       (clk),
            .enable    (state == FETCH && cubic == 2'(i + 1) && phase == 3'd2),
            .scan_mode (scan_mode),
            .gated_clk (slope_clk)
        );

        ifr_clock_gate u_value_gate (
            .clk       (clk),
            .enable    (state == FETCH && cubic == 2'(i + 1) && phase == 3'd3),
            .scan_mode (scan_mode),
            .gated_clk (value_clk)
        );

        always_ff @(posedge slope_clk or negedge rst_n) begin
            if (!rst_n) begin
                slope <= 48'd0;
            end else begin
                slope <= horner_result;
            end
        end

        always_ff @(posedge value_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 48'd0;
            end else begin
                value <= horner_result;
            end
        end

        assign next_slope[i] = slope;
        assign next_value[i] = value;
    end

    // PENDING SET
    // A load forces the block that it starts to have no parameters.
    logic        take_next;
    logic        pend_clk;
    logic [47:0] pend_value [3];
    logic [47:0] pend_slope [3];

    assign take_next = next_valid && !cfg_timebase_load;

    ifr_clock_gate u_pend_gate (
        .clk       (clk),
        .enable    (marker_next),
        .scan_mode (scan_mode),
        .gated_clk (pend_clk)
    );

    always_ff @(posedge pend_clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            pend_slot <= 4'd0;
            for (int i = 0; i < 3; i++) begin
                pend_value[i] <= 48'd0;
                pend_slope[i] <= 48'd0;
            end
        end else begin
            pend_valid <= take_next;
            pend_slot <= take_next ? next_slot : 4'd0;
            for (int i = 0; i < 3; i++) begin
                pend_value[i] <= take_next ? next_value[i] : 48'd0;
                pend_slope[i] <= take_next ? next_slope[i] : 48'd0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_segment_swap <= 1'b0;
        end else begin
            ev_segment_swap <= marker_next && take_next && (!pend_valid || next_slot != pend_slot);
        end
    end

    assign pend_ratio_value = pend_value[0];
    assign pend_ratio_slope = pend_slope[0];
    assign pend_freq_value = pend_value[1];
    assign pend_freq_slope = pend_slope[1];
    assign pend_gain_value = pend_value[2];
    assign pend_gain_slope = pend_slope[2];

    assign ev_muted_block = blk_marker && !pend_valid;

    // BLOCK AT THE PORT
    logic [4:0] port_delay [PORT_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < PORT_DELAY; i++) begin
                port_delay[i] <= 5'd0;
            end
        end else begin
            port_delay[0] <= {pend_valid, pend_slot};
            for (int i = 1; i < PORT_DELAY; i++) begin
                port_delay[i] <= port_delay[i-1];
            end
        end
    end

    assign port_slot_valid = port_delay[PORT_DELAY-1][4];
    assign port_slot = port_delay[PORT_DELAY-1][3:0];

    // RULES
    evaluation_time : assert property (@(posedge clk) disable iff (!rst_n) elapsed <= 9'd120);

endmodule
