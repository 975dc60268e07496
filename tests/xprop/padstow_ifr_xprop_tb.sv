// Four-state check that no control output is unknown once both resets have acted.
module padstow_ifr_xprop_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b1;
    logic         mod_valid = 1'b0;
    logic         mod_ready;
    logic [63:0]  mod_data = 'x;
    logic         ring_in_valid = 1'b0;
    logic [31:0]  ring_in_data = 'x;
    logic         ring_out_valid;
    logic [31:0]  ring_out_data;
    logic         dac_valid;
    logic [31:0]  dac_data;
    logic         fb_valid = 1'b0;
    logic [31:0]  fb_data = 'x;
    logic [127:0] adc_in = 'x;
    logic [127:0] adc_out;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 'x;
    logic [7:0]   scan_out;

    // Top module, padstow_ifr unless DUT_TOP names another
`ifndef DUT_TOP
`define DUT_TOP padstow_ifr
`endif
    `DUT_TOP dut (.*);

    always #3.635 clk = ~clk;
    always #20.0 ring_clk = ~ring_clk;

    int errors = 0;
    bit checking = 1'b0;

    // CORE OUTPUTS
    always @(posedge clk) begin
        if (checking) begin
            if ($isunknown(mod_ready)) begin
                errors++;
                $display("X on mod_ready at %0t", $time);
            end
            if ($isunknown(dac_valid)) begin
                errors++;
                $display("X on dac_valid at %0t", $time);
            end
            if (dac_valid === 1'b0 && $isunknown(dac_data)) begin
                errors++;
                $display("X on dac_data in a muted slot at %0t", $time);
            end
        end
    end

    // RING OUTPUTS
    always @(posedge ring_clk) begin
        if (checking) begin
            if ($isunknown(ring_out_valid)) begin
                errors++;
                $display("X on ring_out_valid at %0t", $time);
            end
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
                errors++;
                $display("X on ring_out_data at %0t", $time);
            end
        end
    end

    // RING READ
    task automatic ring_send(input logic [31:0] word);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = word;
    endtask

    // Both resets fall at 1 ns, so the asynchronous resets see an edge.
    initial begin
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #400;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        checking = 1'b1;

        // Read ID, then CONTROL, with the data word left unknown
        ring_send(32'h0500_0000);
        ring_send(32'h0);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (20) @(posedge ring_clk);
        ring_send(32'h0501_0001);
        ring_send(32'h0);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (4000) @(posedge clk);

        if (errors == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL: %0d unknown control outputs", errors);
            $error("unknown control outputs");
        end
        $finish;
    end

endmodule
