// Scan shift flush of every chain, each checked at its traced length.
module padstow_ifr_scan_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA = 256;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b1;
    logic         mod_valid = 1'b0;
    logic         mod_ready;
    logic [63:0]  mod_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [31:0]  ring_in_data = '0;
    logic         ring_out_valid;
    logic [31:0]  ring_out_data;
    logic         dac_valid;
    logic [31:0]  dac_data;
    logic         fb_valid = 1'b0;
    logic [31:0]  fb_data = '0;
    logic [127:0] adc_in = '0;
    logic [127:0] adc_out;
    logic         scan_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    // Top module, padstow_ifr unless DUT_TOP names another
`ifndef DUT_TOP
`define DUT_TOP padstow_ifr
`endif
    `DUT_TOP dut (.*);

    // Shift mode runs both clocks at 25 MHz, in phase.
    always #20.0 clk = ~clk;
    always #20.0 ring_clk = ~ring_clk;

    int length [CHAINS];
    bit invert [CHAINS];
    bit sent [CHAINS][$];
    int compared [CHAINS];
    int errors [CHAINS];
    int longest;
    int total_errors;

    // CHAIN LENGTHS
    initial begin
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
                $display("SCAN FAIL: no length for chain %0d", c);
                $fatal(1, "missing chain length");
            end
            if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
                invert[c] = 1'b0;
            end
            if (length[c] < 1) begin
                $display("SCAN FAIL: chain %0d has length %0d", c, length[c]);
                $fatal(1, "empty chain");
            end
            longest = length[c] > longest ? length[c] : longest;
        end
    end

    // SHIFT
    // Each bit goes in before edge k and must stand at scan_out before edge k + length.
    initial begin
        bit value;
        void'($urandom(20));
        #1;
        for (int k = 0; k < longest + EXTRA; k++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (k >= length[c] && k < length[c] + EXTRA) begin
                    value = sent[c][k - length[c]] ^ invert[c];
                    compared[c]++;
                    if (scan_out[c] !== value) begin
                        errors[c]++;
                        if (errors[c] <= 5) begin
                            $display("chain %0d: bit %0d arrived as %b, expected %b", c, k - length[c], scan_out[c], value);
                        end
                    end
                end
                value = $urandom_range(1);
                sent[c].push_back(value);
                scan_in[c] = value;
            end
        end
        @(negedge clk);

        total_errors = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], compared[c], errors[c]);
            total_errors += errors[c];
            if (compared[c] != EXTRA) begin
                total_errors++;
            end
        end
        if (total_errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d wrong bits", total_errors);
            $error("scan shift mismatch");
        end
        $finish;
    end

endmodule
