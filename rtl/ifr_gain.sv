// Power gain ramp and the gain multiply with rounding and saturation.
module ifr_gain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cor_valid,
    input  logic        cor_marker,
    input  logic [19:0] cor_x,
    input  logic [19:0] cor_y,
    input  logic [47:0] pend_gain_value,
    input  logic [47:0] pend_gain_slope,
    output logic        gain_valid,
    output logic        gain_marker,
    output logic [15:0] gain_i,
    output logic [15:0] gain_q
);

    // STAGE BITS E16 AND E17
    logic valid_e16;
    logic marker_e16;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e16   <= 1'b0;
            marker_e16  <= 1'b0;
            gain_valid  <= 1'b0;
            gain_marker <= 1'b0;
        end else begin
            valid_e16   <= cor_valid;
            marker_e16  <= cor_marker;
            gain_valid  <= valid_e16;
            gain_marker <= marker_e16;
        end
    end

    // GAIN RAMP
    // The ramp keeps the next slot's gain ready in a register, so only the
    // boundary's load sits in front of the multipliers. The value shifted down
    // by 30 is below 2^17, so only the lower clamp bound can act.
    logic [79:0] gain_ramp;
    logic [47:0] block_slope;
    logic [17:0] ramp_gain;
    logic [79:0] ramp_base;
    logic [47:0] slope;
    logic [79:0] ramp_next;
    logic [17:0] load_gain;
    logic [17:0] gain;

    assign ramp_base = cor_marker ? {pend_gain_value, 32'h0} : gain_ramp;
    assign slope     = cor_marker ? pend_gain_slope : block_slope;
    assign ramp_next = ramp_base + {{32{slope[47]}}, slope};
    assign load_gain = pend_gain_value[47] ? 18'h0 : {1'b0, pend_gain_value[46:30]};
    assign gain      = cor_marker ? load_gain : ramp_gain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_ramp   <= '0;
            block_slope <= '0;
            ramp_gain   <= '0;
        end else begin
            gain_ramp   <= ramp_next;
            block_slope <= slope;
            ramp_gain   <= ramp_next[79] ? 18'h0 : {1'b0, ramp_next[78:62]};
        end
    end

    // PRODUCTS AT E16
    logic signed [18:0] gain_signed;
    logic signed [37:0] product_i;
    logic signed [37:0] product_q;
    logic signed [20:0] scaled_i;
    logic signed [20:0] scaled_q;

    assign gain_signed = {1'b0, gain};
    assign product_i   = $signed(cor_x) * gain_signed;
    assign product_q   = $signed(cor_y) * gain_signed;

    always_ff @(posedge clk) begin
        scaled_i <= product_i[37:17];
        scaled_q <= product_q[37:17];
    end

    // ROUNDING AND SATURATION AT E17
    logic signed [20:0] rounded_i;
    logic signed [20:0] rounded_q;

    assign rounded_i = {scaled_i[20], scaled_i[20:1]} + {20'h0, scaled_i[0]};
    assign rounded_q = {scaled_q[20], scaled_q[20:1]} + {20'h0, scaled_q[0]};

    always_ff @(posedge clk) begin
        if (rounded_i > 21'sd32767) begin
            gain_i <= 16'h7FFF;
        end else if (rounded_i < -21'sd32768) begin
            gain_i <= 16'h8000;
        end else begin
            gain_i <= rounded_i[15:0];
        end
        if (rounded_q > 21'sd32767) begin
            gain_q <= 16'h7FFF;
        end else if (rounded_q < -21'sd32768) begin
            gain_q <= 16'h8000;
        end else begin
            gain_q <= rounded_q[15:0];
        end
    end

endmodule
