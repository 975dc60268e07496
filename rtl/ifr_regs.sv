// Core side of the ring handshake and the register map.
module ifr_regs #(
    parameter int MEMORY_TAPS = 1
) (
    input  logic        clk,
    input  logic        rst_n,

    // RING HANDSHAKE
    input  logic        req_level,
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        ack_level,
    output logic        ack_error,
    output logic [31:0] ack_rdata,

    // CONFIGURATION
    output logic        cfg_run,
    output logic        cfg_lms_enable,
    output logic [12:0] cfg_block_length,
    output logic [9:0]  cfg_fill_level,
    output logic        cfg_timebase_load,
    output logic [47:0] cfg_timebase_value,
    output logic [3:0]  cfg_step_shift,
    output logic [3:0]  cfg_capture_shift,
    output logic [9:0]  cfg_loop_delay,
    output logic        cfg_swap_request,
    input  logic        cfg_swap_error,
    output logic        cfg_commit,
    output logic [3:0]  cfg_commit_slot,

    // SEGMENT WINDOW
    output logic        seg_req,
    output logic        seg_write,
    output logic [8:0]  seg_addr,
    output logic [31:0] seg_wdata,
    input  logic        seg_ack,
    input  logic [31:0] seg_rdata,

    // TABLE WINDOW
    output logic        tbl_req,
    output logic        tbl_write,
    output logic        tbl_tap,
    output logic [7:0]  tbl_entry,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic        tbl_error,
    input  logic [31:0] tbl_rdata,

    // STATUS
    input  logic [47:0] timebase_port,
    input  logic        running,
    input  logic        swap_pending,
    input  logic        copy_active,
    input  logic        bank,
    input  logic [15:0] segment_valid,
    input  logic [3:0]  port_slot,
    input  logic        port_slot_valid,
    input  logic [8:0]  eval_cycles,

    // EVENTS
    input  logic        ev_underrun,
    input  logic        ev_ratio_sat,
    input  logic        ev_muted_block,
    input  logic        ev_segment_swap,
    input  logic        ev_table_swap,
    input  logic        ev_ref_dropped,
    input  logic        ev_fb_ignored,
    input  logic        ev_lms_update,
    input  logic        ev_lms_skipped
);

    localparam logic [31:0] BLOCK_ID = 32'h1F5A_0001;

    localparam logic [15:0] ADDR_ID               = 16'h000;
    localparam logic [15:0] ADDR_CONTROL          = 16'h001;
    localparam logic [15:0] ADDR_BLOCK_LENGTH     = 16'h002;
    localparam logic [15:0] ADDR_FILL_LEVEL       = 16'h003;
    localparam logic [15:0] ADDR_TIMEBASE_LO      = 16'h004;
    localparam logic [15:0] ADDR_TIMEBASE_HI      = 16'h005;
    localparam logic [15:0] ADDR_TIMEBASE_SNAP_LO = 16'h006;
    localparam logic [15:0] ADDR_TIMEBASE_SNAP_HI = 16'h007;
    localparam logic [15:0] ADDR_LMS_CONFIG       = 16'h008;
    localparam logic [15:0] ADDR_SWAP             = 16'h009;
    localparam logic [15:0] ADDR_SEGMENT_COMMIT   = 16'h00A;
    localparam logic [15:0] ADDR_STATUS           = 16'h010;
    localparam logic [15:0] ADDR_STATUS_CLEAR     = 16'h011;
    localparam logic [15:0] ADDR_SEGMENT_VALID    = 16'h012;
    localparam logic [15:0] ADDR_ACTIVE_SEGMENT   = 16'h013;
    localparam logic [15:0] ADDR_EVAL_CYCLES      = 16'h014;

    localparam int COUNTERS = 8;

    typedef enum logic [2:0] {
        ACCESS_IDLE,
        ACCESS_EXECUTE,
        ACCESS_SWAP_CHECK,
        ACCESS_WINDOW,
        ACCESS_RESPOND,
        ACCESS_HOLD
    } access_state_t;

    access_state_t state;

    // REQUEST CROSSING
    logic       req_seen;
    logic       req_low_seen;     // request level low since the last take or reset
    logic [1:0] sync_settled;
    logic       take;

    ifr_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (req_seen)
    );

    // The synchronizer shows its reset value for two edges after a reset. A
    // low seen then is ignored, or a request level still high from before the
    // reset would be taken as a new request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_settled <= 2'b00;
        end else begin
            sync_settled <= {sync_settled[0], 1'b1};
        end
    end

    assign take = state == ACCESS_IDLE && req_seen && req_low_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_low_seen <= 1'b0;
        end else if (take) begin
            req_low_seen <= 1'b0;
        end else if (sync_settled[1] && !req_seen) begin
            req_low_seen <= 1'b1;
        end
    end

    // COMMAND
    // The held words are copied when the synchronized level rises. A ring node
    // reset during a long window access then cannot change the running access.
    logic        command_write;
    logic [15:0] command_addr;
    logic [31:0] command_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_addr <= '0;
            command_wdata <= '0;
        end else if (take) begin
            command_write <= req_write;
            command_addr <= req_addr;
            command_wdata <= req_wdata;
        end
    end

    assign seg_write = command_write;
    assign seg_addr = command_addr[8:0];
    assign seg_wdata = command_wdata;

    assign tbl_write = command_write;
    assign tbl_tap = command_addr[8];
    assign tbl_entry = command_addr[7:0];
    assign tbl_wdata = command_wdata;

    // DECODE
    logic segment_window;
    logic table_window;
    logic counter_space;

    assign segment_window = command_addr[15:9] == 7'h02;
    assign table_window = command_addr[15:9] == 7'h04 && int'(command_addr[8]) < MEMORY_TAPS;
    assign counter_space = command_addr[15:3] == 13'h0004;

    logic        underrun_sticky;
    logic        ratio_sat_sticky;
    logic [15:0] timebase_hi;
    logic [31:0] timebase_lo;
    logic [15:0] snapshot_hi;
    logic [COUNTERS-1:0][15:0] counter;

    logic        readable;
    logic        writable;
    logic [31:0] read_data;

    always_comb begin
        readable = 1'b0;
        writable = 1'b0;
        read_data = '0;
        if (counter_space) begin
            readable = 1'b1;
            writable = 1'b1;
            read_data = {16'h0, counter[command_addr[2:0]]};
        end else begin
            case (command_addr)
                ADDR_ID: begin
                    readable = 1'b1;
                    read_data = BLOCK_ID;
                end
                ADDR_CONTROL: begin
                    readable = 1'b1;
                    writable = 1'b1;
                    read_data = {30'h0, cfg_lms_enable, cfg_run};
                end
                ADDR_BLOCK_LENGTH: begin
                    readable = 1'b1;
                    writable = 1'b1;
                    read_data = {19'h0, cfg_block_length};
                end
                ADDR_FILL_LEVEL: begin
                    readable = 1'b1;
                    writable = 1'b1;
                    read_data = {22'h0, cfg_fill_level};
                end
                ADDR_TIMEBASE_LO: begin
                    readable = 1'b1;
                    writable = 1'b1;
                    read_data = timebase_lo;
                end
                ADDR_TIMEBASE_HI: begin
                    readable = 1'b1;
                    writable = 1'b1;
                    read_data = {16'h0, timebase_hi};
                end
                ADDR_TIMEBASE_SNAP_LO: begin
                    readable = 1'b1;
                    read_data = timebase_port[31:0];
                end
                ADDR_TIMEBASE_SNAP_HI: begin
                    readable = 1'b1;
                    read_data = {16'h0, snapshot_hi};
                end
                ADDR_LMS_CONFIG: begin
                    readable = 1'b1;
                    writable = 1'b1;
                    read_data = {6'h0, cfg_loop_delay, 8'h0, cfg_capture_shift, cfg_step_shift};
                end
                ADDR_SWAP: begin
                    writable = 1'b1;
                end
                ADDR_SEGMENT_COMMIT: begin
                    writable = 1'b1;
                end
                ADDR_STATUS: begin
                    readable = 1'b1;
                    read_data = {26'h0, bank, copy_active, swap_pending, running, ratio_sat_sticky, underrun_sticky};
                end
                ADDR_STATUS_CLEAR: begin
                    writable = 1'b1;
                end
                ADDR_SEGMENT_VALID: begin
                    readable = 1'b1;
                    read_data = {16'h0, segment_valid};
                end
                ADDR_ACTIVE_SEGMENT: begin
                    readable = 1'b1;
                    read_data = {27'h0, port_slot_valid, port_slot};
                end
                ADDR_EVAL_CYCLES: begin
                    readable = 1'b1;
                    read_data = {23'h0, eval_cycles};
                end
                default: begin
                end
            endcase
        end
    end

    // WRITE STROBES
    logic execute;
    logic register_write;
    logic register_error;
    logic write_control;
    logic write_block_length;
    logic write_fill_level;
    logic write_timebase_lo;
    logic write_timebase_hi;
    logic write_lms_config;
    logic write_swap;
    logic write_commit;
    logic write_status_clear;
    logic read_snapshot;

    assign execute = state == ACCESS_EXECUTE;
    assign register_error = command_write ? !writable : !readable;
    assign register_write = execute && command_write && writable;

    assign write_control = register_write && command_addr == ADDR_CONTROL;
    assign write_block_length = register_write && command_addr == ADDR_BLOCK_LENGTH;
    assign write_fill_level = register_write && command_addr == ADDR_FILL_LEVEL;
    assign write_timebase_lo = register_write && command_addr == ADDR_TIMEBASE_LO;
    assign write_timebase_hi = register_write && command_addr == ADDR_TIMEBASE_HI;
    assign write_lms_config = register_write && command_addr == ADDR_LMS_CONFIG;
    assign write_swap = register_write && command_addr == ADDR_SWAP;
    assign write_commit = register_write && command_addr == ADDR_SEGMENT_COMMIT;
    assign write_status_clear = register_write && command_addr == ADDR_STATUS_CLEAR;
    assign read_snapshot = execute && !command_write && command_addr == ADDR_TIMEBASE_SNAP_LO;

    // CLAMPED WRITE VALUES
    logic [12:0] block_length_value;
    logic [9:0]  fill_level_value;
    logic [3:0]  capture_shift_value;
    logic [9:0]  loop_delay_value;

    always_comb begin
        block_length_value = command_wdata[12:0];
        if (command_wdata[12:8] == 5'h00) begin
            block_length_value = 13'd256;
        end else if (command_wdata[12] && command_wdata[11:0] != 12'h000) begin
            block_length_value = 13'd4096;
        end

        fill_level_value = command_wdata[9:0];
        if (command_wdata[9:0] > 10'd510) begin
            fill_level_value = 10'd510;
        end

        capture_shift_value = command_wdata[7:4];
        if (command_wdata[7:4] < 4'd8) begin
            capture_shift_value = 4'd8;
        end else if (command_wdata[7:4] > 4'd12) begin
            capture_shift_value = 4'd12;
        end

        loop_delay_value = command_wdata[25:16];
        if (command_wdata[25:16] == 10'd0) begin
            loop_delay_value = 10'd1;
        end
    end

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run <= 1'b0;
            cfg_lms_enable <= 1'b0;
            cfg_block_length <= 13'd4096;
            cfg_fill_level <= 10'd64;
            timebase_lo <= '0;
            timebase_hi <= '0;
            cfg_step_shift <= 4'd4;
            cfg_capture_shift <= 4'd8;
            cfg_loop_delay <= 10'd64;
            snapshot_hi <= '0;
            cfg_commit_slot <= '0;
        end else begin
            if (write_control) begin
                cfg_run <= command_wdata[0];
                cfg_lms_enable <= command_wdata[1];
            end
            if (write_block_length) begin
                cfg_block_length <= block_length_value;
            end
            if (write_fill_level) begin
                cfg_fill_level <= fill_level_value;
            end
            if (write_timebase_lo) begin
                timebase_lo <= command_wdata;
            end
            if (write_timebase_hi) begin
                timebase_hi <= command_wdata[15:0];
            end
            if (write_lms_config) begin
                cfg_step_shift <= command_wdata[3:0];
                cfg_capture_shift <= capture_shift_value;
                cfg_loop_delay <= loop_delay_value;
            end
            if (read_snapshot) begin
                snapshot_hi <= timebase_port[47:32];
            end
            if (write_commit) begin
                cfg_commit_slot <= command_wdata[3:0];
            end
        end
    end

    assign cfg_timebase_value = {timebase_hi, timebase_lo};

    // PULSES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_timebase_load <= 1'b0;
            cfg_swap_request <= 1'b0;
            cfg_commit <= 1'b0;
        end else begin
            cfg_timebase_load <= write_timebase_hi;
            cfg_swap_request <= write_swap;
            cfg_commit <= write_commit;
        end
    end

    // STICKY STATUS
    // An event in the cycle of a clear wins and is kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_sticky <= 1'b0;
            ratio_sat_sticky <= 1'b0;
        end else begin
            if (ev_underrun) begin
                underrun_sticky <= 1'b1;
            end else if (write_status_clear && command_wdata[0]) begin
                underrun_sticky <= 1'b0;
            end
            if (ev_ratio_sat) begin
                ratio_sat_sticky <= 1'b1;
            end else if (write_status_clear && command_wdata[1]) begin
                ratio_sat_sticky <= 1'b0;
            end
        end
    end

    // EVENT COUNTERS
    logic [COUNTERS-1:0] events;

    assign events = {
        ev_lms_skipped,
        ev_lms_update,
        ev_fb_ignored,
        ev_ref_dropped,
        ev_underrun,
        ev_table_swap,
        ev_segment_swap,
        ev_muted_block
    };

    // A clear keeps an event of the same cycle as a count of one.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic clear;

        assign clear = execute && command_write && counter_space && command_addr[2:0] == 3'(index);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                counter[index] <= '0;
            end else if (clear) begin
                counter[index] <= {15'h0, events[index]};
            end else if (events[index] && counter[index] != 16'hFFFF) begin
                counter[index] <= counter[index] + 16'd1;
            end
        end
    end

    // ACCESS SEQUENCE
    logic request_dropped;

    assign request_dropped = req_low_seen || !req_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCESS_IDLE;
            ack_level <= 1'b0;
            ack_error <= 1'b0;
            ack_rdata <= '0;
            seg_req <= 1'b0;
            tbl_req <= 1'b0;
        end else begin
            case (state)
                ACCESS_IDLE: begin
                    if (take) begin
                        state <= ACCESS_EXECUTE;
                    end
                end

                ACCESS_EXECUTE: begin
                    if (segment_window) begin
                        seg_req <= 1'b1;
                        state <= ACCESS_WINDOW;
                    end else if (table_window) begin
                        tbl_req <= 1'b1;
                        state <= ACCESS_WINDOW;
                    end else if (write_swap) begin
                        state <= ACCESS_SWAP_CHECK;
                    end else begin
                        ack_error <= register_error;
                        ack_rdata <= (register_error || command_write) ? 32'h0 : read_data;
                        state <= ACCESS_RESPOND;
                    end
                end

                ACCESS_SWAP_CHECK: begin
                    ack_error <= cfg_swap_error;
                    ack_rdata <= '0;
                    state <= ACCESS_RESPOND;
                end

                ACCESS_WINDOW: begin
                    if (seg_req && seg_ack) begin
                        seg_req <= 1'b0;
                        ack_error <= 1'b0;
                        ack_rdata <= command_write ? 32'h0 : seg_rdata;
                        state <= ACCESS_RESPOND;
                    end else if (tbl_req && tbl_ack) begin
                        tbl_req <= 1'b0;
                        ack_error <= tbl_error;
                        ack_rdata <= (tbl_error || command_write) ? 32'h0 : tbl_rdata;
                        state <= ACCESS_RESPOND;
                    end
                end

                // A request level that fell during the access means the ring
                // node was reset and lost the packet. It gets no acknowledge.
                ACCESS_RESPOND: begin
                    if (request_dropped) begin
                        state <= ACCESS_IDLE;
                    end else begin
                        ack_level <= 1'b1;
                        state <= ACCESS_HOLD;
                    end
                end

                default: begin
                    if (!req_seen) begin
                        ack_level <= 1'b0;
                        state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // RULES
    segment_ack_only_on_request: assert property (
        @(posedge clk) disable iff (!rst_n)
        !seg_ack || seg_req
    );

    table_ack_only_on_request: assert property (
        @(posedge clk) disable iff (!rst_n)
        !tbl_ack || tbl_req
    );

    one_window_request: assert property (
        @(posedge clk) disable iff (!rst_n)
        !(seg_req && tbl_req)
    );

endmodule
