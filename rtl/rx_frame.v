// Frame assembly, CRC and sequence check, and the receiver's ack state
//
// Deskewed columns are written into the frame register by width, one column
// a frame at x16, two at x8 and four at x4. The CRC takes two stages: fifteen
// partial remainders are formed beside their lanes, then XORed and tested for
// zero while the header moves along, and the stage after that decides.
// Training frames go to link control with their restart, aligned, epoch and
// echo bits, each taken only when all 16 markers agree on it. While the link
// is up a good idle frame or a good sequenced frame with the expected seq is
// accepted, and any other frame is discarded and puts the receiver into the
// nak state.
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
    output reg          train_frame_agree,
    output reg          train_frame_epoch,
    output reg          train_frame_echo,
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

    // Local copy of the core reset, so that the reset tree ends at one flop
    // for this unit
    reg local_rst_n;

    always @(posedge core_clk) begin
        local_rst_n <= core_rst_n_sync;
    end

    // Frame register
    // The deskew outputs are written here without a transport register, so
    // that the CRC can take two stages. At x16 every word comes from the lane
    // below it, and only x8 and x4 reach across the band.
    reg          frame_valid;
    wire [511:0] frame_words;
    wire [15:0]  frame_markers;

    wire frame_complete = (rx_width == WIDTH_X16) ||
                          ((rx_width == WIDTH_X8) && (column_position[0] == 1'b1)) ||
                          ((rx_width == WIDTH_X4) && (column_position == 2'd3));

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= column_valid && frame_complete;
        end
    end

    genvar word_index;
    generate
        for (word_index = 0; word_index < 16; word_index = word_index + 1) begin : frame_word
            localparam [3:0] WORD = word_index;

            wire write_x16 = rx_width == WIDTH_X16;
            wire write_x8 = (rx_width == WIDTH_X8) && (column_position[0] == WORD[3]);
            wire write_x4 = (rx_width == WIDTH_X4) && (column_position == WORD[3:2]);

            wire [31:0] source = write_x16 ? column_words[32 * word_index +: 32] :
                                 (rx_width == WIDTH_X8) ? column_words[32 * (word_index % 8) +: 32] :
                                 column_words[32 * (word_index % 4) +: 32];
            wire source_marker = write_x16 ? column_markers[word_index] :
                                 (rx_width == WIDTH_X8) ? column_markers[word_index % 8] :
                                 column_markers[word_index % 4];

            wire word_clk;
            reg  [31:0] word;
            reg         word_marker;

            clock_gate u_word_gate (
                .clk         (core_clk),
                .enable      (column_valid && (write_x16 || write_x8 || write_x4)),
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

    // CRC partial remainders, one a frame word
    // The received CRC is word 15 and is folded into the partial remainder
    // of word 14 beside it, so a good frame XORs to zero.
    wire [479:0] partial;

    genvar slice;
    generate
        for (slice = 0; slice < 15; slice = slice + 1) begin : crc_slice
            rx_crc #(.FIRST_BIT(32 * slice), .INCLUDE_INIT(slice == 0)) u_crc (
                .data      (frame_words[32 * slice +: 32]),
                .remainder (partial[32 * slice +: 32])
            );
        end
    endgenerate

    reg [15:0] count_equal;

    integer word_number;

    // Each word is compared with its neighbour to keep the compares short.
    always @(*) begin
        count_equal[0] = 1'b1;
        for (word_number = 1; word_number < 16; word_number = word_number + 1) begin
            count_equal[word_number] = frame_words[32 * word_number + 8 +: 4] == frame_words[32 * word_number - 24 +: 4];
        end
    end

    // Marker flags of each group of four neighbouring words: restart and
    // aligned all set, epoch and echo all set or all clear
    reg  [3:0]  group_restart;
    reg  [3:0]  group_aligned;
    reg  [3:0]  group_epoch_set;
    reg  [3:0]  group_epoch_clear;
    reg  [3:0]  group_echo_set;
    reg  [3:0]  group_echo_clear;

    integer group;
    integer member;

    always @(*) begin
        for (group = 0; group < 4; group = group + 1) begin
            group_restart[group] = 1'b1;
            group_aligned[group] = 1'b1;
            group_epoch_set[group] = 1'b1;
            group_epoch_clear[group] = 1'b1;
            group_echo_set[group] = 1'b1;
            group_echo_clear[group] = 1'b1;
            for (member = 0; member < 4; member = member + 1) begin
                group_restart[group] = group_restart[group] & frame_words[128 * group + 32 * member + 15];
                group_aligned[group] = group_aligned[group] & frame_words[128 * group + 32 * member + 14];
                group_epoch_set[group] = group_epoch_set[group] & frame_words[128 * group + 32 * member + 5];
                group_epoch_clear[group] = group_epoch_clear[group] & !frame_words[128 * group + 32 * member + 5];
                group_echo_set[group] = group_echo_set[group] & frame_words[128 * group + 32 * member + 4];
                group_echo_clear[group] = group_echo_clear[group] & !frame_words[128 * group + 32 * member + 4];
            end
        end
    end

    reg         partial_valid;
    reg  [15:0] partial_training;
    reg  [3:0]  partial_restart;
    reg  [3:0]  partial_aligned;
    reg  [3:0]  partial_epoch_set;
    reg  [3:0]  partial_epoch_clear;
    reg  [3:0]  partial_echo_set;
    reg  [3:0]  partial_echo_clear;
    reg         partial_marker;
    reg [31:0]  partial_header;
    reg [447:0] partial_slots;
    reg [479:0] crc_partial;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= frame_valid;
        end
    end

    wire partial_clk;

    clock_gate u_partial_gate (
        .clk         (core_clk),
        .enable      (frame_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial_training <= frame_markers & count_equal;
        partial_restart <= group_restart;
        partial_aligned <= group_aligned;
        partial_epoch_set <= group_epoch_set;
        partial_epoch_clear <= group_epoch_clear;
        partial_echo_set <= group_echo_set;
        partial_echo_clear <= group_echo_clear;
        partial_marker <= frame_markers[0];
        partial_header <= frame_words[31:0];
        partial_slots <= frame_words[479:32];
        crc_partial <= partial ^ {frame_words[511:480], 448'd0};
    end

    // CRC test and header
    reg        decode_valid;
    reg        decode_training;
    reg        decode_restart;
    reg        decode_aligned;
    reg        decode_agree;
    reg        decode_epoch;
    reg        decode_echo;
    reg        decode_marker;
    reg [31:0] header;
    reg [7:0]  crc_zero;

    // The fifteen partial remainders are XORed in a kept tree of two-input
    // XORs, for the same reason as in the partial remainders.
    wire [511:0] syndrome_terms = {32'd0, crc_partial};
    wire [31:0]  syndrome;

    genvar syndrome_bit;
    genvar pair;
    generate
        for (syndrome_bit = 0; syndrome_bit < 32; syndrome_bit = syndrome_bit + 1) begin : syndrome_tree
            (* keep *) wire [7:0] level_1;
            (* keep *) wire [3:0] level_2;
            (* keep *) wire [1:0] level_3;

            for (pair = 0; pair < 8; pair = pair + 1) begin : xor_1
                assign level_1[pair] = syndrome_terms[64 * pair + syndrome_bit] ^ syndrome_terms[64 * pair + 32 + syndrome_bit];
            end
            for (pair = 0; pair < 4; pair = pair + 1) begin : xor_2
                assign level_2[pair] = level_1[2 * pair] ^ level_1[2 * pair + 1];
            end
            for (pair = 0; pair < 2; pair = pair + 1) begin : xor_3
                assign level_3[pair] = level_2[2 * pair] ^ level_2[2 * pair + 1];
            end

            assign syndrome[syndrome_bit] = level_3[0] ^ level_3[1];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= partial_valid;
        end
    end

    wire decode_clk;

    integer nibble;

    clock_gate u_decode_gate (
        .clk         (core_clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    always @(posedge decode_clk) begin
        decode_training <= &partial_training;
        decode_restart <= &partial_restart;
        decode_aligned <= &partial_aligned;
        decode_agree <= (&partial_epoch_set || &partial_epoch_clear) && (&partial_echo_set || &partial_echo_clear);
        decode_epoch <= partial_epoch_set[0];
        decode_echo <= partial_echo_set[0];
        decode_marker <= partial_marker;
        header <= partial_header;
        frame_slots <= partial_slots;
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin
            crc_zero[nibble] <= syndrome[4 * nibble +: 4] == 4'd0;
        end
    end

    // Check and decision
    wire [7:0]  seq = header[7:0];
    wire [1:0]  kind = header[31:30];
    wire        crc_good = &crc_zero;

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
        if (!local_rst_n || link_restart) begin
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
    // An entry into the nak state and an accepted frame are counted a cycle
    // late, from registers, because the counters sit far from this logic.
    reg nak_state_last;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            nak_state_last <= 1'b0;
        end else begin
            nak_state_last <= nak_state;
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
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
            nak_entered <= nak_state && !nak_state_last;
            rx_frame_accepted <= rx_credit_valid;
        end
    end

    always @(posedge core_clk) begin
        if (decode_valid) begin
            rx_ack_kind <= header[17:16];
            rx_ack_seq <= header[15:8];
            rx_credit_return <= header[29:18];
            train_frame_restart <= decode_restart;
            train_frame_aligned <= decode_aligned;
            train_frame_agree <= decode_agree;
            train_frame_epoch <= decode_epoch;
            train_frame_echo <= decode_echo;
        end
    end

endmodule
