// Receive path: lanes, deskew, frame check, unpack, class queues and drain
module rx_path (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         core_rst_n_next,
    input  wire         scan_en,

    // PHY lanes
    input  wire [15:0]  rx_clk,
    input  wire [15:0]  rx_rst_n,
    input  wire [15:0]  rx_valid,
    input  wire [511:0] rx_data,

    // Fabric
    output wire [2:0]   fab_rx_valid,
    input  wire [2:0]   fab_rx_ready,
    output wire [383:0] fab_rx_data,
    input  wire [1:0]   fab_rx_credit_req,
    input  wire [1:0]   fab_rx_credit_prb,
    input  wire [1:0]   fab_rx_credit_rsp,
    input  wire [1:0]   fab_rx_credit_dat,

    // To the transmit path
    output wire         rx_ack_valid,
    output wire [1:0]   rx_ack_kind,
    output wire [7:0]   rx_ack_seq,
    output wire         rx_credit_valid,
    output wire [11:0]  rx_credit_return,
    output wire [1:0]   local_ack_kind,
    output wire [7:0]   local_ack_seq,
    output wire [7:0]   rx_slots_freed,
    output wire [11:0]  rx_slots_filled,

    // Link control
    output wire [15:0]  lane_rx_ready,
    output wire [15:0]  lane_aligned,
    output wire         rx_aligned,
    output wire [1:0]   rx_width,
    output wire         train_frame_valid,
    output wire         train_frame_restart,
    output wire         train_frame_aligned,
    output wire         train_frame_agree,
    output wire         train_frame_epoch,
    output wire         train_frame_echo,
    input  wire [15:0]  lane_enable,
    input  wire         rx_align_enable,
    input  wire         link_up,
    input  wire         link_restart,

    // Events and status
    output wire         crc_error,
    output wire         seq_error,
    output wire         nak_entered,
    output wire         protocol_error,
    output wire         rx_frame_accepted,
    output wire         nak_state,
    output wire [15:0]  eb_overflow,
    input  wire [15:0]  eb_overflow_clear,
    output wire         deskew_failed,
    output wire [15:0]  deskew_late
);

    // Lanes
    wire [15:0]  lane_eb_valid;
    wire [15:0]  lane_eb_coming;
    wire [15:0]  lane_eb_coming_target;
    wire [511:0] lane_eb_word;
    wire [15:0]  lane_eb_marker;
    wire [15:0]  lane_eb_target;
    wire [15:0]  eb_overflow_event;
    wire [15:0]  ready_one;
    wire [15:0]  ready_two;
    wire [15:0]  ready_target;
    wire [15:0]  deskew_overflow;
    wire [15:0]  marker_dropped;
    wire [15:0]  few_held;
    wire [15:0]  lane_active;
    wire [511:0] column_words;
    wire [15:0]  column_markers;
    wire [95:0]  column_tags;
    wire [15:0]  column_release;
    wire [15:0]  searching;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin : lane
            wire         lane_rst_n;
            wire         rx_release;
            wire [3:0]   write_pointer_gray;
            wire [3:0]   read_pointer_gray;
            wire [271:0] storage_flat;
            wire         overflow_request;
            wire         overflow_ack;

            rx_lane u_rx_lane (
                .rx_clk             (rx_clk[lane_index]),
                .rx_rst_n           (rx_rst_n[lane_index]),
                .rx_release         (rx_release),
                .scan_en            (scan_en),
                .rx_valid           (rx_valid[lane_index]),
                .rx_data            (rx_data[32 * lane_index +: 32]),
                .read_pointer_gray  (read_pointer_gray),
                .overflow_ack       (overflow_ack),
                .lane_rst_n         (lane_rst_n),
                .write_pointer_gray (write_pointer_gray),
                .storage_flat       (storage_flat),
                .overflow_request   (overflow_request)
            );

            rx_elastic_buffer u_rx_eb (
                .core_clk           (core_clk),
                .core_rst_n_sync    (core_rst_n_sync),
                .scan_en            (scan_en),
                .lane_enable        (lane_enable[lane_index]),
                .lane_rst_n         (lane_rst_n),
                .write_pointer_gray (write_pointer_gray),
                .storage_flat       (storage_flat),
                .overflow_request   (overflow_request),
                .overflow_clear     (eb_overflow_clear[lane_index]),
                .rx_release         (rx_release),
                .read_pointer_gray  (read_pointer_gray),
                .overflow_ack       (overflow_ack),
                .lane_ready         (lane_rx_ready[lane_index]),
                .word_valid         (lane_eb_valid[lane_index]),
                .word_coming        (lane_eb_coming[lane_index]),
                .word_coming_target (lane_eb_coming_target[lane_index]),
                .word               (lane_eb_word[32 * lane_index +: 32]),
                .word_marker        (lane_eb_marker[lane_index]),
                .word_target        (lane_eb_target[lane_index]),
                .overflow_event     (eb_overflow_event[lane_index]),
                .overflow_sticky    (eb_overflow[lane_index])
            );

            rx_deskew u_rx_deskew (
                .core_clk       (core_clk),
                .lane_ready     (lane_rx_ready[lane_index]),
                .scan_en        (scan_en),
                .in_valid       (lane_eb_valid[lane_index]),
                .in_coming      (lane_eb_coming[lane_index]),
                .in_coming_target (lane_eb_coming_target[lane_index]),
                .in_word        (lane_eb_word[32 * lane_index +: 32]),
                .in_marker      (lane_eb_marker[lane_index]),
                .in_target      (lane_eb_target[lane_index]),
                .column_release (column_release[lane_index]),
                .searching      (searching[lane_index]),
                .lane_active    (lane_active[lane_index]),
                .ready_one      (ready_one[lane_index]),
                .ready_two      (ready_two[lane_index]),
                .ready_target   (ready_target[lane_index]),
                .out_word       (column_words[32 * lane_index +: 32]),
                .out_marker     (column_markers[lane_index]),
                .overflow       (deskew_overflow[lane_index]),
                .marker_dropped (marker_dropped[lane_index]),
                .few_held       (few_held[lane_index])
            );

            // Frame count and word position of the column word
            assign column_tags[6 * lane_index +: 6] = column_words[32 * lane_index + 6 +: 6];
        end
    endgenerate

    // Alignment
    wire       column_valid;
    wire [1:0] column_position;

    rx_align u_rx_align (
        .core_clk          (core_clk),
        .core_rst_n_sync   (core_rst_n_sync),
        .lane_ready        (lane_rx_ready),
        .ready_one         (ready_one),
        .ready_two         (ready_two),
        .ready_target      (ready_target),
        .deskew_overflow   (deskew_overflow),
        .marker_dropped    (marker_dropped),
        .few_held          (few_held),
        .eb_overflow_event (eb_overflow_event),
        .lane0_valid       (lane_eb_valid[0]),
        .lane0_marker      (lane_eb_marker[0]),
        .lane0_width       (lane_eb_word[13:12]),
        .column_marker     (column_markers),
        .column_tag        (column_tags),
        .column_release    (column_release),
        .searching         (searching),
        .lane_active       (lane_active),
        .column_valid      (column_valid),
        .column_position   (column_position),
        .lane_aligned      (lane_aligned),
        .rx_aligned        (rx_aligned),
        .rx_width          (rx_width),
        .deskew_failed     (deskew_failed),
        .deskew_late       (deskew_late)
    );

    // Frame check
    wire [447:0] frame_slots;
    wire         frame_sequenced;
    wire         frame_accept;

    rx_frame u_rx_frame (
        .core_clk            (core_clk),
        .core_rst_n_sync     (core_rst_n_sync),
        .scan_en             (scan_en),
        .link_up             (link_up),
        .link_restart        (link_restart),
        .rx_width            (rx_width),
        .column_valid        (column_valid),
        .column_position     (column_position),
        .column_words        (column_words),
        .column_markers      (column_markers),
        .frame_slots         (frame_slots),
        .frame_sequenced     (frame_sequenced),
        .frame_accept        (frame_accept),
        .rx_ack_valid        (rx_ack_valid),
        .rx_ack_kind         (rx_ack_kind),
        .rx_ack_seq          (rx_ack_seq),
        .rx_credit_valid     (rx_credit_valid),
        .rx_credit_return    (rx_credit_return),
        .local_ack_kind      (local_ack_kind),
        .local_ack_seq       (local_ack_seq),
        .train_frame_valid   (train_frame_valid),
        .train_frame_restart (train_frame_restart),
        .train_frame_aligned (train_frame_aligned),
        .train_frame_agree   (train_frame_agree),
        .train_frame_epoch   (train_frame_epoch),
        .train_frame_echo    (train_frame_echo),
        .crc_error           (crc_error),
        .seq_error           (seq_error),
        .nak_entered         (nak_entered),
        .rx_frame_accepted   (rx_frame_accepted),
        .nak_state           (nak_state)
    );

    // Unpack
    wire [447:0] held_slots;
    wire [2:0]   request_count;
    wire         request_drop;
    wire [7:0]   request_source;
    wire [2:0]   probe_count;
    wire         probe_drop;
    wire [7:0]   probe_source;
    wire [2:0]   response_count;
    wire         response_drop;
    wire [7:0]   response_source;
    wire [455:0] data_slots;
    wire [2:0]   data_count;

    rx_unpack u_rx_unpack (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .link_restart    (link_restart),
        .frame_slots     (frame_slots),
        .frame_sequenced (frame_sequenced),
        .frame_accept    (frame_accept),
        .slots_freed     (rx_slots_freed),
        .held_slots      (held_slots),
        .request_count   (request_count),
        .request_drop    (request_drop),
        .request_source  (request_source),
        .probe_count     (probe_count),
        .probe_drop      (probe_drop),
        .probe_source    (probe_source),
        .response_count  (response_count),
        .response_drop   (response_drop),
        .response_source (response_source),
        .data_slots      (data_slots),
        .data_count      (data_count),
        .rx_slots_filled (rx_slots_filled),
        .protocol_error  (protocol_error)
    );

    // Class queues
    // Data slots leave the unpack buffer in order, so their sources are fixed.
    wire [1:0]    request_take;
    wire [1:0]    probe_take;
    wire [1:0]    response_take;
    wire [1:0]    data_take;
    wire [2:0]    request_added;
    wire [2:0]    probe_added;
    wire [2:0]    response_added;
    wire [2:0]    data_added;
    wire [1:0]    request_start;
    wire [1:0]    probe_start;
    wire [1:0]    response_start;
    wire [1:0]    data_start;
    wire          read_enable;
    wire [335:0]  request_words;
    wire [335:0]  probe_words;
    wire [335:0]  response_words;
    wire [341:0]  data_words;
    wire [2:0]    request_valid;
    wire [2:0]    probe_valid;
    wire [2:0]    response_valid;
    wire [2:0]    data_valid;

    rx_queue #(.SLOT_BITS(112)) u_rx_queue_request (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .in_slots        (held_slots),
        .in_count        (request_count),
        .in_drop         (request_drop),
        .in_source       (request_source),
        .take            (request_take),
        .take_start      (request_start),
        .read_enable     (read_enable),
        .head_added      (request_added),
        .read_words      (request_words),
        .read_valid      (request_valid)
    );

    rx_queue #(.SLOT_BITS(112)) u_rx_queue_probe (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .in_slots        (held_slots),
        .in_count        (probe_count),
        .in_drop         (probe_drop),
        .in_source       (probe_source),
        .take            (probe_take),
        .take_start      (probe_start),
        .read_enable     (read_enable),
        .head_added      (probe_added),
        .read_words      (probe_words),
        .read_valid      (probe_valid)
    );

    rx_queue #(.SLOT_BITS(112)) u_rx_queue_response (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .in_slots        (held_slots),
        .in_count        (response_count),
        .in_drop         (response_drop),
        .in_source       (response_source),
        .take            (response_take),
        .take_start      (response_start),
        .read_enable     (read_enable),
        .head_added      (response_added),
        .read_words      (response_words),
        .read_valid      (response_valid)
    );

    rx_queue #(.SLOT_BITS(114)) u_rx_queue_data (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .in_slots        (data_slots),
        .in_count        (data_count),
        .in_drop         (1'b0),
        .in_source       (8'b11_10_01_00),
        .take            (data_take),
        .take_start      (data_start),
        .read_enable     (read_enable),
        .head_added      (data_added),
        .read_words      (data_words),
        .read_valid      (data_valid)
    );

    // Drain
    rx_drain u_rx_drain (
        .core_clk           (core_clk),
        .core_rst_n_sync    (core_rst_n_sync),
        .core_rst_n_next    (core_rst_n_next),
        .scan_en            (scan_en),
        .request_added      (request_added),
        .probe_added        (probe_added),
        .response_added     (response_added),
        .data_added         (data_added),
        .request_words      (request_words),
        .probe_words        (probe_words),
        .response_words     (response_words),
        .data_words         (data_words),
        .request_valid      (request_valid),
        .probe_valid        (probe_valid),
        .response_valid     (response_valid),
        .data_valid         (data_valid),
        .fab_rx_credit_req  (fab_rx_credit_req),
        .fab_rx_credit_prb  (fab_rx_credit_prb),
        .fab_rx_credit_rsp  (fab_rx_credit_rsp),
        .fab_rx_credit_dat  (fab_rx_credit_dat),
        .fab_rx_ready       (fab_rx_ready),
        .request_take       (request_take),
        .probe_take         (probe_take),
        .response_take      (response_take),
        .data_take          (data_take),
        .request_start      (request_start),
        .probe_start        (probe_start),
        .response_start     (response_start),
        .data_start         (data_start),
        .read_enable        (read_enable),
        .fab_rx_valid       (fab_rx_valid),
        .fab_rx_data        (fab_rx_data),
        .rx_slots_freed     (rx_slots_freed)
    );

endmodule
