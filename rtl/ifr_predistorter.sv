// Memory predistorter: magnitude index, active table read, complex gain and tap sum.
module ifr_predistorter #(
    parameter int MEMORY_TAPS = 1
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_mode,
    input  logic                        gain_valid,
    input  logic                        gain_marker,
    input  logic [15:0]                 gain_i,
    input  logic [15:0]                 gain_q,
    output logic [2*MEMORY_TAPS-1:0]    tab_a_men,
    output logic [2*MEMORY_TAPS*8-1:0]  tab_a_addr,
    input  logic [2*MEMORY_TAPS*32-1:0] tab_a_dout,
    input  logic                        swap_armed,
    output logic                        swap_taken,
    output logic                        bank,
    output logic                        cap_valid,
    output logic                        cap_marker,
    output logic [MEMORY_TAPS*32-1:0]   cap_u,
    output logic [MEMORY_TAPS*8-1:0]    cap_index,
    output logic                        dac_valid,
    output logic [31:0]                 dac_data
);

    localparam int SUM_WIDTH = 35;

    // STAGE BITS E18 TO E24
    logic [24:18] valid_pipe;
    logic [19:18] marker_pipe;
    logic         bank_e20;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe  <= '0;
            marker_pipe <= '0;
        end else begin
            valid_pipe  <= {valid_pipe[23:18], gain_valid};
            marker_pipe <= {marker_pipe[18], gain_marker};
        end
    end

    assign cap_valid  = valid_pipe[19];
    assign cap_marker = marker_pipe[19];

    // BANK
    // A boundary that reaches E19 with a swap armed flips the bank for itself
    // and every later slot.
    logic flip;
    logic slot_bank;

    assign flip      = marker_pipe[18] & swap_armed;
    assign slot_bank = bank ^ flip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank       <= 1'b0;
            swap_taken <= 1'b0;
            bank_e20   <= 1'b0;
        end else begin
            bank       <= slot_bank;
            swap_taken <= flip;
            bank_e20   <= bank;
        end
    end

    // TABLE ENABLES AT E19
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tab_a_men <= '0;
        end else begin
            for (int t = 0; t < MEMORY_TAPS; t++) begin
                tab_a_men[2*t]   <= valid_pipe[18] & ~slot_bank;
                tab_a_men[2*t+1] <= valid_pipe[18] & slot_bank;
            end
        end
    end

    // CLOCK GATE
    // Open while a valid slot enters any of the stages E18 to E24.
    logic data_enable;
    logic data_clk;

    assign data_enable = gain_valid | |valid_pipe[23:18];

    ifr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_mode (scan_mode),
        .gated_clk (data_clk)
    );

    // MAGNITUDE AT E18
    logic [16:0] abs_i;
    logic [16:0] abs_q;
    logic [16:0] larger;
    logic [16:0] smaller;
    logic [31:0] u_e18;
    logic [16:0] magnitude_e18;

    assign abs_i   = gain_i[15] ? 17'(-$signed(gain_i)) : {1'b0, gain_i};
    assign abs_q   = gain_q[15] ? 17'(-$signed(gain_q)) : {1'b0, gain_q};
    assign larger  = abs_i >= abs_q ? abs_i : abs_q;
    assign smaller = abs_i >= abs_q ? abs_q : abs_i;

    always_ff @(posedge data_clk) begin
        u_e18         <= {gain_q, gain_i};
        magnitude_e18 <= larger + {2'b00, smaller[16:2]};
    end

    // TAP INPUTS AND INDICES AT E19
    // Each older tap takes the sample one slot back, or zero when that slot was
    // outside the run, so a new run starts with a clear history.
    logic [7:0]  index_e18;
    logic [31:0] u_e19 [0:MEMORY_TAPS-1];
    logic [7:0]  index_e19 [0:MEMORY_TAPS-1];

    assign index_e18 = |magnitude_e18[16:15] ? 8'hFF : magnitude_e18[14:7];

    always_ff @(posedge data_clk) begin
        u_e19[0]     <= u_e18;
        index_e19[0] <= index_e18;
        for (int t = 1; t < MEMORY_TAPS; t++) begin
            u_e19[t]     <= cap_valid ? u_e19[t-1] : 32'h0;
            index_e19[t] <= cap_valid ? index_e19[t-1] : 8'h0;
        end
    end

    for (genvar t = 0; t < MEMORY_TAPS; t++) begin : g_cap
        assign cap_u[32*t +: 32]          = u_e19[t];
        assign cap_index[8*t +: 8]        = index_e19[t];
        assign tab_a_addr[16*t +: 8]      = index_e19[t];
        assign tab_a_addr[16*t + 8 +: 8]  = index_e19[t];
    end

    // COMPLEX GAIN PER TAP, E20 TO E23
    logic signed [32:0] sum_i_e23 [0:MEMORY_TAPS-1];
    logic signed [32:0] sum_q_e23 [0:MEMORY_TAPS-1];

    for (genvar t = 0; t < MEMORY_TAPS; t++) begin : g_tap
        logic [31:0]        u_e20;
        logic [31:0]        u_e21;
        logic [31:0]        table_e21;        // registers at the SRAM pins
        logic signed [31:0] ii_e22;
        logic signed [31:0] qq_e22;
        logic signed [31:0] iq_e22;
        logic signed [31:0] qi_e22;

        always_ff @(posedge data_clk) begin
            u_e20     <= u_e19[t];
            u_e21     <= u_e20;
            table_e21 <= bank_e20 ? tab_a_dout[64*t + 32 +: 32] : tab_a_dout[64*t +: 32];
        end

        always_ff @(posedge data_clk) begin
            ii_e22 <= $signed(u_e21[15:0]) * $signed(table_e21[15:0]);
            qq_e22 <= $signed(u_e21[31:16]) * $signed(table_e21[31:16]);
            iq_e22 <= $signed(u_e21[15:0]) * $signed(table_e21[31:16]);
            qi_e22 <= $signed(u_e21[31:16]) * $signed(table_e21[15:0]);
        end

        always_ff @(posedge data_clk) begin
            sum_i_e23[t] <= 33'(ii_e22) - 33'(qq_e22);
            sum_q_e23[t] <= 33'(iq_e22) + 33'(qi_e22);
        end
    end

    // TAP SUM, ROUNDING AND SATURATION AT E24
    logic signed [SUM_WIDTH-1:0] total_i;
    logic signed [SUM_WIDTH-1:0] total_q;
    logic signed [SUM_WIDTH-14:0] rounded_i;
    logic signed [SUM_WIDTH-14:0] rounded_q;
    logic [31:0] sample_e24;

    always_comb begin
        total_i = '0;
        total_q = '0;
        for (int t = 0; t < MEMORY_TAPS; t++) begin
            total_i = total_i + SUM_WIDTH'(sum_i_e23[t]);
            total_q = total_q + SUM_WIDTH'(sum_q_e23[t]);
        end
    end

    assign rounded_i = {total_i[SUM_WIDTH-1], total_i[SUM_WIDTH-1:14]} + {{(SUM_WIDTH-14){1'b0}}, total_i[13]};
    assign rounded_q = {total_q[SUM_WIDTH-1], total_q[SUM_WIDTH-1:14]} + {{(SUM_WIDTH-14){1'b0}}, total_q[13]};

    always_ff @(posedge data_clk) begin
        if (rounded_i > 32767) begin
            sample_e24[15:0] <= 16'h7FFF;
        end else if (rounded_i < -32768) begin
            sample_e24[15:0] <= 16'h8000;
        end else begin
            sample_e24[15:0] <= rounded_i[15:0];
        end
        if (rounded_q > 32767) begin
            sample_e24[31:16] <= 16'h7FFF;
        end else if (rounded_q < -32768) begin
            sample_e24[31:16] <= 16'h8000;
        end else begin
            sample_e24[31:16] <= rounded_q[15:0];
        end
    end

    // OUTPUT REGISTER AT E25
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_valid <= 1'b0;
            dac_data  <= '0;
        end else begin
            dac_valid <= valid_pipe[24];
            dac_data  <= valid_pipe[24] ? sample_e24 : 32'h0;
        end
    end

endmodule
