// Latch-based clock gate from the kit, held open in test mode.
module ifr_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_mode,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_mode),
        .GCLK (gated_clk)
    );

endmodule
