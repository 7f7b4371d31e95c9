// Register port, reg_clk side
//
// An accepted access is held in reg_clk registers and offered to the core as
// a request level. The core answers with an acknowledge level and holds its
// read data while that level is up, so reg_rdata is taken from stable
// registers. The port returns to idle only after the requester has dropped
// reg_req and the acknowledge level has fallen, and answers at once with
// reg_error while the synchronized core reset is asserted.
module reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n_sync,

    // port
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        reg_error,

    // core side
    input  wire        core_rst_n_sync,
    output reg         request_level,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [15:0] request_data,
    input  wire        acknowledge_level,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam IDLE    = 2'd0;
    localparam WAIT    = 2'd1;
    localparam RELEASE = 2'd2;
    localparam DRAIN   = 2'd3;

    wire acknowledge_sync;
    wire core_ready_sync;

    reg  [1:0]  state;
    reg  [1:0]  warm_up;
    reg         ack_q;
    reg         error_q;
    reg  [31:0] rdata_q;

    wire core_in_reset;
    wire start;
    wire answer_core;
    wire answer_reset;

    // crossings from the core
    sync_2ff u_acknowledge_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n_sync),
        .d     (acknowledge_level),
        .q     (acknowledge_sync)
    );

    sync_2ff u_core_ready_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n_sync),
        .d     (core_rst_n_sync),
        .q     (core_ready_sync)
    );

    // The core reset synchronizer reads 0 for two cycles after our own reset,
    // so no access is taken until it has filled.
    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            warm_up <= 2'b00;
        end else begin
            warm_up <= {warm_up[0], 1'b1};
        end
    end

    assign core_in_reset = !core_ready_sync;
    assign start         = (state == IDLE) && warm_up[1] && reg_req;
    assign answer_core   = (state == WAIT) && acknowledge_sync;
    assign answer_reset  = (start || (state == WAIT && !acknowledge_sync)) && core_in_reset;

    // handshake
    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            state         <= IDLE;
            request_level <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && core_in_reset) begin
                        state <= RELEASE;
                    end else if (start) begin
                        state         <= WAIT;
                        request_level <= 1'b1;
                    end
                end
                WAIT: begin
                    if (answer_core || answer_reset) begin
                        state         <= RELEASE;
                        request_level <= 1'b0;
                    end
                end
                RELEASE: begin
                    if (!reg_req) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The held access has no reset: a request level that falls with our reset
    // may still be seen by the core for a few cycles, and it must read the
    // same access.
    always @(posedge reg_clk) begin
        if (start) begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_data    <= reg_wdata;
        end
    end

    // answer
    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            ack_q   <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q   <= answer_core || answer_reset;
            error_q <= answer_reset || (answer_core && response_error);
            rdata_q <= answer_core ? response_data : 32'd0;
        end
    end

    // Gated by the synchronized reset, so no acknowledge leaves on the edge
    // at which our reset is asserted.
    assign reg_ack   = ack_q && reg_rst_n_sync;
    assign reg_error = error_q && reg_rst_n_sync;
    assign reg_rdata = rdata_q;

endmodule
