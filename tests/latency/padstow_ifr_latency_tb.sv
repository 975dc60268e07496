// Playout read to converter port latency and evaluation time, measured on a running stream.
module padstow_ifr_latency_tb;

    localparam int          FIXED_LATENCY = 25;
    localparam int          LATENCY_LIMIT = 27;
    localparam int          EVALUATION_LIMIT = 256;
    localparam int          BLOCK_LENGTH = 256;
    localparam int          RUN_BLOCKS = 40;
    localparam logic [47:0] RATIO = 48'h6FF3_1C2A_9B57;     // about 0.437 input samples a slot
    localparam logic [47:0] FREQUENCY = 48'h0123_4567_89AB;
    localparam logic [47:0] GAIN = 48'h26DD_4000_0000;      // near unity after the CORDIC gain

    localparam logic [15:0] A_CONTROL = 16'h001;
    localparam logic [15:0] A_BLOCK_LENGTH = 16'h002;
    localparam logic [15:0] A_SEGMENT_COMMIT = 16'h00A;
    localparam logic [15:0] A_EVAL_CYCLES = 16'h014;
    localparam logic [15:0] A_SEGMENT = 16'h400;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b1;
    logic         mod_valid = 1'b0;
    logic         mod_ready;
    logic [63:0]  mod_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [31:0]  ring_in_data = '0;
    logic         ring_out_valid;
    logic [31:0]  ring_out_data;
    logic         dac_valid;
    logic [31:0]  dac_data;
    logic         fb_valid = 1'b0;
    logic [31:0]  fb_data = '0;
    logic [127:0] adc_in = '0;
    logic [127:0] adc_out;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    // Top module, padstow_ifr unless DUT_TOP names another
