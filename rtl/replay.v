// Replay buffer: acknowledgement, nak and timeout handling
//
// Every sequenced frame is written at address seq before it leaves the CRC
// stage and stays until the far end acknowledges it. A nak that advances the
// acknowledgement, or the first nak after one, sets the read pointer to the
// frame after ack_seq, a repeated nak without progress is ignored, and a
// timeout restarts from the oldest frame. An ack that frees frames at or
// past the read pointer moves it to the oldest outstanding frame. While
// frames are read back the single port belongs to the reads and the
// new-frame stages wait.
module replay (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         link_up,
    input  wire         link_restart,
    input  wire [15:0]  replay_timeout,

    // acknowledgement fields of accepted frames
    input  wire         rx_ack_valid,
    input  wire [1:0]   rx_ack_kind,
    input  wire [7:0]   rx_ack_seq,

    // new frames from the CRC stage
    input  wire         write_request,
    input  wire [7:0]   write_seq,
    input  wire [511:0] write_frame,
    output wire         write_now,
    input  wire         issue_new,

    // replayed frames to the frame select
    output reg          read_valid,
    output wire [511:0] read_frame,
    input  wire         read_taken,

    output reg          replay_mode,
    output reg          replay_restart,
    output reg  [7:0]   oldest_seq,

    output reg          nak_accepted,
    output reg          nak_ignored,
    output reg          replay_timeout_event
);

    localparam [1:0] KIND_ACK = 2'd1;
    localparam [1:0] KIND_NAK = 2'd2;

    // core reset, registered once for this unit
    reg         unit_rst_n;

    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    reg  [7:0]  issue_seq;
    reg  [7:0]  issue_last;
    reg  [7:0]  oldest_last;
    reg  [7:0]  read_seq;
    reg         armed;

    // The acknowledgement window is the circular range oldest_seq to
    // issue_seq - 1, tested with two compares against the registers instead
    // of a subtraction and a compare in series. ack_seq = oldest_seq - 1
    // repeats the last acknowledgement.
    wire        ack_fields = rx_ack_valid && ((rx_ack_kind == KIND_ACK) || (rx_ack_kind == KIND_NAK));
    wire        window_wraps = (issue_seq < oldest_seq);
    wire        waiting_ack = (issue_seq != oldest_seq);
    wire        above_oldest = (rx_ack_seq >= oldest_seq);
    wire        below_issue = (rx_ack_seq < issue_seq);
    wire        in_window = window_wraps ? (above_oldest || below_issue) : (above_oldest && below_issue);
    wire        progress = ack_fields && in_window;
    wire        repeat_nak = ack_fields && (rx_ack_kind == KIND_NAK) && (rx_ack_seq == oldest_last);
    wire [7:0]  after_ack = rx_ack_seq + 8'd1;

    // Timeout, compared one cycle ahead against the limit less two. An
    // acknowledgement clears the timer late in the cycle, so the clear is
    // registered and applied to the count on its way out in the next cycle.
    reg  [15:0] timeout_due_at;
    reg  [15:0] timer_count;
    reg         timer_count_due;
    reg         timer_cleared;
    wire [15:0] timer = timer_cleared ? 16'd0 : timer_count;
    wire        timer_due = timer_count_due && !timer_cleared;

    always @(posedge clk) begin
        timeout_due_at <= ((replay_timeout < 16'd64) ? 16'd64 : replay_timeout) - 16'd2;
    end

    // A replay starts on a nak that advances the acknowledgement, or without
    // progress on a repeated nak while not armed, or on the timeout.
    wire        start_on_progress = rx_ack_valid && (rx_ack_kind == KIND_NAK);
    wire        timeout_now = waiting_ack && timer_due;
    wire        start_on_hold = (repeat_nak && !armed) || timeout_now;

    // replay_mode is up exactly while frames are left to read
    wire        read_fire = replay_mode && (!read_valid || read_taken);
    wire [7:0]  read_seq_on = read_fire ? read_seq + 8'd1 : read_seq;
    wire        replay_mode_on = replay_mode && !(read_fire && (read_seq == issue_last));
    wire        read_valid_on = read_fire || (read_valid && !read_taken);

    // A replay of nothing still marks the replay point as done.
    wire        left_on_progress = issue_new || (rx_ack_seq != issue_last);
    wire        left_on_hold = issue_new || waiting_ack;

    assign write_now = write_request && !read_fire;

    // An ack that frees the frame at the read pointer or beyond moves the
    // pointer to the oldest outstanding frame, and ends the replay when it
    // frees every issued frame. A read already fired still goes out.
    // The offsets are compared with the read pointer as it stands, and a
    // read fired in this cycle only picks the strict compare at the end.
    // An offset of 255 wraps to 0 with the read, which every ack passes.
    wire [7:0]  ack_offset = rx_ack_seq - oldest_seq;
    wire [7:0]  read_offset = read_seq - oldest_seq;
    wire        ack_at_read = (ack_offset >= read_offset);
    wire        ack_past_read = (ack_offset > read_offset) || (read_offset == 8'hFF);
    wire        ack_passes_read = replay_mode && (read_fire ? ack_past_read : ack_at_read);
    wire [7:0]  read_seq_ack = ack_passes_read ? after_ack : read_seq_on;
    wire        replay_mode_ack = ack_passes_read ? (replay_mode_on && (rx_ack_seq != issue_last)) : replay_mode_on;

    // Progress comes out of the compares last, so every register below has
    // its next value formed for both cases and progress picks one at the end.
    reg         nak_accepted_early;
    reg         nak_ignored_early;
    reg         timeout_event_early;

    always @(posedge clk) begin
        if (!unit_rst_n || link_restart) begin
            oldest_seq <= 8'd0;
            oldest_last <= 8'hFF;
            issue_seq <= 8'd0;
            issue_last <= 8'hFF;
            read_seq <= 8'd0;
            replay_mode <= 1'b0;
            replay_restart <= 1'b0;
            read_valid <= 1'b0;
            armed <= 1'b0;
            timer_cleared <= 1'b1;
            nak_accepted_early <= 1'b0;
            nak_ignored_early <= 1'b0;
            timeout_event_early <= 1'b0;
        end else begin
            if (issue_new) begin
                issue_seq <= issue_seq + 8'd1;
                issue_last <= issue_last + 8'd1;
            end

            if (progress) begin
                oldest_seq <= after_ack;
                oldest_last <= rx_ack_seq;
                read_seq <= start_on_progress ? after_ack : read_seq_ack;
                replay_mode <= start_on_progress ? left_on_progress : replay_mode_ack;
                replay_restart <= start_on_progress && left_on_progress;
                read_valid <= !start_on_progress && read_valid_on;
                armed <= start_on_progress;
                timer_cleared <= 1'b1;
                nak_accepted_early <= start_on_progress;
                nak_ignored_early <= 1'b0;
                timeout_event_early <= 1'b0;
            end else begin
                read_seq <= start_on_hold ? oldest_seq : read_seq_on;
                replay_mode <= start_on_hold ? left_on_hold : replay_mode_on;
                replay_restart <= start_on_hold && left_on_hold;
                read_valid <= !start_on_hold && read_valid_on;
                armed <= armed || start_on_hold;
                timer_cleared <= start_on_hold || !waiting_ack;
                nak_accepted_early <= repeat_nak && !armed;
                nak_ignored_early <= repeat_nak && armed;
                timeout_event_early <= timeout_now && !(repeat_nak && !armed);
            end
        end
    end

    // The count takes an enable, so link_up stays out of its carry chain.
    always @(posedge clk) begin
        if (!unit_rst_n || link_restart) begin
            timer_count <= 16'd0;
            timer_count_due <= 1'b0;
        end else if (link_up) begin
            timer_count <= timer + 16'd1;
            timer_count_due <= !timer_cleared && (timer_count >= timeout_due_at);
        end else if (timer_cleared) begin
            timer_count <= 16'd0;
            timer_count_due <= 1'b0;
        end
    end

    // The event pulses only feed the counters, so they take a second
    // register on the way, which lets the first sit beside the compares.
    always @(posedge clk) begin
        if (!unit_rst_n) begin
            nak_accepted <= 1'b0;
            nak_ignored <= 1'b0;
            replay_timeout_event <= 1'b0;
        end else begin
            nak_accepted <= nak_accepted_early;
            nak_ignored <= nak_ignored_early;
            replay_timeout_event <= timeout_event_early;
        end
    end

    // storage, one frame per address
    wire         ram_enable = read_fire || write_now;
    wire [7:0]   ram_address = read_fire ? read_seq : write_seq;

    sram_256x128 u_ram_0 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (!read_fire),
        .address    (ram_address),
        .write_data (write_frame[127:0]),
        .read_data  (read_frame[127:0])
    );

    sram_256x128 u_ram_1 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (!read_fire),
        .address    (ram_address),
        .write_data (write_frame[255:128]),
        .read_data  (read_frame[255:128])
    );

    sram_256x128 u_ram_2 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (!read_fire),
        .address    (ram_address),
        .write_data (write_frame[383:256]),
        .read_data  (read_frame[383:256])
    );

    sram_256x128 u_ram_3 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (!read_fire),
        .address    (ram_address),
        .write_data (write_frame[511:384]),
        .read_data  (read_frame[511:384])
    );

endmodule
