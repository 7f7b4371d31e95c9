// Transmit path: fabric slots to the PHY lanes
//
// Slots from the fabric wait in four class queues. tx_pack grants up to four
// of them a cycle against the far end's credits, tx_crc builds the frame and
// its CRC and keeps a copy in the replay buffer, and the frame select sends
// new, replayed, idle or training frames through the stripe stage into the
// sixteen lane FIFOs, which tx_clk reads. The tx_clk side has its own reset,
// and each side of the lane FIFOs is held in reset while the other one is.
module tx_path (
    input  wire          core_clk,
    input  wire          core_rst_n_sync,
    input  wire          core_rst_n_next,
    input  wire [2:0]    ready_rst_n_port,
    input  wire          scan_en,

    // PHY
    input  wire          tx_clk,
    input  wire          tx_rst_n,
    output wire [511:0]  tx_data,
    output wire [15:0]   tx_active,

    // fabric
    input  wire [2:0]    fab_tx_valid,
    output wire [2:0]    fab_tx_ready,
    input  wire [383:0]  fab_tx_data,
    output wire [2:0]    fab_tx_credit_req,
    output wire [2:0]    fab_tx_credit_prb,
    output wire [2:0]    fab_tx_credit_rsp,
    output wire [2:0]    fab_tx_credit_dat,

    // receive path
    input  wire          rx_ack_valid,
    input  wire [1:0]    rx_ack_kind,
    input  wire [7:0]    rx_ack_seq,
    input  wire          rx_credit_valid,
    input  wire [11:0]   rx_credit_return,
    input  wire [1:0]    local_ack_kind,
    input  wire [7:0]    local_ack_seq,
    input  wire [7:0]    rx_slots_freed,
    input  wire [11:0]   rx_slots_filled,

    // link control
    output wire          tx_ready,
    output wire          train_frame_sent,
    input  wire [1:0]    tx_width,
    input  wire          send_training,
    input  wire          train_restart,
    input  wire          train_aligned,
    input  wire          train_epoch,
    input  wire          train_echo,
    input  wire          link_up,
    input  wire          link_restart,

    // registers
    input  wire [15:0]   replay_timeout,
    output wire          nak_accepted,
    output wire          nak_ignored,
    output wire          frame_replayed,
    output wire          replay_timeout_event,
    output wire          tx_frame_sent,
    output reg  [15:0]   fifo_error,
    input  wire [15:0]   fifo_error_clear
);

    // ----------------------------------------------------------------
    // Unit resets, one register stage from the synchronized reset each, so
    // that the core reset tree does not reach every flop of these units.
    // The fabric port registers clear from the synchronizer's own stages.

    reg           ingress_rst_n;
    reg  [3:0]    queue_rst_n;
    reg           pack_rst_n;
    reg           error_rst_n;

    always @(posedge core_clk) begin
        ingress_rst_n <= core_rst_n_sync;
        queue_rst_n <= {4{core_rst_n_sync}};
        pack_rst_n <= core_rst_n_sync;
        error_rst_n <= core_rst_n_sync;
    end

    // ----------------------------------------------------------------
    // fabric to queues

    wire [15:0]   queue_write;
    wire [15:0]   queue_next;
    wire [1791:0] queue_data;
    wire [7:0]    arrival_count;

    tx_ingress u_tx_ingress (
        .clk           (core_clk),
        .rst_n         (ingress_rst_n),
        .port_rst_n    (ready_rst_n_port),
        .fab_tx_valid  (fab_tx_valid),
        .fab_tx_data   (fab_tx_data),
        .fab_tx_ready  (fab_tx_ready),
        .queue_write   (queue_write),
        .queue_next    (queue_next),
        .queue_data    (queue_data),
        .arrival_count (arrival_count)
    );

    wire [3:0]    window_advance;
    wire [3:0]    next_entry_ready;
    wire [895:0]  window_request;
    wire [895:0]  window_probe;
    wire [895:0]  window_response;
    wire [895:0]  window_data;
    wire [11:0]   slots_freed;
    wire [3:0]    class_sending;
    wire [11:0]   fabric_credit;

    // Slots that left all four queues over the last cycles, for the credit
    // pacing. A grant takes at most one frame of four slots.
    localparam PACING_CYCLES = 6;

    reg  [2:0]    sent_history [0:PACING_CYCLES-1];
    reg  [4:0]    sent_recent;
    wire [2:0]    sent_now = slots_freed[2:0] + slots_freed[5:3] + slots_freed[8:6] + slots_freed[11:9];
    integer       age;

    always @(posedge core_clk) begin
        if (!pack_rst_n) begin
            for (age = 0; age < PACING_CYCLES; age = age + 1) begin
                sent_history[age] <= 3'd0;
            end
            sent_recent <= 5'd0;
        end else begin
            sent_history[0] <= sent_now;
            for (age = 1; age < PACING_CYCLES; age = age + 1) begin
                sent_history[age] <= sent_history[age-1];
            end
            sent_recent <= sent_recent + {2'd0, sent_now} - {2'd0, sent_history[PACING_CYCLES-1]};
        end
    end

    tx_queue u_tx_queue_request (
        .clk              (core_clk),
        .rst_n            (queue_rst_n[0]),
        .port_rst_n_next  (core_rst_n_next),
        .scan_en          (scan_en),
        .in_write         (queue_write[3:0]),
        .in_next          (queue_next[3:0]),
        .in_data          (queue_data[447:0]),
        .window_advance   (window_advance[0]),
        .next_entry_ready (next_entry_ready[0]),
        .window           (window_request),
        .slots_freed      (slots_freed[2:0]),
        .sent_recent      (sent_recent),
        .link_width       (tx_width),
        .class_sending    (class_sending[0]),
        .fabric_credit    (fabric_credit[2:0])
    );

    tx_queue u_tx_queue_probe (
        .clk              (core_clk),
        .rst_n            (queue_rst_n[1]),
        .port_rst_n_next  (core_rst_n_next),
        .scan_en          (scan_en),
        .in_write         (queue_write[7:4]),
        .in_next          (queue_next[7:4]),
        .in_data          (queue_data[895:448]),
        .window_advance   (window_advance[1]),
        .next_entry_ready (next_entry_ready[1]),
        .window           (window_probe),
        .slots_freed      (slots_freed[5:3]),
        .sent_recent      (sent_recent),
        .link_width       (tx_width),
        .class_sending    (class_sending[1]),
        .fabric_credit    (fabric_credit[5:3])
    );

    tx_queue u_tx_queue_response (
        .clk              (core_clk),
        .rst_n            (queue_rst_n[2]),
        .port_rst_n_next  (core_rst_n_next),
        .scan_en          (scan_en),
        .in_write         (queue_write[11:8]),
        .in_next          (queue_next[11:8]),
        .in_data          (queue_data[1343:896]),
        .window_advance   (window_advance[2]),
        .next_entry_ready (next_entry_ready[2]),
        .window           (window_response),
        .slots_freed      (slots_freed[8:6]),
        .sent_recent      (sent_recent),
        .link_width       (tx_width),
        .class_sending    (class_sending[2]),
        .fabric_credit    (fabric_credit[8:6])
    );

    // With its floor share, data often fills past its registers while the
    // other classes send. Once an entry waits in its SRAMs, its ceiling is
    // the usual one but at most 24, so that the fabric writes less than the
    // link takes and the reads, which the keep register lets follow each
    // other, bring the queue back into its registers.
    tx_queue #(
        .PACING_SHARE_FLOOR (10),
        .PACING_SRAM_SHARE  (11),
        .PACING_DEEP        (24),
        .READ_KEEP          (1)
    ) u_tx_queue_data (
        .clk              (core_clk),
        .rst_n            (queue_rst_n[3]),
        .port_rst_n_next  (core_rst_n_next),
        .scan_en          (scan_en),
        .in_write         (queue_write[15:12]),
        .in_next          (queue_next[15:12]),
        .in_data          (queue_data[1791:1344]),
        .window_advance   (window_advance[3]),
        .next_entry_ready (next_entry_ready[3]),
        .window           (window_data),
        .slots_freed      (slots_freed[11:9]),
        .sent_recent      (sent_recent),
        .link_width       (tx_width),
        .class_sending    (class_sending[3]),
        .fabric_credit    (fabric_credit[11:9])
    );

    // ----------------------------------------------------------------
    // resets across the lane FIFOs

    wire          tx_reset_n;
    wire          core_alive_tx;
    wire          tx_side_rst_n = tx_reset_n && core_alive_tx;
    reg           tx_alive;
    wire          tx_alive_core;
    wire          fifo_rst_n = core_rst_n_sync && tx_alive_core;
    reg           reading;
    reg           lanes_ready;

    reset_sync u_tx_reset_sync (
        .clk       (tx_clk),
        .rst_n_in  (tx_rst_n),
        .rst_n_out (tx_reset_n)
    );

    sync_2ff u_core_alive_sync (
        .clk   (tx_clk),
        .rst_n (tx_reset_n),
        .d     (core_rst_n_sync),
        .q     (core_alive_tx)
    );

    // The lane FIFO read side clears one tx_clk cycle after tx_alive falls,
    // so the core side is always in reset before it sees the pointers jump.
    always @(posedge tx_clk) begin
        tx_alive <= tx_side_rst_n;
    end

    sync_2ff u_tx_alive_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n_sync),
        .d     (tx_alive),
        .q     (tx_alive_core)
    );

    always @(posedge core_clk) begin
        lanes_ready <= fifo_rst_n;
    end

    // The error synchronizers take their reset a cycle late from a copy of
    // their own, which keeps them off the FIFO reset net across the lane band.
    // The tx side clears its errors before the core sees it in reset.
    reg           error_sync_rst_n;

    always @(posedge core_clk) begin
        error_sync_rst_n <= fifo_rst_n;
    end

    sync_2ff u_tx_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n_sync),
        .d     (reading),
        .q     (tx_ready)
    );

    // ----------------------------------------------------------------
    // grant, frame build, replay

    wire          pipeline_advance;
    wire          frames_ahead;
    wire          credits_waiting;
    wire [7:0]    oldest_seq;
    wire          replay_mode;
    wire          replay_restart;

    wire          grant_valid;
    wire [7:0]    grant_seq;
    wire [111:0]  grant_select_low;
    wire [111:0]  grant_select_high;

    tx_pack u_tx_pack (
        .clk              (core_clk),
        .rst_n            (pack_rst_n),
        .link_up          (link_up),
        .send_training    (send_training),
        .link_restart     (link_restart),
        .replay_freeze    (replay_mode),
        .pipeline_advance (pipeline_advance),
        .frames_ahead     (frames_ahead),
        .credits_waiting  (credits_waiting),
        .oldest_seq       (oldest_seq),
        .rx_credit_valid  (rx_credit_valid),
        .rx_credit_return (rx_credit_return),
        .arrival_count    (arrival_count),
        .next_entry_ready (next_entry_ready),
        .window_advance   (window_advance),
        .grant_valid      (grant_valid),
        .grant_seq        (grant_seq),
        .grant_select_low  (grant_select_low),
        .grant_select_high (grant_select_high),
        .slots_freed      (slots_freed),
        .class_sending    (class_sending)
    );

    assign fab_tx_credit_req = fabric_credit[2:0];
    assign fab_tx_credit_prb = fabric_credit[5:3];
    assign fab_tx_credit_rsp = fabric_credit[8:6];
    assign fab_tx_credit_dat = fabric_credit[11:9];

    wire          write_request;
    wire [7:0]    write_seq;
    wire [511:0]  write_frame;
    wire          write_now;
    wire          issue_new;
    wire          read_valid;
    wire [511:0]  read_frame;
    wire          read_taken;

    wire          frame_valid;
    wire [511:0]  frame;
    wire [1:0]    frame_kind;
    wire [1:0]    frame_width;
    wire [1:0]    frame_column;
    wire          frame_restart;
    wire          frame_aligned;
    wire          frame_epoch;
    wire          frame_echo;
    wire [3:0]    frame_count;
    wire [31:0]   idle_header;
    wire [31:0]   idle_crc;
    wire          column_taken;
    wire          accept_sure;

    tx_crc u_tx_crc (
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .scan_en          (scan_en),
        .link_restart     (link_restart),
        .send_training    (send_training),
        .tx_width         (tx_width),
        .train_restart    (train_restart),
        .train_aligned    (train_aligned),
        .train_epoch      (train_epoch),
        .train_echo       (train_echo),
        .grant_valid      (grant_valid),
        .grant_seq        (grant_seq),
        .grant_select_low  (grant_select_low),
        .grant_select_high (grant_select_high),
        .pipeline_advance (pipeline_advance),
        .frames_ahead     (frames_ahead),
        .window_request   (window_request),
        .window_probe     (window_probe),
        .window_response  (window_response),
        .window_data      (window_data),
        .rx_slots_freed   (rx_slots_freed),
        .rx_slots_filled  (rx_slots_filled),
        .credits_waiting  (credits_waiting),
        .local_ack_kind   (local_ack_kind),
        .local_ack_seq    (local_ack_seq),
        .write_request    (write_request),
        .write_seq        (write_seq),
        .write_frame      (write_frame),
        .write_now        (write_now),
        .issue_new        (issue_new),
        .read_valid       (read_valid),
        .read_frame       (read_frame),
        .read_taken       (read_taken),
        .replay_mode      (replay_mode),
        .replay_restart   (replay_restart),
        .lanes_ready      (lanes_ready),
        .frame_valid      (frame_valid),
        .frame            (frame),
        .frame_kind       (frame_kind),
        .frame_width      (frame_width),
        .frame_column     (frame_column),
        .frame_restart    (frame_restart),
        .frame_aligned    (frame_aligned),
        .frame_epoch      (frame_epoch),
        .frame_echo       (frame_echo),
        .frame_count      (frame_count),
        .idle_header      (idle_header),
        .idle_crc         (idle_crc),
        .column_taken     (column_taken),
        .accept_sure      (accept_sure)
    );

    replay u_replay (
        .clk                  (core_clk),
        .rst_n                (core_rst_n_sync),
        .link_up              (link_up),
        .link_restart         (link_restart),
        .replay_timeout       (replay_timeout),
        .rx_ack_valid         (rx_ack_valid),
        .rx_ack_kind          (rx_ack_kind),
        .rx_ack_seq           (rx_ack_seq),
        .write_request        (write_request),
        .write_seq            (write_seq),
        .write_frame          (write_frame),
        .write_now            (write_now),
        .issue_new            (issue_new),
        .read_valid           (read_valid),
        .read_frame           (read_frame),
        .read_taken           (read_taken),
        .replay_mode          (replay_mode),
        .replay_restart       (replay_restart),
        .oldest_seq           (oldest_seq),
        .nak_accepted         (nak_accepted),
        .nak_ignored          (nak_ignored),
        .replay_timeout_event (replay_timeout_event)
    );

    // ----------------------------------------------------------------
    // stripe

    wire [15:0]   space_one;
    wire [15:0]   space_two;
    wire [15:0]   space_three;
    wire [15:0]   space_four;

    // The read pointers of all lanes move on one strobe from one reset, so
    // the stripe stage takes its space from lane 8 alone, beside the tx_clk
    // entry. Each lane still checks its own synchronized pointer for errors.
    localparam SPACE_LANE = 8;
    wire          fifo_write;
    wire [511:0]  fifo_data;
    wire [15:0]   fifo_lane_active;

    tx_stripe u_tx_stripe (
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .scan_en          (scan_en),
        .link_restart     (link_restart),
        .replay_restart   (replay_restart),
        .frame_valid      (frame_valid),
        .frame            (frame),
        .frame_kind       (frame_kind),
        .frame_width      (frame_width),
        .frame_column     (frame_column),
        .frame_restart    (frame_restart),
        .frame_aligned    (frame_aligned),
        .frame_epoch      (frame_epoch),
        .frame_echo       (frame_echo),
        .frame_count      (frame_count),
        .idle_header      (idle_header),
        .idle_crc         (idle_crc),
        .column_taken     (column_taken),
        .accept_sure      (accept_sure),
        .fifo_rst_n       (fifo_rst_n),
        .lanes_ready      (lanes_ready),
        .space_one        (space_one[SPACE_LANE]),
        .space_two        (space_two[SPACE_LANE]),
        .space_three      (space_three[SPACE_LANE]),
        .space_four       (space_four[SPACE_LANE]),
        .fifo_write       (fifo_write),
        .fifo_data        (fifo_data),
        .fifo_lane_active (fifo_lane_active),
        .tx_frame_sent    (tx_frame_sent),
        .frame_replayed   (frame_replayed),
        .train_frame_sent (train_frame_sent)
    );

    // ----------------------------------------------------------------
    // lane FIFOs

    wire [63:0]   tx_used;
    wire [15:0]   core_error;
    reg  [15:0]   tx_error;
    wire [15:0]   tx_error_core;

    // one read strobe for every lane, once lane 0 holds two words
    always @(posedge tx_clk) begin
        if (!tx_alive) begin
            reading <= 1'b0;
        end else if ((tx_used[3:0] >= 4'd2) && (tx_used[3:0] <= 4'd4)) begin
            reading <= 1'b1;
        end
    end

    // Up to three writes can still be on their way through a write pointer
    // synchronizer, so only a larger distance is an error on this side.
    integer error_lane;

    always @(posedge tx_clk) begin
        for (error_lane = 0; error_lane < 16; error_lane = error_lane + 1) begin
            if (!tx_alive) begin
                tx_error[error_lane] <= 1'b0;
            end else begin
                tx_error[error_lane] <= reading && (tx_used[4*error_lane +: 4] >= 4'd5) && (tx_used[4*error_lane +: 4] <= 4'd12);
            end
        end
    end

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin : lane
            tx_lane_fifo u_tx_lane_fifo (
                .core_clk      (core_clk),
                .core_rst_n    (fifo_rst_n),
                .scan_en       (scan_en),
                .write         (fifo_write),
                .write_active  (fifo_lane_active[lane_index]),
                .write_data    (fifo_data[32*lane_index +: 32]),
                .space_one     (space_one[lane_index]),
                .space_two     (space_two[lane_index]),
                .space_three   (space_three[lane_index]),
                .space_four    (space_four[lane_index]),
                .core_error    (core_error[lane_index]),
                .tx_clk        (tx_clk),
                .tx_rst_n      (tx_alive),
                .tx_side_rst_n (tx_side_rst_n),
                .reading       (reading),
                .tx_used       (tx_used[4*lane_index +: 4]),
                .tx_data       (tx_data[32*lane_index +: 32]),
                .tx_active     (tx_active[lane_index])
            );

            sync_2ff u_error_sync (
                .clk   (core_clk),
                .rst_n (error_sync_rst_n),
                .d     (tx_error[lane_index]),
                .q     (tx_error_core[lane_index])
            );
        end
    endgenerate

    // sticky FIFO errors; a new error wins over a clear in the same cycle
    always @(posedge core_clk) begin
        if (!error_rst_n) begin
            fifo_error <= 16'd0;
        end else begin
            fifo_error <= (fifo_error & ~fifo_error_clear) | core_error | tx_error_core;
        end
    end

endmodule
