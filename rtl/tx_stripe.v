// Stripe stage T5: frame columns to the lane FIFOs
//
// A frame leaves the frame select as one column at x16, two at x8 and four at
// x4, and each column is written to all 16 lane FIFOs at once when every lane
// shows space, so their pointers stay together; training frames become marker
// words here. The write and the refill from the frame select both go by the
// FIFO space one synchronizer sample old, which is held in registers. On a
// nak a sequenced x16 frame held here goes out as an idle frame or is
// dropped, and an idle frame ahead of a replayed one is written only while
// the FIFOs have room for both. A sequenced frame counts as sent for the
// first time until it has been written to the lane FIFOs, whatever its kind,
// and each frame that a transmit reset keeps off the lanes leaves one later
// replay uncounted.
module tx_stripe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         link_restart,
    input  wire         replay_restart,

    // frame select
    input  wire         frame_valid,
    input  wire [511:0] frame,
    input  wire [1:0]   frame_kind,
    input  wire [1:0]   frame_width,
    input  wire [1:0]   frame_column,
    input  wire         frame_restart,
    input  wire         frame_aligned,
    input  wire         frame_epoch,
    input  wire         frame_echo,
    input  wire [3:0]   frame_count,
    input  wire [31:0]  idle_header,
    input  wire [31:0]  idle_crc,
    output wire         column_taken,
    output wire         accept_sure,

    // lane FIFOs
    input  wire         fifo_rst_n,
    input  wire         lanes_ready,
    input  wire         space_one,
    input  wire         space_two,
    input  wire         space_three,
    input  wire         space_four,
    output wire         fifo_write,
    output wire [511:0] fifo_data,
    output wire [15:0]  fifo_lane_active,

    output reg          tx_frame_sent,
    output reg          frame_replayed,
    output reg          train_frame_sent
);

    localparam [1:0] KIND_IDLE     = 2'd0;
    localparam [1:0] KIND_NEW      = 2'd1;
    localparam [1:0] KIND_REPLAY   = 2'd2;
    localparam [1:0] KIND_TRAINING = 2'd3;

    localparam [13:0] MARKER_PATTERN = 14'h2D4B;

    reg          column_valid;
    reg  [511:0] column_words;
    reg  [1:0]   column_kind;
    reg  [1:0]   column_width;
    reg  [7:0]   column_seq;
    reg          column_last;
    reg          column_idle_single;
    reg          column_sequenced_single;

    // A sequenced frame that the replay will send again becomes an idle frame
    // if it can be written now, else it is dropped. Writing it keeps the lane
    // FIFOs fed while the replay read is on its way.
    wire drop = replay_restart && column_valid && column_sequenced_single;
    wire replay_behind = frame_valid && (frame_kind == KIND_REPLAY) && (frame_column == 2'd0);
    wire yield = column_valid && column_idle_single && replay_behind;

    // Space in every lane for one and for two words in the next cycle, known
    // from this cycle's read pointer, which can only have moved on since.
    // Every lane FIFO has the same pointers, so the space of one lane stands
    // for all of them. The write goes by these registers alone, because the
    // write enable fans out over the lane band. Space for two implies space
    // for one.
    reg  space_all_one;
    reg  space_all_two;

    assign fifo_write = column_valid && (space_all_two || (space_all_one && !yield));

    always @(posedge clk) begin
        if (!fifo_rst_n) begin
            space_all_one <= 1'b1;
            space_all_two <= 1'b1;
        end else if (fifo_write) begin
            space_all_one <= space_two;
            space_all_two <= space_three;
        end else begin
            space_all_one <= space_one;
            space_all_two <= space_two;
        end
    end

    wire accept = !column_valid || fifo_write || drop || yield;

    assign column_taken = frame_valid && accept;

    // whether a column moves on in this cycle, from registers only
    assign accept_sure = !column_valid || drop || yield || space_all_one;

    // next column from the frame select
    reg  [1:0]   last_column;

    always @(*) begin
        case (frame_width)
            2'd1:    last_column = 2'd1;
            2'd2:    last_column = 2'd3;
            default: last_column = 2'd0;
        endcase
    end

    reg  [511:0] striped;
    reg  [3:0]   word;
    integer      lane;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            word = lane[3:0];
            if ((frame_width == 2'd1) && (lane < 8)) begin
                word = lane[3:0] + {frame_column[0], 3'd0};
            end
            if ((frame_width == 2'd2) && (lane < 4)) begin
                word = lane[3:0] + {frame_column, 2'd0};
            end
            if (frame_kind == KIND_TRAINING) begin
                striped[32*lane +: 32] = {2'b10, MARKER_PATTERN, frame_restart, frame_aligned, frame_width, frame_count, frame_column, frame_epoch, frame_echo, lane[3:0]};
            end else begin
                striped[32*lane +: 32] = frame[32*word +: 32];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else if (column_taken) begin
            column_valid <= 1'b1;
        end else if (accept) begin
            column_valid <= 1'b0;
        end
    end

    wire column_clk;

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_taken || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        column_words <= striped;
    end

    wire frame_single = (frame_column == 2'd0) && (last_column == 2'd0);

    always @(posedge clk) begin
        if (column_taken) begin
            column_kind <= frame_kind;
            column_width <= frame_width;
            column_seq <= frame[7:0];
            column_last <= (frame_column == last_column);
            column_idle_single <= frame_single && (frame_kind == KIND_IDLE);
            column_sequenced_single <= frame_single && ((frame_kind == KIND_NEW) || (frame_kind == KIND_REPLAY));
        end
    end

    // The idle frame that stands in for a dropped one takes the ack fields of
    // the cycle the column was taken. The frame select may already hold the
    // next frame with those fields, and a newer ack written ahead of it would
    // make the far end see the ack go backwards.
    reg  [31:0]  column_idle_header;
    reg  [31:0]  column_idle_crc;

    always @(posedge column_clk) begin
        column_idle_header <= idle_header;
        column_idle_crc <= idle_crc;
    end

    assign fifo_data = drop ? {column_idle_crc, 448'd0, column_idle_header} : column_words;
    assign fifo_lane_active[15:8] = {8{(column_width != 2'd1) && (column_width != 2'd2)}};
    assign fifo_lane_active[7:4] = {4{column_width != 2'd2}};
    assign fifo_lane_active[3:0] = 4'hF;

    // frames completed on the lanes
    wire frame_done = fifo_write && column_last && !drop;
    wire sequenced_done = frame_done && ((column_kind == KIND_NEW) || (column_kind == KIND_REPLAY));

    // Sequenced frames reach the lane FIFOs in seq order from the oldest
    // frame never written, because a nak drops nothing past a frame it lets
    // through and the replay reads up to the last frame issued. So one
    // register for the next seq never written tells a first sending from a
    // repeat. A new frame from T3 is always a first sending, and it is taken
    // by its kind because frames from before a restart may still leave the
    // stripe stage after the register has returned to 0.
    reg  [7:0]   unsent_seq;
    wire         reaches_unsent = (column_seq == unsent_seq);
    wire         first_sending = (column_kind == KIND_NEW) || reaches_unsent;

    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            unsent_seq <= 8'd0;
        end else if (sequenced_done && reaches_unsent) begin
            unsent_seq <= unsent_seq + 8'd1;
        end
    end

    // A sequenced frame that the transmit reset empties from the lane FIFOs,
    // or that is written while they are in reset, never reaches tx_data. It
    // was counted when written, and the replay will write it again, so one
    // replay write is left uncounted for each such frame.
    //
    // The FIFO space seen in the first cycle of the reset gives exactly the
    // words not shown with tx_active high, because the read pointer last
    // moves a tx_clk cycle before tx_alive falls. That is more than the 0.5 ns
    // crossing bound, so the last pointer value has arrived by then.
    reg  [3:0]   frames_written;
    reg  [3:0]   replays_owed;
    wire         reset_start = !fifo_rst_n && lanes_ready;
    wire [3:0]   unread = {!space_one, !space_two, !space_three, !space_four};

    // last four columns, newest first, marked where a sequenced frame ended
    always @(posedge clk) begin
        if (reset_start) begin
            frames_written <= frames_written & unread;
        end else if (!fifo_rst_n) begin
            frames_written <= 4'd0;
        end else if (fifo_write) begin
            frames_written <= {frames_written[2:0], sequenced_done};
        end
    end

    wire [2:0]   emptied = (fifo_rst_n || lanes_ready) ? 3'd0 :
                           {2'd0, frames_written[0]} + {2'd0, frames_written[1]} +
                           {2'd0, frames_written[2]} + {2'd0, frames_written[3]};
    wire [4:0]   owed_now = {1'b0, replays_owed} + {2'd0, emptied};
    wire         replay_write = sequenced_done && !first_sending;
    wire         skip = replay_write && (!fifo_rst_n || (replays_owed != 4'd0));
    reg  [4:0]   owed_next;

    always @(*) begin
        if (!fifo_rst_n) begin
            owed_next = owed_now + {4'd0, sequenced_done && first_sending};
        end else begin
            owed_next = owed_now - {4'd0, skip};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            replays_owed <= 4'd0;
        end else if (owed_next[4]) begin
            replays_owed <= 4'hF;
        end else begin
            replays_owed <= owed_next[3:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_frame_sent <= 1'b0;
            frame_replayed <= 1'b0;
            train_frame_sent <= 1'b0;
        end else begin
            tx_frame_sent <= sequenced_done && first_sending;
            frame_replayed <= replay_write && !skip;
            train_frame_sent <= frame_done && (column_kind == KIND_TRAINING);
        end
    end

endmodule
