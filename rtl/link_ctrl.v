// Link training control
//
// The link is either training (both paths send and look for training frames)
// or up. Training starts after the core reset with the restart flag set, and
// later on a width write or RETRAIN, a training frame received while up, a
// reset of the transmit side or an active lane, or a loss of receive
// alignment. Each entry toggles our epoch marker bit, and training ends once
// the receiver is aligned, an aligned frame echoing that epoch has arrived
// and enough aligned frames have been sent since our echo last changed. A
// received restart flag clears the link state once and is echoed until
// training ends.
module link_ctrl #(
    parameter LANES = 16
) (
    input  wire             core_clk,
    input  wire             core_rst_n_sync,

    // receive side
    input  wire [LANES-1:0] lane_rx_ready,
    input  wire             rx_aligned,
    input  wire [1:0]       rx_width,
    input  wire             train_frame_valid,
    input  wire             train_frame_restart,
    input  wire             train_frame_aligned,
    input  wire             train_frame_agree,
    input  wire             train_frame_epoch,
    input  wire             train_frame_echo,
    input  wire             rx_ack_valid,
    input  wire             rx_credit_valid,
    output reg  [LANES-1:0] lane_enable,
    output wire             rx_align_enable,

    // transmit side
    input  wire             tx_ready,
    input  wire             train_frame_sent,
    output reg  [1:0]       tx_width,
    output wire             send_training,
    output reg              train_restart,
    output reg              train_aligned,
    output reg              train_epoch,
    output reg              train_echo,

    // both sides
    output wire             link_up,
    output reg              link_restart,

    // registers
    input  wire [1:0]       control_width,
    input  wire             train_request
);

    // Four frames above the eight that the protocol asks for cover training
    // frames already in the transmit pipeline when train_aligned rose or the
    // echo changed.
    localparam [3:0] EXIT_FRAMES = 4'd12;

    // Trailing training frames of the far end arrive within a round trip and
    // eight frames of our own exit. After this many cycles up without an
    // ordinary frame from the far end, a training frame is taken as real.
    localparam SETTLE_BITS = 10;

    localparam [LANES-1:0] ALL_LANES     = {LANES{1'b1}};
    localparam [LANES-1:0] HALF_LANES    = ALL_LANES >> (LANES/2);
    localparam [LANES-1:0] QUARTER_LANES = ALL_LANES >> (3*LANES/4);

    reg                   training;
    reg                   received_aligned;
    reg  [3:0]            sent_count;
    reg                   restart_taken;
    reg                   far_end_heard;
    reg  [SETTLE_BITS-1:0] settle_count;

    reg  [LANES-1:0]      width_lanes;
    reg  [LANES-1:0]      lane_down;
    reg  [LANES/4-1:0]    group_down;
    reg                   lane_dropped;
    reg                   training_last;
    reg                   width_settled;
    wire                  settled;
    wire                  frame_request;
    wire                  enter;
    wire                  leave;
    wire                  training_next;
    wire                  restart_frame;
    wire                  take_restart;
    wire                  echo_change;
    wire                  echo_match;

    // Local copy of the core reset, so that the reset tree ends at one flop
    // for this unit
    reg local_rst_n;

    always @(posedge core_clk) begin
        local_rst_n <= core_rst_n_sync;
    end

    // The transmit width is compared with the register a cycle late, because
    // their flops sit at opposite ends of the block.
    always @(posedge core_clk) begin
        width_settled <= tx_width == control_width;
    end

    // lanes of the receive width
    always @(*) begin
        case (rx_width)
            2'd1:    width_lanes = HALF_LANES;
            2'd2:    width_lanes = QUARTER_LANES;
            default: width_lanes = ALL_LANES;
        endcase
    end

    // A lane reset is registered at its lane, again for each group of four
    // neighbouring lanes and once more for the band, so it counts three
    // cycles late. The receive width's lanes are the lanes kept enabled while
    // up.
    integer group_index;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            lane_down <= {LANES{1'b0}};
            group_down <= {(LANES/4){1'b0}};
            lane_dropped <= 1'b0;
        end else begin
            lane_down <= width_lanes & ~lane_rx_ready;
            for (group_index = 0; group_index < LANES/4; group_index = group_index + 1) begin
                group_down[group_index] <= |lane_down[4 * group_index +: 4];
            end
            lane_dropped <= |group_down;
        end
    end

    // triggers while up
    assign settled       = far_end_heard || (settle_count == {SETTLE_BITS{1'b1}});
    assign frame_request = train_frame_valid && settled;

    // A receiver that has lost alignment cannot find it again without markers.
    // This also catches a width change by the far end: our lanes above the
    // receive width are held in reset, so no complete training frame is
    // assembled, but its first column of markers fails the alignment check.
    assign enter = !training && (train_request || !tx_ready || lane_dropped || !rx_aligned || frame_request);

    // exit from training
    // A width write in the cycle that would end training holds the link in
    // training, because tx_width takes the new width on that edge and
    // width_settled sees the change only a cycle later.
    assign leave = training && rx_aligned && received_aligned && (sent_count == EXIT_FRAMES) && tx_ready && width_settled && !train_request;

    assign training_next = training ? !leave : enter;

    // restart from the far end, taken once until the far end has been heard
    assign restart_frame = train_frame_valid && train_frame_restart && (training || frame_request);
    assign take_restart  = restart_frame && !restart_taken;

    // state
    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            training      <= 1'b1;
            train_restart <= 1'b1;
            link_restart  <= 1'b1;
            restart_taken <= 1'b1;
        end else begin
            training     <= training_next;
            link_restart <= take_restart;
            if (leave) begin
                train_restart <= 1'b0;
            end
            // An end that clears for the far end's restart echoes the flag
            // until it leaves training, so that the far end sees the clear.
            if (take_restart) begin
                train_restart <= 1'b1;
            end
            if (take_restart) begin
                restart_taken <= 1'b1;
            end else if (!training && settled) begin
                restart_taken <= 1'b0;
            end
        end
    end

    // far end heard since the link came up
    always @(posedge core_clk) begin
        if (!local_rst_n || training) begin
            far_end_heard <= 1'b0;
            settle_count  <= {SETTLE_BITS{1'b0}};
        end else begin
            if (rx_ack_valid || rx_credit_valid) begin
                far_end_heard <= 1'b1;
            end
            if (!settled) begin
                settle_count <= settle_count + 1'b1;
            end
        end
    end

    // epoch of our training and echo of the far end's
    assign echo_change = train_frame_valid && train_frame_agree && (train_frame_epoch != train_echo);
    assign echo_match  = train_frame_agree && (train_frame_echo == train_epoch);

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            train_epoch <= 1'b0;
            train_echo  <= 1'b0;
        end else begin
            if (enter) begin
                train_epoch <= !train_epoch;
            end
            if (train_frame_valid && train_frame_agree) begin
                train_echo <= train_frame_epoch;
            end
        end
    end

    // The width changes only in cycles in which send_training is already up.
    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            tx_width <= 2'd0;
        end else if (training) begin
            tx_width <= control_width;
        end
    end

    // aligned frames sent at the current width
    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            train_aligned <= 1'b0;
        end else begin
            train_aligned <= rx_aligned;
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n || !training || !train_aligned || !tx_ready || !width_settled || echo_change) begin
            sent_count <= 4'd0;
        end else if (train_frame_sent && (sent_count != EXIT_FRAMES)) begin
            sent_count <= sent_count + 4'd1;
        end
    end

    // The far end's aligned flag describes its view of our transmit width, so
    // it is taken again after our width changes.
    always @(posedge core_clk) begin
        if (!local_rst_n || !training_next || (training && !width_settled)) begin
            received_aligned <= 1'b0;
        end else if (training && train_frame_valid && train_frame_aligned && echo_match && (!train_restart || train_frame_restart)) begin
            received_aligned <= 1'b1;
        end
    end

    // Every lane is enabled while training, so that lanes joining at an
    // upshift leave reset, and the receive width's lanes stay enabled while
    // up. The enables follow the training state a cycle late, because their
    // flops sit in the lane band.
    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            training_last <= 1'b1;
        end else begin
            training_last <= training;
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n || training) begin
            lane_enable <= ALL_LANES;
        end else if (training_last) begin
            lane_enable <= width_lanes;
        end
    end

    assign send_training   = training;
    assign rx_align_enable = training;
    assign link_up         = !training;

endmodule
