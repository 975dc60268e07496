// Register ring node that turns requests for this block into core handshakes.
module ifr_ring_node #(
    parameter logic [4:0] NODE_ID = 5'd5
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_rst_n,

    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    output logic        req_level,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_level,
    input  logic        ack_error,
    input  logic [31:0] ack_rdata
);

    typedef enum logic [2:0] {
        NODE_IDLE,
        NODE_ARM,
        NODE_REQUEST,
        NODE_RELEASE,
        NODE_SEND_HEADER,
        NODE_SEND_DATA
    } node_state_t;

    node_state_t state;

    // CROSSINGS
    logic ack_seen;
    logic core_running;

    // The node reads these levels only from NODE_ARM on, at least three edges
    // after its reset, when the synchronizers no longer show reset values.
    ifr_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    ifr_sync u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // PACKET PARSING
    logic data_phase;        // next valid word is a data word
    logic packet_taken;      // header of a request that this node holds
    logic packet_forward;    // header of a packet for another node or a response
    logic header_word;
    logic data_word;
    logic header_is_request;
    logic take_header;
    logic take_request;

    assign header_word = ring_in_valid && !data_phase;
    assign data_word = ring_in_valid && data_phase;
    assign header_is_request = !ring_in_data[31] && ring_in_data[28:24] == NODE_ID;
    assign take_header = header_word && header_is_request && state == NODE_IDLE;
    assign take_request = data_word && packet_taken;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_phase <= 1'b0;
            packet_taken <= 1'b0;
            packet_forward <= 1'b0;
        end else begin
            data_phase <= header_word;
            packet_taken <= take_header;
            packet_forward <= header_word && !header_is_request;
        end
    end

    // HELD REQUEST WORDS
    // These have no reset. A reset of either side must not change them under
    // a request.
    logic [7:0] request_tag;

    always_ff @(posedge ring_clk) begin
        if (take_header) begin
            req_write <= ring_in_data[30];
            req_addr <= ring_in_data[15:0];
            request_tag <= ring_in_data[23:16];
        end
        if (take_request) begin
            req_wdata <= ring_in_data;
        end
    end

    // HANDSHAKE
    logic        response_error;
    logic [31:0] response_data;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= NODE_IDLE;
            req_level <= 1'b0;
            response_error <= 1'b0;
            response_data <= '0;
        end else begin
            case (state)
                NODE_IDLE: begin
                    if (take_request) begin
                        state <= NODE_ARM;
                    end
                end

                NODE_ARM: begin
                    if (!core_running) begin
                        response_error <= 1'b1;
                        response_data <= '0;
                        state <= NODE_SEND_HEADER;
                    end else if (!ack_seen) begin
                        req_level <= 1'b1;
                        state <= NODE_REQUEST;
                    end
                end

                NODE_REQUEST: begin
                    if (!core_running) begin
                        req_level <= 1'b0;
                        response_error <= 1'b1;
                        response_data <= '0;
                        state <= NODE_SEND_HEADER;
                    end else if (ack_seen) begin
                        req_level <= 1'b0;
                        response_error <= ack_error;
                        response_data <= (ack_error || req_write) ? 32'h0 : ack_rdata;
                        state <= NODE_RELEASE;
                    end
                end

                NODE_RELEASE: begin
                    if (!core_running) begin
                        response_error <= 1'b1;
                        response_data <= '0;
                        state <= NODE_SEND_HEADER;
                    end else if (!ack_seen) begin
                        state <= NODE_SEND_HEADER;
                    end
                end

                NODE_SEND_HEADER: begin
                    state <= NODE_SEND_DATA;
                end

                default: begin
                    state <= NODE_IDLE;
                end
            endcase
        end
    end

    // RING OUTPUT
    // The response owns the output for its two words. A word for another node
    // that arrives in those cycles breaks the one-packet rule and is dropped.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else if (state == NODE_SEND_HEADER) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {1'b1, req_write, response_error, NODE_ID, request_tag, req_addr};
        end else if (state == NODE_SEND_DATA) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= response_data;
        end else begin
            ring_out_valid <= header_word ? !header_is_request : data_word && packet_forward;
            ring_out_data <= ring_in_data;
        end
    end

    // RULES
    request_words_stable: assert property (
        @(posedge ring_clk) disable iff (!ring_rst_n)
        !($past(req_level) && req_level) || {req_write, req_addr, req_wdata} == $past({req_write, req_addr, req_wdata})
    );

    request_waits_for_ack_low: assert property (
        @(posedge ring_clk) disable iff (!ring_rst_n)
        !(req_level && !$past(req_level)) || !$past(ack_seen)
    );

endmodule
