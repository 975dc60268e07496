// Sixteen-step CORDIC rotator, three micro-rotations per cycle after the quadrant step.
module ifr_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        far_valid,
    input  logic        far_marker,
    input  logic        far_first,
    input  logic [15:0] far_i,
    input  logic [15:0] far_q,
    input  logic [19:0] nco_theta,
    output logic        cor_valid,
    output logic        cor_marker,
    output logic [19:0] cor_x,
    output logic [19:0] cor_y
);

    localparam int STEPS = 16;

    localparam logic [18:0] ATAN [0:STEPS-1] = '{
        19'd131072, 19'd77376, 19'd40884, 19'd20753,
        19'd10417,  19'd5213,  19'd2607,  19'd1304,
        19'd652,    19'd326,   19'd163,   19'd81,
        19'd41,     19'd20,    19'd10,    19'd5
    };

    // A register stands in front of these micro-rotations: E10 to E14.
    localparam logic [STEPS-1:0] STAGE_START = 16'b0100_1001_0010_0100;

    // STAGE BITS E10 TO E15
    logic [15:10] valid_pipe;
    logic [15:10] marker_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe  <= '0;
            marker_pipe <= '0;
        end else begin
            valid_pipe  <= {valid_pipe[14:10], far_valid};
            marker_pipe <= {marker_pipe[14:10], far_marker};
        end
    end

    assign cor_valid  = valid_pipe[15];
    assign cor_marker = marker_pipe[15];

    // QUADRANT STEP
    logic [19:0] turn;
    logic [1:0]  quadrant;
    logic [19:0] start_x;
    logic [19:0] start_y;
    logic [19:0] turned_x;
    logic [19:0] turned_y;
    logic [18:0] turned_z;

    assign turn     = nco_theta + 20'h2_0000;
    assign quadrant = turn[19:18];
    assign start_x  = {{2{far_i[15]}}, far_i, 2'b00};
    assign start_y  = {{2{far_q[15]}}, far_q, 2'b00};

    always_comb begin
        case (quadrant)
            2'd0: begin
                turned_x = start_x;
                turned_y = start_y;
            end
            2'd1: begin
                turned_x = -start_y;
                turned_y = start_x;
            end
            2'd2: begin
                turned_x = -start_x;
                turned_y = -start_y;
            end
            default: begin
                turned_x = start_y;
                turned_y = -start_x;
            end
        endcase
    end

    assign turned_z = {~turn[17], ~turn[17], turn[16:0]};

    // MICRO-ROTATIONS
    // The half-up rounding of each shifted term rides in as the adder's carry-in.
    for (genvar i = 0; i < STEPS; i++) begin : g_step
        logic [19:0] x;
        logic [19:0] y;
        logic [18:0] z;
        logic        clockwise;
        logic [19:0] shifted_x;
        logic [19:0] shifted_y;
        logic        round_x;
        logic        round_y;
        logic        carry_x;
        logic        carry_y;
        logic [19:0] x_out;
        logic [19:0] y_out;
        logic [18:0] z_out;

        if (i == 0) begin : g_first
            assign x = turned_x;
            assign y = turned_y;
            assign z = turned_z;
        end else if (STAGE_START[i]) begin : g_register
            always_ff @(posedge clk) begin
                x <= g_step[i-1].x_out;
                y <= g_step[i-1].y_out;
                z <= g_step[i-1].z_out;
            end
        end else begin : g_chain
            assign x = g_step[i-1].x_out;
            assign y = g_step[i-1].y_out;
            assign z = g_step[i-1].z_out;
        end

        assign clockwise = z[18];
        assign shifted_x = 20'($signed(x) >>> i);
        assign shifted_y = 20'($signed(y) >>> i);

        if (i == 0) begin : g_exact
            assign round_x = 1'b0;
            assign round_y = 1'b0;
        end else begin : g_round
            assign round_x = x[i-1];
            assign round_y = y[i-1];
        end

        assign carry_x = round_y ^ ~clockwise;
        assign carry_y = round_x ^ clockwise;
        assign x_out   = x + (shifted_y ^ {20{~clockwise}}) + {19'h0, carry_x};
        assign y_out   = y + (shifted_x ^ {20{clockwise}}) + {19'h0, carry_y};
        assign z_out   = clockwise ? z + ATAN[i] : z - ATAN[i];
    end

    // OUTPUT AT E15
    always_ff @(posedge clk) begin
        cor_x <= g_step[STEPS-1].x_out;
        cor_y <= g_step[STEPS-1].y_out;
    end

endmodule