`ifndef DUT_TOP
`define DUT_TOP padstow_ifr
`endif
    `DUT_TOP dut (.*);

    always #3.635 clk = ~clk;
    always #20.0 ring_clk = ~ring_clk;

    int errors = 0;

    task automatic complain(input string text);
        errors++;
        if (errors <= 20) begin
            $display("latency: %s", text);
        end
    endtask

    // RING ACCESS
    logic [7:0]  tag = 8'd0;
    bit          awaiting = 1'b0;
    bit          header_seen = 1'b0;
    bit          answered = 1'b0;
    logic [31:0] answer_header;
    logic [31:0] answer_data;

    always @(posedge ring_clk) begin
        if (awaiting && ring_out_valid) begin
            if (header_seen) begin
                answer_data = ring_out_data;
                header_seen = 1'b0;
                answered = 1'b1;
            end else if (ring_out_data[31] && ring_out_data[28:24] == 5'd5 && ring_out_data[23:16] == tag) begin
                answer_header = ring_out_data;
                header_seen = 1'b1;
            end
        end
    end

    task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
        int waited;
        tag++;
        answered = 1'b0;
        awaiting = 1'b1;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, write, 1'b0, 5'd5, tag, address};
        @(negedge ring_clk);
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        waited = 0;
        while (!answered && waited < 400) begin
            @(negedge ring_clk);
            waited++;
        end
        awaiting = 1'b0;
        read_data = answer_data;
        if (!answered) begin
            complain($sformatf("no response to the access of %03h", address));
        end else if (answer_header[29]) begin
            complain($sformatf("error response to the access of %03h", address));
        end
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        ring_access(1'b1, address, data, ignored);
    endtask

    task automatic segment_word(input int slot, input int word, input logic [47:0] value);
        ring_write(A_SEGMENT + 16'(32 * slot + 2 * word), value[31:0]);
        ring_write(A_SEGMENT + 16'(32 * slot + 2 * word + 1), {16'h0000, value[47:32]});
    endtask

    // STREAM
    // Samples count up, so the read address of every consumed sample is known.
    logic [31:0] next_sample = 32'd0;

    always @(posedge clk) begin
        if (mod_valid && mod_ready) begin
            next_sample <= next_sample + 32'd2;
        end
    end

    always @(negedge clk) begin
        mod_data <= {next_sample + 32'd1, next_sample};
    end

    // EDGE COUNT
    // It moves on the falling edge, so every block below sees one number at a rising edge.
    longint edge_number = 0;

    always @(negedge clk) begin
        edge_number++;
    end

    // PLAYOUT READS
    longint read_edges [$];
    longint consumed = 0;

    always @(posedge clk) begin
        if (dut.play_consume) begin
            if (!(dut.u_playout_ram.u_macro.A_MEN && !dut.u_playout_ram.u_macro.A_WEN)) begin
                complain($sformatf("edge %0d consumes a sample without a playout SRAM read", edge_number));
            end else if (dut.u_playout_ram.u_macro.A_ADDR !== 8'(consumed >> 1)) begin
                complain($sformatf("edge %0d reads word %0d for sample %0d", edge_number,
                                   dut.u_playout_ram.u_macro.A_ADDR, consumed));
            end
            read_edges.push_back(edge_number);
            consumed++;
        end
    end

    // CONVERTER PORT
    // Slot n carries when the accumulator, from zero at the run start, passes 2^48 while adding the
    // constant ratio. dac_valid seen before edge k was loaded at edge k - 1.
    bit          run_started = 1'b0;
    longint      slot = 0;
    logic [48:0] accumulator = '0;
    longint      measured = 0;
    int          latency_min = 1 << 30;
    int          latency_max = 0;
    longint      last_valid_edge = 0;

    always @(posedge clk) begin
        longint leave_edge;
        longint latency;
        leave_edge = edge_number - 1;
        if (dac_valid === 1'b1) begin
            if (!run_started) begin
                run_started = 1'b1;
                slot = 0;
                accumulator = '0;
            end
            accumulator = {1'b0, accumulator[47:0]} + {1'b0, RATIO};
            if (accumulator[48]) begin
                if (read_edges.size() == 0) begin
                    complain($sformatf("slot %0d carried but no playout read preceded it", slot));
                end else begin
                    latency = leave_edge - read_edges.pop_front();
                    measured++;
                    latency_min = latency < latency_min ? int'(latency) : latency_min;
                    latency_max = latency > latency_max ? int'(latency) : latency_max;
                    if (latency != FIXED_LATENCY || latency > LATENCY_LIMIT) begin
                        complain($sformatf("slot %0d left dac_* %0d edges after its playout read", slot, latency));
                    end
                end
            end
            slot++;
            last_valid_edge = leave_edge;
        end else if (dac_valid !== 1'b0) begin
            complain($sformatf("dac_valid is unknown before edge %0d", edge_number));
        end else if (run_started) begin
            complain($sformatf("the run stopped at slot %0d", slot));
            run_started = 1'b0;
        end
    end

    // EVALUATIONS
    // An evaluation that starts after the last commit must leave next-block parameters by the next marker.
    longint marker_edge = -1;
    longint committed_edge = -1;
    int     evaluations = 0;
    int     evaluation_max = 0;
    int     ready_checked = 0;
    longint previous_marker_edge = -1;

    always @(posedge clk) begin
        if (rst_n && dut.core_rst_n) begin
            if (dut.u_evaluator.finish) begin
                if (marker_edge < 0) begin
                    complain($sformatf("an evaluation finished at edge %0d without a marker", edge_number));
                end else begin
                    evaluations++;
                    if (edge_number - marker_edge > evaluation_max) begin
                        evaluation_max = int'(edge_number - marker_edge);
                    end
                    if (edge_number - marker_edge > EVALUATION_LIMIT) begin
                        complain($sformatf("the evaluation from edge %0d took %0d cycles", marker_edge,
                                           edge_number - marker_edge));
                    end
                    marker_edge = -1;
                end
            end
            if (dut.blk_marker) begin
                if (committed_edge >= 0 && marker_edge < 0 && previous_marker_edge > committed_edge) begin
                    ready_checked++;
                    if (dut.u_evaluator.next_valid !== 1'b1) begin
                        complain($sformatf("no next-block parameters at the marker of edge %0d", edge_number));
                    end
                end
                previous_marker_edge = edge_number;
                if (marker_edge >= 0) begin
                    complain($sformatf("the evaluation from edge %0d had not finished at the next marker",
                                       marker_edge));
                end
                marker_edge = edge_number;
            end
        end
    end

    // SEQUENCE
    initial begin
        logic [31:0] eval_cycles;

        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #400;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);

        ring_write(A_BLOCK_LENGTH, BLOCK_LENGTH);
        segment_word(0, 0, 48'd0);
        segment_word(0, 1, RATIO);
        segment_word(0, 5, FREQUENCY);
        segment_word(0, 9, GAIN);
        for (int word = 2; word <= 12; word++) begin
            if (word != 5 && word != 9) begin
                segment_word(0, word, 48'd0);
            end
        end
        ring_write(A_SEGMENT_COMMIT, 32'd0);

        // Fifteen more valid slots, tagged 2^46 slots ahead, make every search read all sixteen tags.
        for (int slot = 1; slot < 16; slot++) begin
            segment_word(slot, 0, 48'h4000_0000_0000 + 48'(slot));
            ring_write(A_SEGMENT_COMMIT, 32'(slot));
        end
        committed_edge = edge_number;

        @(negedge clk);
        mod_valid = 1'b1;
        ring_write(A_CONTROL, 32'd1);

        // Run for whole blocks once the first slot is out
        while (!run_started && edge_number < 40000) begin
            @(negedge clk);
        end
        if (!run_started) begin
            complain("the resampler never started");
        end
        repeat (RUN_BLOCKS * BLOCK_LENGTH) @(negedge clk);

        ring_access(1'b0, A_EVAL_CYCLES, 32'd0, eval_cycles);
        if (eval_cycles != evaluation_max) begin
            complain($sformatf("EVAL_CYCLES reads %0d, the longest evaluation seen took %0d", eval_cycles,
                               evaluation_max));
        end

        // A read older than the latency limit must have reached the port.
        if (read_edges.size() > 0 && last_valid_edge - read_edges[0] > LATENCY_LIMIT) begin
            complain($sformatf("%0d playout reads never reached the port", read_edges.size()));
        end
        if (measured < 1000) begin
            complain($sformatf("only %0d consumed samples were measured", measured));
        end
        if (ready_checked < RUN_BLOCKS) begin
            complain($sformatf("next-block parameters were checked at only %0d markers", ready_checked));
        end
        if (evaluations < RUN_BLOCKS) begin
            complain($sformatf("only %0d evaluations were seen", evaluations));
        end

        $display("latency: %0d consumed samples, read to port %0d to %0d cycles (fixed %0d, limit %0d)",
                 measured, latency_min, latency_max, FIXED_LATENCY, LATENCY_LIMIT);
        $display("latency: %0d evaluations, longest %0d cycles (limit %0d)", evaluations, evaluation_max,
                 EVALUATION_LIMIT);
        if (errors == 0) begin
            $display("LATENCY PASS");
        end else begin
            $display("LATENCY FAIL: %0d faults", errors);
            $error("latency check failed");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #2ms;
        $display("LATENCY FAIL: time-out");
        $fatal(1, "time-out");
    end

endmodule
