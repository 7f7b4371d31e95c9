// Frame assembly, CRC and sequence check, and the receiver's ack state
//
// Deskewed columns are carried to the frame band and written into the frame
// register by width, one column a frame at x16, two at x8 and four at x4.
// The next stage decodes the header and reduces each quarter of the frame to
// a CRC-32 partial remainder, and the stage after that completes the check and
// decides. Training frames go to link control; while the link is up a good
// idle frame or a good sequenced frame with the expected seq is accepted, and
// any other frame is discarded and puts the receiver into the nak state.
module rx_frame (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         scan_en,
    input  wire         link_up,
    input  wire         link_restart,
    input  wire [1:0]   rx_width,
    input  wire         column_valid,
    input  wire [1:0]   column_position,
    input  wire [511:0] column_words,
    input  wire [15:0]  column_markers,
    output reg  [447:0] frame_slots,
    output wire         frame_sequenced,
    output wire         frame_accept,
    output reg          rx_ack_valid,
    output reg  [1:0]   rx_ack_kind,
    output reg  [7:0]   rx_ack_seq,
    output reg          rx_credit_valid,
    output reg  [11:0]  rx_credit_return,
    output reg  [1:0]   local_ack_kind,
    output reg  [7:0]   local_ack_seq,
    output reg          train_frame_valid,
    output reg          train_frame_restart,
    output reg          train_frame_aligned,
    output reg          crc_error,
    output reg          seq_error,
    output reg          nak_entered,
    output reg          rx_frame_accepted,
    output wire         nak_state
);

    localparam WIDTH_X16 = 2'd0;
    localparam WIDTH_X8 = 2'd1;
    localparam WIDTH_X4 = 2'd2;

    localparam KIND_IDLE = 2'd0;
    localparam KIND_SEQUENCED = 2'd1;

    localparam ACK_NONE = 2'd0;
    localparam ACK_ACK = 2'd1;
    localparam ACK_NAK = 2'd2;

    // Transport to the frame band
    reg         transport_valid;
    reg [1:0]   transport_position;
    reg [511:0] transport_words;
    reg [15:0]  transport_markers;
    reg [1:0]   frame_width;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            transport_valid <= 1'b0;
        end else begin
            transport_valid <= column_valid;
        end
    end

    wire transport_clk;

    clock_gate u_transport_gate (
        .clk         (core_clk),
        .enable      (column_valid),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
    );

    always @(posedge core_clk) begin
        frame_width <= rx_width;
    end

    always @(posedge transport_clk) begin
        transport_position <= column_position;
        transport_words <= column_words;
        transport_markers <= column_markers;
    end

    // Frame register
    reg         frame_valid;
    wire [511:0] frame_words;
    wire [15:0]  frame_markers;

    wire frame_complete = (frame_width == WIDTH_X16) ||
                          ((frame_width == WIDTH_X8) && (transport_position[0] == 1'b1)) ||
                          ((frame_width == WIDTH_X4) && (transport_position == 2'd3));

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= transport_valid && frame_complete;
        end
    end

    genvar word_index;
    generate
        for (word_index = 0; word_index < 16; word_index = word_index + 1) begin : frame_word
            localparam [3:0] WORD = word_index;

            wire write_x16 = frame_width == WIDTH_X16;
            wire write_x8 = (frame_width == WIDTH_X8) && (transport_position[0] == WORD[3]);
            wire write_x4 = (frame_width == WIDTH_X4) && (transport_position == WORD[3:2]);

            wire [31:0] source = write_x16 ? transport_words[32 * word_index +: 32] :
                                 (frame_width == WIDTH_X8) ? transport_words[32 * (word_index % 8) +: 32] :
                                 transport_words[32 * (word_index % 4) +: 32];
            wire source_marker = write_x16 ? transport_markers[word_index] :
                                 (frame_width == WIDTH_X8) ? transport_markers[word_index % 8] :
                                 transport_markers[word_index % 4];

            wire word_clk;
            reg  [31:0] word;
            reg         word_marker;

            clock_gate u_word_gate (
                .clk         (core_clk),
                .enable      (transport_valid && (write_x16 || write_x8 || write_x4)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= source;
                word_marker <= source_marker;
            end

            assign frame_words[32 * word_index +: 32] = word;
            assign frame_markers[word_index] = word_marker;
        end
    endgenerate

    // Header decode and CRC partial remainders
    wire [31:0] partial_0;
    wire [31:0] partial_1;
    wire [31:0] partial_2;
    wire [31:0] partial_3;

    rx_crc #(.QUARTER(0), .INCLUDE_INIT(1)) u_crc_0 (
        .data      (frame_words[119:0]),
        .remainder (partial_0)
    );

    rx_crc #(.QUARTER(1), .INCLUDE_INIT(0)) u_crc_1 (
        .data      (frame_words[239:120]),
        .remainder (partial_1)
    );

    rx_crc #(.QUARTER(2), .INCLUDE_INIT(0)) u_crc_2 (
        .data      (frame_words[359:240]),
        .remainder (partial_2)
    );

    rx_crc #(.QUARTER(3), .INCLUDE_INIT(0)) u_crc_3 (
        .data      (frame_words[479:360]),
        .remainder (partial_3)
    );

    reg [15:0] count_equal;

    integer word_number;

    always @(*) begin
        for (word_number = 0; word_number < 16; word_number = word_number + 1) begin
            count_equal[word_number] = frame_words[32 * word_number + 8 +: 4] == frame_words[11:8];
        end
    end

    reg        decode_valid;
    reg        decode_training;
    reg        decode_marker;
    reg [31:0] header;
    reg [31:0] crc_partial_0;
    reg [31:0] crc_partial_1;
    reg [31:0] crc_partial_2;
    reg [31:0] crc_partial_3;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= frame_valid;
        end
    end

    // The received CRC is folded into the first partial remainder, so a good
    // frame XORs to zero in the next stage.
    wire decode_clk;

    clock_gate u_decode_gate (
        .clk         (core_clk),
        .enable      (frame_valid),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    always @(posedge decode_clk) begin
        decode_training <= (&frame_markers) && (&count_equal);
        decode_marker <= frame_markers[0];
        header <= frame_words[31:0];
        frame_slots <= frame_words[479:32];
        crc_partial_0 <= partial_0 ^ frame_words[511:480];
        crc_partial_1 <= partial_1;
        crc_partial_2 <= partial_2;
        crc_partial_3 <= partial_3;
    end

    // Check and decision
    wire [7:0]  seq = header[7:0];
    wire [1:0]  kind = header[31:30];
    wire        crc_good = (crc_partial_0 ^ crc_partial_1 ^ crc_partial_2 ^ crc_partial_3) == 32'd0;

    reg  [7:0]  expected_seq;

    // A header word that is a marker belongs to a training frame, even when
    // the frame is not a consistent one (the far end has just changed its
    // width). Such a frame is dropped without a CRC error or a nak, because
    // no ordinary frame was lost in it.
    wire ordinary = decode_valid && !decode_marker && link_up;
    wire sequenced = ordinary && (kind == KIND_SEQUENCED);
    wire idle = ordinary && (kind == KIND_IDLE);
    wire accept_sequenced = sequenced && crc_good && (seq == expected_seq);
    wire accept_idle = idle && crc_good;
    wire bad_crc = ordinary && !crc_good;
    wire bad_seq = sequenced && crc_good && (seq != expected_seq);

    assign frame_sequenced = sequenced;
    assign frame_accept = accept_sequenced;
    assign nak_state = local_ack_kind == ACK_NAK;

    // Receiver ack state
    always @(posedge core_clk) begin
        if (!core_rst_n_sync || link_restart) begin
            expected_seq <= 8'd0;
            local_ack_seq <= 8'hFF;
            local_ack_kind <= ACK_NONE;
        end else if (accept_sequenced) begin
            expected_seq <= expected_seq + 8'd1;
            local_ack_seq <= seq;
            local_ack_kind <= ACK_ACK;
        end else if (bad_crc || bad_seq) begin
            local_ack_kind <= ACK_NAK;
        end
    end

    // Results
    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            rx_ack_valid <= 1'b0;
            rx_credit_valid <= 1'b0;
            train_frame_valid <= 1'b0;
            crc_error <= 1'b0;
            seq_error <= 1'b0;
            nak_entered <= 1'b0;
            rx_frame_accepted <= 1'b0;
        end else begin
            rx_ack_valid <= accept_sequenced || accept_idle;
            rx_credit_valid <= accept_sequenced;
            train_frame_valid <= decode_valid && decode_training;
            crc_error <= bad_crc;
            seq_error <= bad_seq;
            nak_entered <= (bad_crc || bad_seq) && !nak_state && !link_restart;
            rx_frame_accepted <= accept_sequenced;
        end
    end

    always @(posedge core_clk) begin
        if (decode_valid) begin
            rx_ack_kind <= header[17:16];
            rx_ack_seq <= header[15:8];
            rx_credit_return <= header[29:18];
            train_frame_restart <= header[15];
            train_frame_aligned <= header[14];
        end
    end

endmodule
