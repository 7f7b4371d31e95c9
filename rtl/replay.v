// Replay buffer: acknowledgement, nak and timeout handling
//
// Every sequenced frame is written at address seq before it leaves the CRC
// stage and stays until the far end acknowledges it. A nak that advances the
// acknowledgement, or the first nak after one, sets the read pointer to the
// frame after ack_seq, a repeated nak without progress is ignored, and a
// timeout restarts from the oldest frame. While frames are read back the
// single port belongs to the reads and the new-frame stages wait.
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
    wire        ack_in_window = progress || (ack_fields && (rx_ack_seq == oldest_last));
    wire [7:0]  after_ack = rx_ack_seq + 8'd1;
    wire [7:0]  oldest_next = progress ? after_ack : oldest_seq;

    wire        nak = ack_in_window && (rx_ack_kind == KIND_NAK);
    wire        nak_start = nak && (progress || !armed);
    wire        nak_repeat = nak && !progress && armed;

    // Timeout, compared one cycle ahead against the limit less two. An
    // acknowledgement clears the timer late in the cycle, so the clear is
    // registered and applied to the count on its way out in the next cycle.
    reg  [15:0] timeout_due_at;
    reg  [15:0] timer_count;
    reg         timer_count_due;
    reg         timer_cleared;
    wire [15:0] timer = timer_cleared ? 16'd0 : timer_count;
    wire        timer_due = timer_count_due && !timer_cleared;
    wire        timeout_start = waiting_ack && timer_due && !progress;

    always @(posedge clk) begin
        timeout_due_at <= ((replay_timeout < 16'd64) ? 16'd64 : replay_timeout) - 16'd2;
    end

    wire        start = !link_restart && (nak_start || timeout_start);

    // frames left to replay after this cycle's acknowledgement
    wire        replay_left = progress ? (rx_ack_seq != issue_last) : waiting_ack;

    // replay_mode is up exactly while frames are left to read
    wire        read_fire = replay_mode && (!read_valid || read_taken);

    assign write_now = write_request && !read_fire;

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
            timer_count <= 16'd0;
            timer_count_due <= 1'b0;
            timer_cleared <= 1'b1;
        end else begin
            oldest_seq <= oldest_next;
            if (progress) begin
                oldest_last <= rx_ack_seq;
            end
            if (issue_new) begin
                issue_seq <= issue_seq + 8'd1;
                issue_last <= issue_last + 8'd1;
            end
            replay_restart <= 1'b0;

            // A replay of nothing still marks the replay point as done.
            if (start) begin
                read_seq <= oldest_next;
                replay_mode <= issue_new || replay_left;
                replay_restart <= issue_new || replay_left;
                read_valid <= 1'b0;
            end else begin
                if (read_fire) begin
                    read_seq <= read_seq + 8'd1;
                end
                if (read_fire && (read_seq == issue_last)) begin
                    replay_mode <= 1'b0;
                end
                if (read_fire) begin
                    read_valid <= 1'b1;
                end else if (read_taken) begin
                    read_valid <= 1'b0;
                end
            end

            if (start) begin
                armed <= 1'b1;
            end else if (progress) begin
                armed <= 1'b0;
            end

            timer_cleared <= start || progress || !waiting_ack;
            // A cleared timer reads 0, which is below every limit, so the
            // compare can take the count register as it is.
            if (link_up) begin
                timer_count <= timer + 16'd1;
                timer_count_due <= !timer_cleared && (timer_count >= timeout_due_at);
            end else begin
                timer_count <= timer;
                timer_count_due <= timer_due;
            end
        end
    end

    // The event pulses only feed the counters, so they take a second
    // register on the way, which lets the first sit beside the compares.
    reg         nak_accepted_early;
    reg         nak_ignored_early;
    reg         timeout_event_early;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            nak_accepted_early <= 1'b0;
            nak_ignored_early <= 1'b0;
            timeout_event_early <= 1'b0;
            nak_accepted <= 1'b0;
            nak_ignored <= 1'b0;
            replay_timeout_event <= 1'b0;
        end else begin
            nak_accepted_early <= nak_start && !link_restart;
            nak_ignored_early <= nak_repeat && !link_restart;
            timeout_event_early <= timeout_start && !nak_start && !link_restart;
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
