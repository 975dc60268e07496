// Playout buffer writer: stream skid buffer, write pointer, unread count and SRAM port.
module ifr_playout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mod_valid,
    output logic        mod_ready,
    input  logic [63:0] mod_data,
    input  logic        write_slot,
    input  logic        consume,
    input  logic [8:0]  rd_ptr,
    output logic [9:0]  count,
    output logic        ram_men,
    output logic        ram_wen,
    output logic [7:0]  ram_addr,
    output logic [63:0] ram_din
);

    // SKID BUFFER
    logic [63:0] entry0;                      // oldest word
    logic [63:0] entry1;
    logic [1:0]  held;
    logic        push;
    logic        pop;
    logic [1:0]  held_next;

    assign push = mod_valid & mod_ready;

    always_comb begin
        held_next = held;
        if (push & ~pop) begin
            held_next = held + 2'd1;
        end else if (pop & ~push) begin
            held_next = held - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held      <= '0;
            mod_ready <= 1'b0;
        end else begin
            held      <= held_next;
            mod_ready <= held_next != 2'd2;
        end
    end

    // A push with two words held cannot happen, because mod_ready is low then.
    always_ff @(posedge clk) begin
        if (pop) begin
            if (held == 2'd2) begin
                entry0 <= entry1;
            end else if (push) begin
                entry0 <= mod_data;
            end
        end else if (push & (held == 2'd0)) begin
            entry0 <= mod_data;
        end
        if (push & (held == 2'd1) & ~pop) begin
            entry1 <= mod_data;
        end
    end

    // SRAM WRITE
    // A word needs room for both of its samples, so the count must be 510 or less.
    logic [7:0] wr_ptr;
    logic       room;

    assign room = count <= 10'd510;
    assign pop  = write_slot & (held != 2'd0) & room;

    assign ram_wen  = pop;
    assign ram_men  = pop | ~write_slot;
    assign ram_addr = write_slot ? wr_ptr : rd_ptr[8:1];
    assign ram_din  = entry0;

    // POINTER AND UNREAD COUNT
    // A write and a consume never share a cycle, and the consume arrives late
    // in it, so it only selects a count formed ahead.
    logic [9:0] count_written;
    logic [9:0] count_taken;

    assign count_written = count + 10'd2;
    assign count_taken   = count - 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            count  <= '0;
        end else begin
            wr_ptr <= wr_ptr + {7'h00, pop};
            assert (!(pop & consume));
            assert (count <= 10'd512);
            if (consume) begin
                count <= count_taken;
            end else if (pop) begin
                count <= count_written;
            end
        end
    end

endmodule
