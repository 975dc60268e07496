// Clock-gate cells that the Liberty import leaves out, as enable latches open while the clock is low.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);

    output GCLK;
    input  CLK;
    input  GATE;
    input  SCE;

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);

    output GCLK;
    input  CLK;
    input  GATE;

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
