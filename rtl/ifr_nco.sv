// Carrier NCO with its frequency ramp, aligned to the Farrow output.
module ifr_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        win_valid,
    input  logic        win_marker,
    input  logic        win_first,
    input  logic [47:0] pend_freq_value,
    input  logic [47:0] pend_freq_slope,
    output logic [19:0] nco_theta
);

    // STAGE BITS E3 TO E8
    // The phase is worked out in the cycle before E9, so only these bits wait.
    logic [8:3] valid_pipe;
    logic [8:3] marker_pipe;
    logic [8:3] first_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe  <= '0;
            marker_pipe <= '0;
            first_pipe  <= '0;
        end else begin
            valid_pipe  <= {valid_pipe[7:3], win_valid};
            marker_pipe <= {marker_pipe[7:3], win_marker};
            first_pipe  <= {first_pipe[7:3], win_first};
        end
    end

    // FREQUENCY RAMP
    // The slope is copied at the marker, because the next block's set reaches
    // the pending registers while this block's last slots are still on the way.
    logic [79:0] freq_ramp;
    logic [47:0] block_slope;
    logic [79:0] ramp_base;
    logic [47:0] slope;
    logic [47:0] freq;

    assign ramp_base = marker_pipe[8] ? {pend_freq_value, 32'h0} : freq_ramp;
    assign slope     = marker_pipe[8] ? pend_freq_slope : block_slope;
    assign freq      = ramp_base[79:32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_ramp   <= '0;
            block_slope <= '0;
        end else begin
            freq_ramp   <= ramp_base + {{32{slope[47]}}, slope};
            block_slope <= slope;
        end
    end

    // PHASE
    // The phase stays zero outside a run and restarts from zero with its first slot.
    logic [47:0] phase;
    logic [47:0] slot_phase;

    assign slot_phase = first_pipe[8] ? 48'h0 : phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (valid_pipe[8]) begin
            phase <= slot_phase + freq;
        end else begin
            phase <= '0;
        end
    end

    always_ff @(posedge clk) begin
        nco_theta <= slot_phase[47:28];
    end

endmodule
