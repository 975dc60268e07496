// Segment SRAM port with the half-word staging register and the slot valid bits.
module ifr_segment_store (
    input  logic        clk,
    input  logic        rst_n,

    // RING ACCESS
    input  logic        seg_req,
    input  logic        seg_write,
    input  logic [8:0]  seg_addr,
    input  logic [31:0] seg_wdata,
    output logic        seg_ack,
    output logic [31:0] seg_rdata,

    // VALID BITS
    input  logic        commit,
    input  logic [3:0]  commit_slot,
    output logic [15:0] segment_valid,

    // EVALUATOR
    input  logic        eval_busy,
    input  logic        eval_rd,
    input  logic [7:0]  eval_addr,
    output logic [63:0] eval_rdata,

    // SRAM
    output logic        ram_men,
    output logic        ram_wen,
    output logic [7:0]  ram_addr,
    output logic [63:0] ram_din,
    input  logic [63:0] ram_dout
);

    // RING ARBITRATION
    // A ring access starts only when the evaluator neither holds the store nor
    // reads in this cycle, because both load the same SRAM pin registers.
    logic ring_busy;       // from the start of a ring access to its acknowledge
    logic ring_start;
    logic ring_sram;
    logic half_write;

    assign ring_start = seg_req && !ring_busy && !eval_busy && !eval_rd;
    assign ring_sram = ring_start && (!seg_write || seg_addr[0]);
    assign half_write = ring_start && seg_write && !seg_addr[0];

    // SRAM PIN REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_men <= 1'b0;
            ram_wen <= 1'b0;
            ram_addr <= '0;
        end else begin
            ram_men <= eval_rd || ring_sram;
            ram_wen <= ring_sram && seg_write;
            ram_addr <= eval_rd ? eval_addr : seg_addr[8:1];
        end
    end

    // STAGING REGISTER
    logic [31:0] staging;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging <= '0;
        end else if (half_write) begin
            staging <= seg_wdata;
        end
    end

    // The SRAM takes its write data straight from the request. The write edge
    // comes one cycle after the start, while the request still holds its data.
    assign ram_din = {seg_wdata, staging};

    // READ DATA
    logic ring_issued;     // SRAM reads the ring's word at the closing edge
    logic ring_due;        // ring's word on ram_dout

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_issued <= 1'b0;
            ring_due <= 1'b0;
        end else begin
            ring_issued <= ring_sram && !seg_write;
            ring_due <= ring_issued;
        end
    end

    // The pin registers load at every edge, since the SRAM holds its output
    // between reads. The ring's word is there in its acknowledge cycle, one
    // edge before any later evaluator read can reach them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_rdata <= '0;
        end else begin
            eval_rdata <= ram_dout;
        end
    end

    assign seg_rdata = seg_addr[0] ? eval_rdata[63:32] : eval_rdata[31:0];

    // RING ACKNOWLEDGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_busy <= 1'b0;
            seg_ack <= 1'b0;
        end else begin
            if (ring_start) begin
                ring_busy <= 1'b1;
            end else if (seg_ack) begin
                ring_busy <= 1'b0;
            end
            seg_ack <= (ring_start && seg_write) || ring_due;
        end
    end

    // VALID BITS
    // A commit in the cycle of a write's clear sets the bit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_valid <= '0;
        end else begin
            for (int slot = 0; slot < 16; slot++) begin
                if (commit && commit_slot == 4'(slot)) begin
                    segment_valid[slot] <= 1'b1;
                end else if (ring_sram && seg_write && seg_addr[8:5] == 4'(slot)) begin
                    segment_valid[slot] <= 1'b0;
                end
            end
        end
    end

    // RULES
    write_data_held: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(ram_men && ram_wen) || (seg_req && seg_write && seg_addr[0])
    );

    acknowledge_one_cycle: assert property (
        @(posedge clk) disable iff (!rst_n)
        !($past(seg_ack) && seg_ack)
    );

endmodule
