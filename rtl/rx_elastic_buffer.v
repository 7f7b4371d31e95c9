// Elastic buffer read side and lane reset sequencing on the core clock
//
// The core side reads one word a cycle as soon as the synchronized Gray write
// pointer shows data, straight from the lane side's storage. A lane leaves
// reset lane side first: the core side asks for the lane reset, waits until it
// sees the lane side in reset, releases it, and starts reading only after the
// lane side shows that it has left reset. A disabled lane keeps its core side
// in reset whether or not its clock runs. The overflow sticky bit lives here.
module rx_elastic_buffer (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         scan_en,
    input  wire         lane_enable,
    input  wire         lane_rst_n,
    input  wire [3:0]   write_pointer_gray,
    input  wire [271:0] storage_flat,
    input  wire         overflow_request,
    input  wire         overflow_clear,
    output reg          rx_release,
    output reg  [3:0]   read_pointer_gray,
    output reg          overflow_ack,
    output reg          lane_ready,
    output reg          word_valid,
    output wire         word_coming,
    output wire         word_coming_target,
    output reg  [31:0]  word,
    output reg          word_marker,
    output reg          word_target,
    output reg          overflow_event,
    output reg          overflow_sticky
);

    // Local copy of the core reset, so that the reset tree ends at one flop
    // a lane
    reg local_rst_n;

    always @(posedge core_clk) begin
        local_rst_n <= core_rst_n_sync;
    end

    // Lane reset state seen from the core
    // This synchronizer has no reset: after a core reset it must show the lane
    // side's real state, never a reset value that looks like a lane reset.
    wire lane_running;

    sync_2ff u_sync_reset (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (lane_rst_n),
        .q     (lane_running)
    );

    always @(posedge core_clk) begin
        if (!local_rst_n || !lane_enable) begin
            rx_release <= 1'b0;
        end else if (!lane_running) begin
            rx_release <= 1'b1;
        end
    end

    // The core side is cleared as soon as the lane is disabled. The PHY may
    // already have stopped the lane's clock, and then the lane side never
    // shows its reset here.
    always @(posedge core_clk) begin
        if (!local_rst_n || !lane_enable) begin
            lane_ready <= 1'b0;
        end else if (!lane_running) begin
            lane_ready <= 1'b0;
        end else if (rx_release) begin
            lane_ready <= 1'b1;
        end
    end

    // Write pointer from the lane side
    wire [3:0] write_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : write_sync
            sync_2ff u_sync (
                .clk   (core_clk),
                .rst_n (lane_ready),
                .d     (write_pointer_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
        end
    endgenerate

    // Read side
    reg  [3:0] read_pointer;
    wire [3:0] read_pointer_next = read_pointer + 4'd1;
    wire       available = write_gray_sync != read_pointer_gray;

    // The deskew control decides a cycle ahead and needs to know whether a
    // word arrives in the next cycle. The lane reset is left out of this, as
    // the pointers are cleared with it and a lane reset drops alignment.
    assign word_coming = available;

    always @(posedge core_clk) begin
        if (!lane_ready) begin
            read_pointer <= 4'd0;
            read_pointer_gray <= 4'd0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= available;
            if (available) begin
                read_pointer <= read_pointer_next;
                read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
            end
        end
    end

    // Storage is held stable by the write pointer crossing, so it is read here
    // directly on the core clock. The alignment marker flag was decoded on the
    // lane side and comes with the word, which leaves only the read select on
    // the crossing path into the deskew control.
    wire [33:0] entry = storage_flat[34 * read_pointer[2:0] +: 34];

    assign word_coming_target = entry[33];

    wire word_clk;

    clock_gate u_word_gate (
        .clk         (core_clk),
        .enable      (available),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_marker <= entry[32];
        word_target <= word_coming_target;
        word <= entry[31:0];
    end

    // Overflow handshake and sticky bit
    wire overflow_request_sync;

    sync_2ff u_sync_overflow (
        .clk   (core_clk),
        .rst_n (local_rst_n),
        .d     (overflow_request),
        .q     (overflow_request_sync)
    );

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            overflow_ack <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            overflow_ack <= overflow_request_sync & lane_ready;
            overflow_event <= overflow_request_sync & lane_ready & !overflow_ack;
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            overflow_sticky <= 1'b0;
        end else if (overflow_event) begin
            overflow_sticky <= 1'b1;
        end else if (overflow_clear) begin
            overflow_sticky <= 1'b0;
        end
    end

endmodule
