// Monitor ADC bus carried across the block in exactly two register stages.
module ifr_passthrough (
    input  logic         clk,
    input  logic [127:0] adc_in,
    output logic [127:0] adc_out
);

    logic [127:0] stage1;
    logic [127:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= adc_in;
        stage2 <= stage1;
    end

    assign adc_out = stage2;

endmodule
