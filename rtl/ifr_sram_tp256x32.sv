// Two-port 256x32 SRAM behind the kit macro; port A reads only, BIST tied off.
module ifr_sram_tp256x32 (
    input  logic        clk,
    input  logic        a_men,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_dout,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout
);

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (a_addr),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (~b_wen),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h0),
        .B_BIST_BM   (32'h0)
    );

endmodule
