// Receive lane front end on the recovered lane clock
//
// The input registers sit at the pins. Every valid word is tagged when it
// carries the training marker pattern, and again when it is the alignment
// marker, and written with both tags into an eight-entry elastic buffer,
// whose Gray write pointer the core side synchronizes and reads. A word that
// meets a full buffer is dropped, and the overflow is passed to the core side
// by a request and acknowledge handshake.
module rx_lane (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire         rx_release,
    input  wire         scan_en,
    input  wire         rx_valid,
    input  wire [31:0]  rx_data,
    input  wire [3:0]   read_pointer_gray,
    input  wire         overflow_ack,
    output wire         lane_rst_n,
    output reg  [3:0]   write_pointer_gray,
    output wire [271:0] storage_flat,
    output reg          overflow_request
);

    // Lane reset: the pin, and the core side's hold while the lane is idle
    reset_sync u_reset_sync (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n & rx_release),
        .rst_n_out (lane_rst_n)
    );

    // Input registers
    reg        word_valid;
    reg [31:0] word;

    always @(posedge rx_clk) begin
        if (!lane_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= rx_valid;
        end
    end

    always @(posedge rx_clk) begin
        word <= rx_data;
    end

    wire marker = (word[31:30] == 2'b10) && (word[29:16] == 14'h2D4B);

    // The alignment marker (frame count 0, word position 0) is decoded here
    // and stored with the word, so that the core side reads a stored flag
    // across the crossing instead of decoding the word behind the read select.
    wire target = marker && (word[11:6] == 6'd0);

    // Read pointer from the core side
    wire [3:0] read_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : read_sync
            sync_2ff u_sync (
                .clk   (rx_clk),
                .rst_n (lane_rst_n),
                .d     (read_pointer_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    wire [3:0] read_pointer;

    assign read_pointer[3] = read_gray_sync[3];
    assign read_pointer[2] = read_pointer[3] ^ read_gray_sync[2];
    assign read_pointer[1] = read_pointer[2] ^ read_gray_sync[1];
    assign read_pointer[0] = read_pointer[1] ^ read_gray_sync[0];

    // Write pointer
    reg  [3:0] write_pointer;
    wire [3:0] write_pointer_next = write_pointer + 4'd1;

    wire full = (write_pointer[3] != read_pointer[3]) && (write_pointer[2:0] == read_pointer[2:0]);
    wire write_enable = word_valid && !full;
    wire overflow = word_valid && full;

    always @(posedge rx_clk) begin
        if (!lane_rst_n) begin
            write_pointer <= 4'd0;
            write_pointer_gray <= 4'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // Buffer storage: each entry is clocked only when it is written
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : storage_entry
            wire       entry_clk;
            reg [33:0] stored;

            clock_gate u_entry_gate (
                .clk         (rx_clk),
                .enable      (write_enable && (write_pointer[2:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= {target, marker, word};
            end

            assign storage_flat[34 * entry + 33 : 34 * entry] = stored;
        end
    endgenerate

    // Overflow handshake
    // An overflow seen while a handshake is still open is kept pending and
    // starts the next one, so the core side never misses an event.
    wire overflow_ack_sync;
    reg  overflow_pending;

    sync_2ff u_sync_ack (
        .clk   (rx_clk),
        .rst_n (lane_rst_n),
        .d     (overflow_ack),
        .q     (overflow_ack_sync)
    );

    wire handshake_idle = !overflow_request && !overflow_ack_sync;

    always @(posedge rx_clk) begin
        if (!lane_rst_n) begin
            overflow_request <= 1'b0;
            overflow_pending <= 1'b0;
        end else if (handshake_idle) begin
            overflow_request <= overflow || overflow_pending;
            overflow_pending <= 1'b0;
        end else begin
            if (overflow_ack_sync) begin
                overflow_request <= 1'b0;
            end
            if (overflow) begin
                overflow_pending <= 1'b1;
            end
        end
    end

endmodule
