// Cubic Catmull-Rom Farrow interpolator for I and Q.
module ifr_farrow (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        win_valid,
    input  logic        win_marker,
    input  logic        win_first,
    input  logic [31:0] win_w0,
    input  logic [31:0] win_w1,
    input  logic [31:0] win_w2,
    input  logic [31:0] win_w3,
    input  logic [17:0] win_mu,
    output logic        far_valid,
    output logic        far_marker,
    output logic        far_first,
    output logic [15:0] far_i,
    output logic [15:0] far_q
);

    // STAGE BITS E3 TO E9
    logic [9:3] valid_pipe;
    logic [9:3] marker_pipe;
    logic [9:3] first_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe  <= '0;
            marker_pipe <= '0;
            first_pipe  <= '0;
        end else begin
            valid_pipe  <= {valid_pipe[8:3], win_valid};
            marker_pipe <= {marker_pipe[8:3], win_marker};
            first_pipe  <= {first_pipe[8:3], win_first};
        end
    end

    assign far_valid  = valid_pipe[9];
    assign far_marker = marker_pipe[9];
    assign far_first  = first_pipe[9];

    // CLOCK GATE
    // Open while a valid slot enters any of the stages E3 to E9.
    logic data_enable;
    logic data_clk;

    assign data_enable = win_valid | |valid_pipe[8:3];

    ifr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_mode (scan_mode),
        .gated_clk (data_clk)
    );

    // POSITION PIPELINE
    logic signed [18:0] mu_pipe [3:7];         // mu with a zero sign bit

    always_ff @(posedge data_clk) begin
        mu_pipe[3] <= {1'b0, win_mu};
        for (int stage = 4; stage <= 7; stage++) begin
            mu_pipe[stage] <= mu_pipe[stage-1];
        end
    end

    // I AND Q DATAPATHS
    logic [15:0] result [0:1];

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic signed [19:0] w0;
        logic signed [19:0] w1;
        logic signed [19:0] w2;
        logic signed [19:0] w3;

        assign w0 = 20'(signed'(win_w0[16*part +: 16]));
        assign w1 = 20'(signed'(win_w1[16*part +: 16]));
        assign w2 = 20'(signed'(win_w2[16*part +: 16]));
        assign w3 = 20'(signed'(win_w3[16*part +: 16]));

        // Coefficients at E3
        logic signed [16:0] a0_e3;
        logic signed [16:0] a1_e3;
        logic signed [19:0] a2_e3;
        logic signed [19:0] a3_e3;

        always_ff @(posedge data_clk) begin
            a0_e3 <= 17'(w1 <<< 1);
            a1_e3 <= 17'(w2 - w0);
            a2_e3 <= (w0 <<< 1) - (w1 <<< 2) - w1 + (w2 <<< 2) - w3;
            a3_e3 <= w1 - w0 + (w1 <<< 1) - (w2 <<< 1) - w2 + w3;
        end

        // Coefficients waiting for their Horner step
        logic signed [19:0] a2_e4;
        logic signed [16:0] a1_e4;
        logic signed [16:0] a1_e5;
        logic signed [16:0] a1_e6;
        logic signed [16:0] a0_e4;
        logic signed [16:0] a0_e5;
        logic signed [16:0] a0_e6;
        logic signed [16:0] a0_e7;
        logic signed [16:0] a0_e8;

        always_ff @(posedge data_clk) begin
            a2_e4 <= a2_e3;
            a1_e4 <= a1_e3;
            a1_e5 <= a1_e4;
            a1_e6 <= a1_e5;
            a0_e4 <= a0_e3;
            a0_e5 <= a0_e4;
            a0_e6 <= a0_e5;
            a0_e7 <= a0_e6;
            a0_e8 <= a0_e7;
        end

        // Horner step one, E4 and E5
        logic signed [40:0] product_1;
        logic signed [23:0] scaled_e4;
        logic signed [21:0] h_e5;

        assign product_1 = a3_e3 * mu_pipe[3];

        always_ff @(posedge data_clk) begin
            scaled_e4 <= product_1[40:17];
            h_e5      <= 22'(scaled_e4[23:1]) + 22'(a2_e4) + 22'(scaled_e4[0]);
        end

        // Horner step two, E6 and E7
        logic signed [40:0] product_2;
        logic signed [23:0] scaled_e6;
        logic signed [21:0] h_e7;

        assign product_2 = h_e5 * mu_pipe[5];

        always_ff @(posedge data_clk) begin
            scaled_e6 <= product_2[40:17];
            h_e7      <= 22'(scaled_e6[23:1]) + 22'(a1_e6) + 22'(scaled_e6[0]);
        end

        // Horner step three, E8 and E9
        logic signed [40:0] product_3;
        logic signed [23:0] scaled_e8;
        logic signed [21:0] h_final;
        logic signed [20:0] halved;

        assign product_3 = h_e7 * mu_pipe[7];

        always_ff @(posedge data_clk) begin
            scaled_e8 <= product_3[40:17];
        end

        assign h_final = 22'(scaled_e8[23:1]) + 22'(a0_e8) + 22'(scaled_e8[0]);
        assign halved  = 21'(h_final[21:1]) + 21'(h_final[0]);

        always_ff @(posedge data_clk) begin
            if (halved > 21'sd32767) begin
                result[part] <= 16'h7FFF;
            end else if (halved < -21'sd32768) begin
                result[part] <= 16'h8000;
            end else begin
                result[part] <= halved[15:0];
            end
        end
    end

    assign far_i = result[0];
    assign far_q = result[1];

endmodule
