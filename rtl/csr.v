// Registers, core_clk side of the register port
//
// A synchronized request level starts an access: the held address, direction
// and write data are copied into core registers, decoded in the next cycle,
// gathered from the register groups in the one after and executed in the
// cycle that follows, which also captures the read data. The acknowledge
// level then stays up, with the answer held, until the request level falls, and
// a request that falls early still finishes the access first. Counters and the
// sticky error views take registered copies of the event pulses and levels.
module csr #(
    parameter LANES = 16
) (
    input  wire             core_clk,
    input  wire             core_rst_n_sync,

    // register port
    input  wire             request_level,
    input  wire             request_write,
    input  wire [15:0]      request_address,
    input  wire [15:0]      request_data,
    output reg              acknowledge_level,
    output reg  [31:0]      response_data,
    output reg              response_error,

    // link control
    output reg  [1:0]       control_width,
    output reg              train_request,
    input  wire [1:0]       tx_width,
    input  wire [1:0]       rx_width,
    input  wire             link_up,
    input  wire             training,
    input  wire             restart_pending,
    input  wire [15:0]      lane_aligned,
    input  wire [15:0]      lane_rx_ready,

    // replay
    output reg  [15:0]      replay_timeout,

    // events
    input  wire             crc_error,
    input  wire             seq_error,
    input  wire             nak_entered,
    input  wire             nak_accepted,
    input  wire             nak_ignored,
    input  wire             frame_replayed,
    input  wire             replay_timeout_event,
    input  wire             protocol_error,
    input  wire             tx_frame_sent,
    input  wire             rx_frame_accepted,
    input  wire             nak_state,
    input  wire [LANES-1:0] eb_overflow,
    output reg  [LANES-1:0] eb_overflow_clear,
    input  wire [LANES-1:0] fifo_error,
    output reg  [LANES-1:0] fifo_error_clear,
    input  wire             deskew_failed,
    input  wire [LANES-1:0] deskew_late
);

    localparam COUNTERS = 11;

    // register index = address[6:2]
    localparam INDEX_ID             = 0;
    localparam INDEX_CONTROL        = 1;
    localparam INDEX_STATUS         = 2;
    localparam INDEX_LANE_STATUS    = 3;
    localparam INDEX_REPLAY_TIMEOUT = 4;
    localparam INDEX_EB_OVERFLOW    = 12;
    localparam INDEX_FIFO_ERROR     = 13;
    localparam INDEX_DESKEW_LATE    = 18;
    localparam REGISTERS            = 19;

    localparam [7:0]  LANE_COUNT = LANES;
    localparam [31:0] ID_VALUE   = {24'h151100, LANE_COUNT};

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] DECODE  = 3'd1;
    localparam [2:0] GATHER  = 3'd2;
    localparam [2:0] EXECUTE = 3'd3;
    localparam [2:0] ANSWER  = 3'd4;

    wire request_sync;

    reg  [2:0]  state;
    reg         access_write;
    reg  [15:0] access_address;
    reg  [15:0] access_data;

    reg  [REGISTERS-1:0] select;
    reg                  access_error;
    reg  [REGISTERS-1:0] write_enable;

    reg  [COUNTERS-1:0] event_q;
    reg  [LANES-1:0]    eb_overflow_q;
    reg  [LANES-1:0]    fifo_error_q;
    reg  [LANES-1:0]    deskew_late_q;
    reg  [7:0]          status_q;
    reg  [31:0]         lane_status_q;
    reg  [15:0]         replay_timeout_value;

    wire [COUNTERS-1:0]    counter_clear;
    wire [32*COUNTERS-1:0] counter_values;
    wire [32*REGISTERS-1:0] read_values;
    reg  [31:0]             read_data;

    wire [4:0] index;
    wire       address_valid;
    wire       read_only;
    wire       reserved_width;
    wire       decode_error;

    integer register_index;

    // The core reset is registered once here, so the block's reset tree
    // ends at this flop instead of at every register below.
    reg unit_rst_n;

    always @(posedge core_clk) begin
        unit_rst_n <= core_rst_n_sync;
    end

    // request from reg_clk
    sync_2ff u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n_sync),
        .d     (request_level),
        .q     (request_sync)
    );

    // access sequence
    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            state             <= IDLE;
            acknowledge_level <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_sync) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    state <= GATHER;
                end
                GATHER: begin
                    state <= EXECUTE;
                end
                EXECUTE: begin
                    state             <= ANSWER;
                    acknowledge_level <= 1'b1;
                end
                default: begin
                    if (!request_sync) begin
                        state             <= IDLE;
                        acknowledge_level <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The held access is stable while the request level is up, so it is
    // copied once, in the cycle the synchronized request is first seen.
    always @(posedge core_clk) begin
        if (state == IDLE && request_sync) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
        end
    end

    // decode
    assign index          = access_address[6:2];
    assign address_valid  = (access_address[15:7] == 9'd0) && (access_address[1:0] == 2'd0) && (index < REGISTERS);
    assign read_only      = (index == INDEX_ID) || (index == INDEX_STATUS) || (index == INDEX_LANE_STATUS);
    assign reserved_width = (index == INDEX_CONTROL) && (access_data[1:0] == 2'd3);
    assign decode_error   = !address_valid || (access_write && (read_only || reserved_width));

    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            write_enable <= {REGISTERS{1'b0}};
        end else begin
            for (register_index = 0; register_index < REGISTERS; register_index = register_index + 1) begin
                write_enable[register_index] <= (state == DECODE) && access_write && !decode_error && (index == register_index[4:0]);
            end
        end
    end

    always @(posedge core_clk) begin
        if (state == DECODE) begin
            for (register_index = 0; register_index < REGISTERS; register_index = register_index + 1) begin
                select[register_index] <= address_valid && !access_write && (index == register_index[4:0]);
            end
            access_error <= decode_error;
        end
    end

    // Read mux in two stages
    // The registers are spread over the die, so each group of four is muxed
    // into a register of its own a cycle before the answer.
    localparam GROUPS = (REGISTERS + 3) / 4;

    reg [31:0] group_next [0:GROUPS-1];
    reg [31:0] group_data [0:GROUPS-1];

    integer group_index;

    always @(*) begin
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
            group_next[group_index] = 32'd0;
        end
        for (register_index = 0; register_index < REGISTERS; register_index = register_index + 1) begin
            group_next[register_index / 4] = group_next[register_index / 4] |
                                             ({32{select[register_index]}} & read_values[32*register_index +: 32]);
        end
    end

    always @(posedge core_clk) begin
        if (state == GATHER) begin
            for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
                group_data[group_index] <= group_next[group_index];
            end
        end
    end

    // read data and answer, held while the acknowledge level is up
    always @(*) begin
        read_data = 32'd0;
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
            read_data = read_data | group_data[group_index];
        end
    end

    always @(posedge core_clk) begin
        if (state == EXECUTE) begin
            response_data  <= read_data;
            response_error <= access_error;
        end
    end

    // CONTROL
    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            control_width <= 2'd0;
            train_request <= 1'b0;
        end else begin
            train_request <= write_enable[INDEX_CONTROL] && ((access_data[1:0] != control_width) || access_data[4]);
            if (write_enable[INDEX_CONTROL]) begin
                control_width <= access_data[1:0];
            end
        end
    end

    // REPLAY_TIMEOUT, read back as written and applied no shorter than 64
    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            replay_timeout_value <= 16'd1024;
            replay_timeout       <= 16'd1024;
        end else begin
            if (write_enable[INDEX_REPLAY_TIMEOUT]) begin
                replay_timeout_value <= access_data[15:0];
            end
            replay_timeout <= (replay_timeout_value < 16'd64) ? 16'd64 : replay_timeout_value;
        end
    end

    // Lane status is sampled beside the lanes and again beside the read
    // mux, because the lane band is too far from the mux for one cycle.
    reg  [31:0] lane_status_sample;

    always @(posedge core_clk) begin
        lane_status_sample <= {lane_rx_ready, lane_aligned};
    end

    // event and status inputs
    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            event_q       <= {COUNTERS{1'b0}};
            eb_overflow_q <= {LANES{1'b0}};
            fifo_error_q  <= {LANES{1'b0}};
            status_q      <= 8'd0;
            lane_status_q <= 32'd0;
        end else begin
            event_q       <= {deskew_failed, rx_frame_accepted, tx_frame_sent, protocol_error, replay_timeout_event, frame_replayed, nak_ignored, nak_accepted, nak_entered, seq_error, crc_error};
            eb_overflow_q <= eb_overflow;
            fifo_error_q  <= fifo_error;
            status_q      <= {nak_state, restart_pending, training, link_up, rx_width, tx_width};
            lane_status_q <= lane_status_sample;
        end
    end

    // W1C clears
    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            eb_overflow_clear <= {LANES{1'b0}};
            fifo_error_clear  <= {LANES{1'b0}};
        end else begin
            eb_overflow_clear <= write_enable[INDEX_EB_OVERFLOW] ? access_data[LANES-1:0] : {LANES{1'b0}};
            fifo_error_clear  <= write_enable[INDEX_FIFO_ERROR] ? access_data[LANES-1:0] : {LANES{1'b0}};
        end
    end

    // DESKEW_LATE, sticky here; a new late lane wins over a clear
    always @(posedge core_clk) begin
        if (!unit_rst_n) begin
            deskew_late_q <= {LANES{1'b0}};
        end else begin
            deskew_late_q <= (deskew_late_q & ~(write_enable[INDEX_DESKEW_LATE] ? access_data[LANES-1:0] : {LANES{1'b0}}))
                             | deskew_late;
        end
    end

    // counters: CRC_ERRORS to TIMEOUTS at indices 5..11, the rest at 14..17
    assign counter_clear = {write_enable[17:14], write_enable[11:5]};

    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < COUNTERS; counter_index = counter_index + 1) begin : counter
            reg  [31:0] value;
            wire [32:0] incremented = {1'b0, value} + 33'd1;

            // A write clears and wins over an increment in the same cycle. The
            // carry out of the increment marks a counter that stays at its
            // maximum.
            always @(posedge core_clk) begin
                if (!unit_rst_n || counter_clear[counter_index]) begin
                    value <= 32'd0;
                end else if (event_q[counter_index] && !incremented[32]) begin
                    value <= incremented[31:0];
                end
            end

            assign counter_values[32*counter_index +: 32] = value;
        end
    endgenerate

    // read view
    assign read_values[32*INDEX_ID +: 32]             = ID_VALUE;
    assign read_values[32*INDEX_CONTROL +: 32]        = {30'd0, control_width};
    assign read_values[32*INDEX_STATUS +: 32]         = {24'd0, status_q};
    assign read_values[32*INDEX_LANE_STATUS +: 32]    = lane_status_q;
    assign read_values[32*INDEX_REPLAY_TIMEOUT +: 32] = {16'd0, replay_timeout_value};
    assign read_values[32*5 +: 32*7]                  = counter_values[0 +: 32*7];
    assign read_values[32*INDEX_EB_OVERFLOW +: 32]    = {{(32-LANES){1'b0}}, eb_overflow_q};
    assign read_values[32*INDEX_FIFO_ERROR +: 32]     = {{(32-LANES){1'b0}}, fifo_error_q};
    assign read_values[32*14 +: 32*4]                 = counter_values[32*7 +: 32*4];
    assign read_values[32*INDEX_DESKEW_LATE +: 32]    = {{(32-LANES){1'b0}}, deskew_late_q};

endmodule
