// Link layer of one x16 inter-socket coherent link
module isl_link #(
    parameter LANES       = 16,
    parameter SCAN_CHAINS = 96
) (
    // PHY receive
    input  wire [LANES-1:0]       rx_clk,
    input  wire [LANES-1:0]       rx_rst_n,
    input  wire [LANES-1:0]       rx_valid,
    input  wire [32*LANES-1:0]    rx_data,

    // PHY transmit
    input  wire                   tx_clk,
    input  wire                   tx_rst_n,
    output wire [32*LANES-1:0]    tx_data,
    output wire [LANES-1:0]       tx_active,

    // fabric to link
    input  wire [2:0]             fab_tx_valid,
    output wire [2:0]             fab_tx_ready,
    input  wire [383:0]           fab_tx_data,
    output wire [2:0]             fab_tx_credit_req,
    output wire [2:0]             fab_tx_credit_prb,
    output wire [2:0]             fab_tx_credit_rsp,
    output wire [2:0]             fab_tx_credit_dat,

    // link to fabric
    output wire [2:0]             fab_rx_valid,
    input  wire [2:0]             fab_rx_ready,
    output wire [383:0]           fab_rx_data,
    input  wire [1:0]             fab_rx_credit_req,
    input  wire [1:0]             fab_rx_credit_prb,
    input  wire [1:0]             fab_rx_credit_rsp,
    input  wire [1:0]             fab_rx_credit_dat,

    // core clock and reset
    input  wire                   core_clk,
    input  wire                   core_rst_n,

    // register port
    input  wire                   reg_clk,
    input  wire                   reg_rst_n,
    input  wire                   reg_req,
    input  wire                   reg_write,
    input  wire [15:0]            reg_addr,
    // Register fields end at bit 15, so the upper write data bits are unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]            reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                   reg_ack,
    output wire                   reg_error,
    output wire [31:0]            reg_rdata,

    // Scan chains are stitched after placement, so the ports are only
    // reserved here.
    input  wire                   scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SCAN_CHAINS-1:0] scan_out
);

    wire       core_rst_n_sync;
    wire       core_rst_n_next;
    wire [2:0] core_rst_n_ready;
    wire       reg_rst_n_sync;

    // rx_path to tx_path
    wire        rx_ack_valid;
    wire [1:0]  rx_ack_kind;
    wire [7:0]  rx_ack_seq;
    wire        rx_credit_valid;
    wire [11:0] rx_credit_return;
    wire [1:0]  local_ack_kind;
    wire [7:0]  local_ack_seq;
    wire [7:0]  rx_slots_freed;
    wire [11:0] rx_slots_filled;

    // training
    wire [LANES-1:0] lane_rx_ready;
    wire [LANES-1:0] lane_aligned;
    wire             rx_aligned;
    wire [1:0]       rx_width;
    wire             train_frame_valid;
    wire             train_frame_restart;
    wire             train_frame_aligned;
    wire             train_frame_agree;
    wire             train_frame_epoch;
    wire             train_frame_echo;
    wire [LANES-1:0] lane_enable;
    wire             rx_align_enable;
    wire             link_up;
    wire             link_restart;
    wire             tx_ready;
    wire             train_frame_sent;
    wire [1:0]       tx_width;
    wire             send_training;
    wire             train_restart;
    wire             train_aligned;
    wire             train_epoch;
    wire             train_echo;

    // registers
    wire [1:0]       control_width;
    wire             train_request;
    wire [15:0]      replay_timeout;
    wire             request_level;
    wire             request_write;
    wire [15:0]      request_address;
    wire [15:0]      request_data;
    wire             acknowledge_level;
    wire [31:0]      response_data;
    wire             response_error;

    // events
    wire             crc_error;
    wire             seq_error;
    wire             nak_entered;
    wire             protocol_error;
    wire             rx_frame_accepted;
    wire             nak_state;
    wire [LANES-1:0] eb_overflow;
    wire [LANES-1:0] eb_overflow_clear;
    wire             deskew_failed;
    wire [LANES-1:0] deskew_late;
    wire             nak_accepted;
    wire             nak_ignored;
    wire             frame_replayed;
    wire             replay_timeout_event;
    wire             tx_frame_sent;
    wire [LANES-1:0] fifo_error;
    wire [LANES-1:0] fifo_error_clear;

    assign scan_out = {SCAN_CHAINS{1'b0}};

    // resets
    // Each fab_tx_ready bit is a copy of the synchronized core reset of its
    // own, and the fabric's valid and credit registers clear on the same edge
    // from the synchronizer's second stage.
    reset_sync_copies #(
        .COPIES (3)
    ) u_core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (core_rst_n),
        .rst_n_out  (core_rst_n_sync),
        .rst_n_next (core_rst_n_next),
        .rst_n_copy (core_rst_n_ready)
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .rst_n_out (reg_rst_n_sync)
    );

    // receive
    rx_path u_rx_path (
        .core_clk            (core_clk),
        .core_rst_n_sync     (core_rst_n_sync),
        .core_rst_n_next     (core_rst_n_next),
        .scan_en             (scan_en),
        .rx_clk              (rx_clk),
        .rx_rst_n            (rx_rst_n),
        .rx_valid            (rx_valid),
        .rx_data             (rx_data),
        .fab_rx_valid        (fab_rx_valid),
        .fab_rx_ready        (fab_rx_ready),
        .fab_rx_data         (fab_rx_data),
        .fab_rx_credit_req   (fab_rx_credit_req),
        .fab_rx_credit_prb   (fab_rx_credit_prb),
        .fab_rx_credit_rsp   (fab_rx_credit_rsp),
        .fab_rx_credit_dat   (fab_rx_credit_dat),
        .rx_ack_valid        (rx_ack_valid),
        .rx_ack_kind         (rx_ack_kind),
        .rx_ack_seq          (rx_ack_seq),
        .rx_credit_valid     (rx_credit_valid),
        .rx_credit_return    (rx_credit_return),
        .local_ack_kind      (local_ack_kind),
        .local_ack_seq       (local_ack_seq),
        .rx_slots_freed      (rx_slots_freed),
        .rx_slots_filled     (rx_slots_filled),
        .lane_rx_ready       (lane_rx_ready),
        .lane_aligned        (lane_aligned),
        .rx_aligned          (rx_aligned),
        .rx_width            (rx_width),
        .train_frame_valid   (train_frame_valid),
        .train_frame_restart (train_frame_restart),
        .train_frame_aligned (train_frame_aligned),
        .train_frame_agree   (train_frame_agree),
        .train_frame_epoch   (train_frame_epoch),
        .train_frame_echo    (train_frame_echo),
        .lane_enable         (lane_enable),
        .rx_align_enable     (rx_align_enable),
        .link_up             (link_up),
        .link_restart        (link_restart),
        .crc_error           (crc_error),
        .seq_error           (seq_error),
        .nak_entered         (nak_entered),
        .protocol_error      (protocol_error),
        .rx_frame_accepted   (rx_frame_accepted),
        .nak_state           (nak_state),
        .eb_overflow         (eb_overflow),
        .eb_overflow_clear   (eb_overflow_clear),
        .deskew_failed       (deskew_failed),
        .deskew_late         (deskew_late)
    );

    // transmit
    tx_path u_tx_path (
        .core_clk             (core_clk),
        .core_rst_n_sync      (core_rst_n_sync),
        .core_rst_n_next      (core_rst_n_next),
        .ready_rst_n_port     (core_rst_n_ready),
        .scan_en              (scan_en),
        .tx_clk               (tx_clk),
        .tx_rst_n             (tx_rst_n),
        .tx_data              (tx_data),
        .tx_active            (tx_active),
        .fab_tx_valid         (fab_tx_valid),
        .fab_tx_ready         (fab_tx_ready),
        .fab_tx_data          (fab_tx_data),
        .fab_tx_credit_req    (fab_tx_credit_req),
        .fab_tx_credit_prb    (fab_tx_credit_prb),
        .fab_tx_credit_rsp    (fab_tx_credit_rsp),
        .fab_tx_credit_dat    (fab_tx_credit_dat),
        .rx_ack_valid         (rx_ack_valid),
        .rx_ack_kind          (rx_ack_kind),
        .rx_ack_seq           (rx_ack_seq),
        .rx_credit_valid      (rx_credit_valid),
        .rx_credit_return     (rx_credit_return),
        .local_ack_kind       (local_ack_kind),
        .local_ack_seq        (local_ack_seq),
        .rx_slots_freed       (rx_slots_freed),
        .rx_slots_filled      (rx_slots_filled),
        .tx_ready             (tx_ready),
        .train_frame_sent     (train_frame_sent),
        .tx_width             (tx_width),
        .send_training        (send_training),
        .train_restart        (train_restart),
        .train_aligned        (train_aligned),
        .train_epoch          (train_epoch),
        .train_echo           (train_echo),
        .link_up              (link_up),
        .link_restart         (link_restart),
        .replay_timeout       (replay_timeout),
        .nak_accepted         (nak_accepted),
        .nak_ignored          (nak_ignored),
        .frame_replayed       (frame_replayed),
        .replay_timeout_event (replay_timeout_event),
        .tx_frame_sent        (tx_frame_sent),
        .fifo_error           (fifo_error),
        .fifo_error_clear     (fifo_error_clear)
    );

    // training and width
    link_ctrl #(
        .LANES (LANES)
    ) u_link_ctrl (
        .core_clk            (core_clk),
        .core_rst_n_sync     (core_rst_n_sync),
        .lane_rx_ready       (lane_rx_ready),
        .rx_aligned          (rx_aligned),
        .rx_width            (rx_width),
        .train_frame_valid   (train_frame_valid),
        .train_frame_restart (train_frame_restart),
        .train_frame_aligned (train_frame_aligned),
        .train_frame_agree   (train_frame_agree),
        .train_frame_epoch   (train_frame_epoch),
        .train_frame_echo    (train_frame_echo),
        .rx_ack_valid        (rx_ack_valid),
        .rx_credit_valid     (rx_credit_valid),
        .lane_enable         (lane_enable),
        .rx_align_enable     (rx_align_enable),
        .tx_ready            (tx_ready),
        .train_frame_sent    (train_frame_sent),
        .tx_width            (tx_width),
        .send_training       (send_training),
        .train_restart       (train_restart),
        .train_aligned       (train_aligned),
        .train_epoch         (train_epoch),
        .train_echo          (train_echo),
        .link_up             (link_up),
        .link_restart        (link_restart),
        .control_width       (control_width),
        .train_request       (train_request)
    );

    // register port
    reg_port u_reg_port (
        .reg_clk           (reg_clk),
        .reg_rst_n_sync    (reg_rst_n_sync),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata[15:0]),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .core_rst_n_sync   (core_rst_n_sync),
        .request_level     (request_level),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .acknowledge_level (acknowledge_level),
        .response_data     (response_data),
        .response_error    (response_error)
    );

    csr #(
        .LANES (LANES)
    ) u_csr (
        .core_clk             (core_clk),
        .core_rst_n_sync      (core_rst_n_sync),
        .request_level        (request_level),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .acknowledge_level    (acknowledge_level),
        .response_data        (response_data),
        .response_error       (response_error),
        .control_width        (control_width),
        .train_request        (train_request),
        .tx_width             (tx_width),
        .rx_width             (rx_width),
        .link_up              (link_up),
        .training             (send_training),
        .restart_pending      (train_restart),
        .lane_aligned         (lane_aligned),
        .lane_rx_ready        (lane_rx_ready),
        .replay_timeout       (replay_timeout),
        .crc_error            (crc_error),
        .seq_error            (seq_error),
        .nak_entered          (nak_entered),
        .nak_accepted         (nak_accepted),
        .nak_ignored          (nak_ignored),
        .frame_replayed       (frame_replayed),
        .replay_timeout_event (replay_timeout_event),
        .protocol_error       (protocol_error),
        .tx_frame_sent        (tx_frame_sent),
        .rx_frame_accepted    (rx_frame_accepted),
        .nak_state            (nak_state),
        .eb_overflow          (eb_overflow),
        .eb_overflow_clear    (eb_overflow_clear),
        .fifo_error           (fifo_error),
        .fifo_error_clear     (fifo_error_clear),
        .deskew_failed        (deskew_failed),
        .deskew_late          (deskew_late)
    );

endmodule
