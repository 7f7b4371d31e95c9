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

    reg  [7:0]  issue_seq;
    reg  [7:0]  read_seq;
    reg         armed;
    reg  [15:0] timer;

    // acknowledgement window: ack_seq = oldest - 1 repeats the last one,
    // ack_seq below the issue pointer acknowledges more
    reg  [7:0]  outstanding;
    wire        ack_fields = rx_ack_valid && ((rx_ack_kind == KIND_ACK) || (rx_ack_kind == KIND_NAK));
    wire [7:0]  ack_distance = rx_ack_seq - oldest_seq;
    wire        progress = ack_fields && (ack_distance < outstanding);
    wire        ack_in_window = progress || (ack_fields && (ack_distance == 8'hFF));
    wire [7:0]  after_ack = rx_ack_seq + 8'd1;
    wire [7:0]  oldest_next = progress ? after_ack : oldest_seq;

    // frames issued and not acknowledged after this cycle, from candidates
    // formed beside the window test
    wire [7:0]  left_after_ack = issue_seq - after_ack;
    wire [7:0]  left_after_ack_new = issue_seq - rx_ack_seq;
    reg  [7:0]  outstanding_next;

    always @(*) begin
        if (progress) begin
            outstanding_next = issue_new ? left_after_ack_new : left_after_ack;
        end else begin
            outstanding_next = outstanding + {7'd0, issue_new};
        end
    end

    wire        nak = ack_in_window && (rx_ack_kind == KIND_NAK);
    wire        nak_start = nak && (progress || !armed);
    wire        nak_repeat = nak && !progress && armed;

    // timeout, compared one cycle ahead
    reg  [15:0] timeout_limit;
    reg         timer_due;
    wire        waiting_ack = (outstanding != 8'd0);
    wire        timeout_start = waiting_ack && timer_due && !progress;

    always @(posedge clk) begin
        timeout_limit <= (replay_timeout < 16'd64) ? 16'd64 : replay_timeout;
    end

    wire        start = !link_restart && (nak_start || timeout_start);

    // replay_mode is up exactly while frames are left to read
    wire        read_fire = replay_mode && (!read_valid || read_taken);
    wire [7:0]  issue_next = issue_seq + {7'd0, issue_new};

    assign write_now = write_request && !read_fire;

    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            oldest_seq <= 8'd0;
            issue_seq <= 8'd0;
            outstanding <= 8'd0;
            read_seq <= 8'd0;
            replay_mode <= 1'b0;
            replay_restart <= 1'b0;
            read_valid <= 1'b0;
            armed <= 1'b0;
            timer <= 16'd0;
            timer_due <= 1'b0;
        end else begin
            oldest_seq <= oldest_next;
            issue_seq <= issue_next;
            outstanding <= outstanding_next;
            replay_restart <= 1'b0;

            // A replay of nothing still marks the replay point as done.
            if (start) begin
                read_seq <= oldest_next;
                replay_mode <= issue_new || (oldest_next != issue_seq);
                replay_restart <= issue_new || (oldest_next != issue_seq);
                read_valid <= 1'b0;
            end else begin
                if (read_fire) begin
                    read_seq <= read_seq + 8'd1;
                end
                if (read_fire && (read_seq + 8'd1 == issue_seq)) begin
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

            if (start || progress || !waiting_ack) begin
                timer <= 16'd0;
                timer_due <= 1'b0;
            end else if (link_up) begin
                timer <= timer + 16'd1;
                timer_due <= (timer + 16'd2 >= timeout_limit);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            nak_accepted <= 1'b0;
            nak_ignored <= 1'b0;
            replay_timeout_event <= 1'b0;
        end else begin
            nak_accepted <= nak_start && !link_restart;
            nak_ignored <= nak_repeat && !link_restart;
            replay_timeout_event <= timeout_start && !nak_start && !link_restart;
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
