// New-frame stages T1 to T3 and the TX frame select T4
//
// The grant moves through three stages in lockstep: T1 selects the granted
// slots from the head windows, T2 adds the header and reduces each half slot
// to a CRC partial remainder, and T3 adds the header's share to complete the
// CRC and holds the frame until it is in the replay buffer. Frames are built and stored with zero ack fields;
// the frame select inserts the current ones into every sequenced and idle
// frame and corrects the CRC by the zero-initial CRC of those ten bits. It
// takes a training frame while training, else a replayed, a new or an idle
// frame, in that order.
module tx_crc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         link_restart,
    input  wire         send_training,
    input  wire [1:0]   tx_width,
    input  wire         train_restart,
    input  wire         train_aligned,
    input  wire         train_epoch,
    input  wire         train_echo,

    // grant from tx_pack
    input  wire         grant_valid,
    input  wire [7:0]   grant_seq,
    input  wire [111:0] grant_select_low,
    input  wire [111:0] grant_select_high,
    output wire         pipeline_advance,
    output wire         frames_ahead,

    // head windows, eight slots each
    input  wire [895:0] window_request,
    input  wire [895:0] window_probe,
    input  wire [895:0] window_response,
    input  wire [895:0] window_data,

    // credit return
    input  wire [7:0]   rx_slots_freed,
    input  wire [11:0]  rx_slots_filled,
    output wire         credits_waiting,

    // our receiver's ack state
    input  wire [1:0]   local_ack_kind,
    input  wire [7:0]   local_ack_seq,

    // replay buffer
    output wire         write_request,
    output wire [7:0]   write_seq,
    output wire [511:0] write_frame,
    input  wire         write_now,
    output wire         issue_new,
    input  wire         read_valid,
    input  wire [511:0] read_frame,
    output wire         read_taken,
    input  wire         replay_mode,
    input  wire         replay_restart,
    input  wire         lanes_ready,

    // frame to the stripe stage
    output wire         frame_valid,
    output reg  [511:0] frame,
    output reg  [1:0]   frame_kind,
    output reg  [1:0]   frame_width,
    output reg  [1:0]   frame_column,
    output reg          frame_restart,
    output reg          frame_aligned,
    output reg          frame_epoch,
    output reg          frame_echo,
    output reg  [3:0]   frame_count,
    output wire [31:0]  idle_header,
    output wire [31:0]  idle_crc,
    input  wire         column_taken,
    input  wire         accept_sure
);

    localparam [1:0] KIND_IDLE     = 2'd0;
    localparam [1:0] KIND_NEW      = 2'd1;
    localparam [1:0] KIND_REPLAY   = 2'd2;
    localparam [1:0] KIND_TRAINING = 2'd3;

    localparam [1:0] HEADER_SEQUENCED = 2'd1;

    // CRC-32: frame bit b contributes x^(b+32) mod G, so every CRC bit is a
    // fixed parity of frame bits.
    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    function [31:0] times_x;
        input [31:0] value;
        begin
            times_x = {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'd0);
        end
    endfunction

    // Frame bits first .. first+111 that feed CRC bit crc_bit
    function [111:0] crc_mask;
        input [4:0]   crc_bit;
        input integer first;
        integer step;
        reg [31:0] power;
        begin
            power = 32'd1;
            for (step = 0; step < first + 32; step = step + 1) begin
                power = times_x(power);
            end
            for (step = 0; step < 112; step = step + 1) begin
                crc_mask[step] = power[crc_bit];
                power = times_x(power);
            end
        end
    endfunction

    function [31:0] init_share;
        input integer bits;
        integer step;
        begin
            init_share = 32'hFFFFFFFF;
            for (step = 0; step < bits; step = step + 1) begin
                init_share = times_x(init_share);
            end
        end
    endfunction

    localparam [31:0] CRC_INIT = init_share(480);

    // The core reset is registered here once, so the reset tree of the
    // block ends at this flop instead of at every flop below.
    reg          unit_rst_n;

    always @(posedge clk) begin
        unit_rst_n <= rst_n;
    end

    // ----------------------------------------------------------------
    // T1: payload select

    reg          p1_valid;
    reg  [7:0]   p1_seq;
    reg  [447:0] p1_payload;

    reg  [447:0] selected;
    reg  [111:0] source;
    reg  [3:0]   hit_low;
    reg  [3:0]   hit_high;
    reg  [111:0] hit_word;
    integer      position;
    integer      index;

    always @(*) begin
        selected = 448'd0;
        for (position = 0; position < 4; position = position + 1) begin
            source = 112'd0;
            for (index = 0; index <= position + 3; index = index + 1) begin
                hit_low = grant_select_low[4*(7*position + index) +: 4];
                hit_high = grant_select_high[4*(7*position + index) +: 4];
                hit_word = {{56{hit_high[0]}}, {56{hit_low[0]}}};
                source = source | (hit_word & window_request[112*index +: 112]);
                hit_word = {{56{hit_high[1]}}, {56{hit_low[1]}}};
                source = source | (hit_word & window_probe[112*index +: 112]);
                hit_word = {{56{hit_high[2]}}, {56{hit_low[2]}}};
                source = source | (hit_word & window_response[112*index +: 112]);
                hit_word = {{56{hit_high[3]}}, {56{hit_low[3]}}};
                source = source | (hit_word & window_data[112*index +: 112]);
            end
            selected[112*position +: 112] = source;
        end
    end

    // ----------------------------------------------------------------
    // T2: header and CRC partial remainders

    localparam SLICES = 8;

    reg          p2_valid;
    reg  [11:0]  p2_credit_return;
    reg  [7:0]   p2_seq;
    reg  [447:0] p2_payload;
    reg  [32*SLICES-1:0] p2_partial;

    // Credits waiting to be returned, up to 7 a class in each frame. Whether
    // the header is taken is known only late in the cycle, so the count is
    // kept as two registers, without and with this frame's return, and the
    // choice between them is registered and made in the next cycle.
    reg  [8:0]   waiting_kept [0:3];
    reg  [8:0]   waiting_sent [0:3];
    reg          returned;
    reg  [8:0]   waiting [0:3];
    reg  [11:0]  credit_return;
    integer      class_index;

    // Free slots of each receive queue, as a restart loads them
    // The drain's freed slots join this count in the same cycle as the
    // waiting count, a cycle before rx_unpack's own free count takes them. A
    // restart loads the next value, so a slot freed up to the restart's cycle
    // is in the loaded count and one freed after it joins the waiting count,
    // each once. The slots that rx_unpack takes up arrive a cycle late. That
    // is early enough, because a restart comes two cycles after the training
    // frame that asks for it, and no frame after that one is accepted.
    reg  [8:0]   free_slots [0:3];
    reg  [8:0]   free_next [0:3];

    // Both registers are brought up to date from each other's sums, so the
    // choice comes after the adders.
    reg  [8:0]   kept_freed [0:3];
    reg  [8:0]   sent_freed [0:3];
    reg  [8:0]   kept_over [0:3];
    reg  [8:0]   sent_over [0:3];
    reg  [8:0]   freed;

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            waiting[class_index] = returned ? waiting_sent[class_index] : waiting_kept[class_index];
            freed = {7'd0, rx_slots_freed[2*class_index +: 2]};
            free_next[class_index] = free_slots[class_index] + freed - {6'd0, rx_slots_filled[3*class_index +: 3]};
            kept_freed[class_index] = waiting_kept[class_index] + freed;
            sent_freed[class_index] = waiting_sent[class_index] + freed;
            kept_over[class_index] = (waiting_kept[class_index] > 9'd7) ? waiting_kept[class_index] - 9'd7 + freed : freed;
            sent_over[class_index] = (waiting_sent[class_index] > 9'd7) ? waiting_sent[class_index] - 9'd7 + freed : freed;
        end
    end

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            if (waiting[class_index] > 9'd7) begin
                credit_return[3*class_index +: 3] = 3'd7;
            end else begin
                credit_return[3*class_index +: 3] = waiting[class_index][2:0];
            end
        end
    end

    wire         header_taken = pipeline_advance && p1_valid;

    wire [32*SLICES-1:0] partial;

    genvar slice;
    genvar crc_bit;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : slice_crc
            for (crc_bit = 0; crc_bit < 32; crc_bit = crc_bit + 1) begin : crc_bit_parity
                localparam [111:0] MASK = crc_mask(crc_bit, 32 + 56 * slice);
                assign partial[32*slice + crc_bit] = ^(p1_payload[56*slice +: 56] & MASK[55:0]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            if (!unit_rst_n) begin
                free_slots[class_index] <= 9'd256;
            end else begin
                free_slots[class_index] <= free_next[class_index];
            end
        end
    end

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            returned <= 1'b0;
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                waiting_kept[class_index] <= 9'd256;
                waiting_sent[class_index] <= 9'd256;
            end
        end else if (link_restart) begin
            returned <= 1'b0;
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                waiting_kept[class_index] <= free_next[class_index];
                waiting_sent[class_index] <= free_next[class_index];
            end
        end else begin
            returned <= header_taken;
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                waiting_kept[class_index] <= returned ? sent_freed[class_index] : kept_freed[class_index];
                waiting_sent[class_index] <= returned ? sent_over[class_index] : kept_over[class_index];
            end
        end
    end

    // The flag shows the count of the next cycle, after this cycle's return.
    // Taken from the count itself it would lag the return by two cycles, and
    // the grant would send a credit frame for credits already on their way.
    // It is held for both outcomes of the header take, and returned picks
    // one after the registers, because the pipeline advance comes too late
    // in the cycle to pick before them.
    reg          kept_next_any;
    reg          sent_next_any;
    reg          reset_any;

    always @(*) begin
        kept_next_any = 1'b0;
        sent_next_any = 1'b0;
        reset_any = 1'b0;
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            if ((returned ? sent_freed[class_index] : kept_freed[class_index]) != 9'd0) begin
                kept_next_any = 1'b1;
            end
            if ((returned ? sent_over[class_index] : kept_over[class_index]) != 9'd0) begin
                sent_next_any = 1'b1;
            end
            if (free_next[class_index] != 9'd0) begin
                reset_any = 1'b1;
            end
        end
    end

    reg          waiting_if_kept;
    reg          waiting_if_sent;

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            waiting_if_kept <= 1'b0;
            waiting_if_sent <= 1'b0;
        end else if (link_restart) begin
            waiting_if_kept <= reset_any;
            waiting_if_sent <= reset_any;
        end else begin
            waiting_if_kept <= kept_next_any;
            waiting_if_sent <= sent_next_any;
        end
    end

    assign credits_waiting = returned ? waiting_if_sent : waiting_if_kept;

    // ----------------------------------------------------------------
    // T3: CRC complete; the frame waits here for the replay write

    reg          p3_valid;
    reg          p3_written;
    reg  [31:0]  p3_crc;
    reg  [447:0] p3_payload;
    reg  [11:0]  p3_credit_return;
    reg  [7:0]   p3_seq;

    // The constant header fields are not stored.
    wire [511:0] p3_frame = {p3_crc, p3_payload, HEADER_SEQUENCED, p3_credit_return, 10'd0, p3_seq};

    wire [31:0]  crc;

    // The credit return comes from a late register choice in T2, so the
    // header's share of the CRC is added here.
    wire [31:0]  header = {HEADER_SEQUENCED, p2_credit_return, 10'd0, p2_seq};
    wire [31:0]  header_crc;

    generate
        for (crc_bit = 0; crc_bit < 32; crc_bit = crc_bit + 1) begin : header_parity
            localparam [111:0] MASK = crc_mask(crc_bit, 0);
            assign header_crc[crc_bit] = ^(header & MASK[31:0]);
        end
    endgenerate

    reg  [31:0]  crc_sum;
    integer      sum_slice;

    always @(*) begin
        crc_sum = header_crc ^ CRC_INIT;
        for (sum_slice = 0; sum_slice < SLICES; sum_slice = sum_slice + 1) begin
            crc_sum = crc_sum ^ p2_partial[32*sum_slice +: 32];
        end
    end

    assign crc = crc_sum;

    assign write_request = p3_valid && !p3_written;
    assign write_seq = p3_seq;
    assign write_frame = p3_frame;

    // ----------------------------------------------------------------
    // lockstep advance of T0 to T3

    assign pipeline_advance = !p3_valid || issue_new;
    assign frames_ahead = p1_valid || p2_valid || p3_valid;

    always @(posedge clk) begin
        if (!unit_rst_n || link_restart) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
        end else if (pipeline_advance) begin
            p1_valid <= grant_valid;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
        end
    end

    // The wide stage registers take their enable as a clock gate, so that
    // the advance decision drives three gates instead of their data inputs.
    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (pipeline_advance || !unit_rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        p1_seq <= grant_seq;
        p1_payload <= selected;
        p2_credit_return <= credit_return;
        p2_seq <= p1_seq;
        p2_payload <= p1_payload;
        p2_partial <= partial;
        p3_crc <= crc;
        p3_payload <= p2_payload;
        p3_credit_return <= p2_credit_return;
        p3_seq <= p2_seq;
    end

    always @(posedge clk) begin
        if (!unit_rst_n || pipeline_advance) begin
            p3_written <= 1'b0;
        end else if (write_now) begin
            p3_written <= 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // current ack fields and their CRC share

    reg  [9:0]   ack_fields;
    reg  [31:0]  ack_correction;
    wire [9:0]   ack_fields_next = {local_ack_kind, local_ack_seq};
    wire [31:0]  ack_correction_next;

    generate
        for (crc_bit = 0; crc_bit < 32; crc_bit = crc_bit + 1) begin : ack_crc
            localparam [111:0] MASK = crc_mask(crc_bit, 0);
            assign ack_correction_next[crc_bit] = ^(ack_fields_next & MASK[17:8]);
        end
    endgenerate

    always @(posedge clk) begin
        ack_fields <= ack_fields_next;
        ack_correction <= ack_correction_next;
    end

    // an idle frame as it would be selected now
    assign idle_header = {14'd0, ack_fields, 8'd0};
    assign idle_crc = CRC_INIT ^ ack_correction;

    // ----------------------------------------------------------------
    // T4: frame select

    reg          t4_valid;

    reg  [1:0]   last_column;

    always @(*) begin
        case (frame_width)
            2'd1:    last_column = 2'd1;
            2'd2:    last_column = 2'd3;
            default: last_column = 2'd0;
        endcase
    end

    // The state of the frame held is kept as three flags beside it, because
    // the issue decision feeds the advance of T0 to T3 and the replay read
    // pointer and must come from registers with few gates between.
    // held_open: no frame, or an idle x16 frame that may still be replaced.
    // held_last: the frame is at its last column.
    // held_first: a sequenced frame at its first column, dropped on a nak.
    reg  held_open;
    reg  held_last;
    reg  held_first;

    // A nak drops a sequenced frame here unless one of its columns has moved
    // on, so frame boundaries on the lanes stay where they are.
    wire drop = replay_restart && held_first;

    // Free for a new frame only when the frame held will surely have left;
    // at x16 an idle frame not yet moved may also be replaced.
    wire loadable = !t4_valid || (held_last && accept_sure) || drop;
    wire free_for_sequenced = held_open || (held_last && accept_sure) || drop;

    // Sequenced frames wait while the lane FIFOs are held in reset.
    wire pick_training = send_training;
    wire pick_replay = !send_training && lanes_ready && read_valid;
    wire pick_new = !send_training && lanes_ready && !read_valid && !replay_mode && p3_valid;

    wire load = loadable || ((pick_replay || pick_new) && held_open);

    assign read_taken = pick_replay && free_for_sequenced;
    assign issue_new = pick_new && free_for_sequenced;

    assign frame_valid = t4_valid && !drop;

    // Stored frames carry zero ack fields, so bits [17:8] are not taken. The
    // stripe stage replaces a training frame by marker words, so the data
    // select leaves send_training out and drives its wide fanout from
    // registers alone.
    wire data_replay = lanes_ready && read_valid;
    wire data_new = lanes_ready && !read_valid && !replay_mode && p3_valid;

    reg  [511:18] chosen_high;
    reg  [7:0]    chosen_seq;

    always @(*) begin
        if (data_replay) begin
            chosen_high = read_frame[511:18];
            chosen_seq = read_frame[7:0];
        end else if (data_new) begin
            chosen_high = p3_frame[511:18];
            chosen_seq = p3_frame[7:0];
        end else begin
            chosen_high = {CRC_INIT, 462'd0};
            chosen_seq = 8'd0;
        end
    end

    wire load_idle = !pick_training && !pick_replay && !pick_new;
    wire load_sequenced = !pick_training && (pick_replay || pick_new);

    always @(posedge clk) begin
        if (!unit_rst_n) begin
            t4_valid <= 1'b0;
            frame_column <= 2'd0;
            frame_count <= 4'd0;
            held_open <= 1'b1;
            held_last <= 1'b0;
            held_first <= 1'b0;
        end else if (load) begin
            t4_valid <= 1'b1;
            frame_column <= 2'd0;
            if (pick_training) begin
                frame_count <= frame_count + 4'd1;
            end
            held_open <= load_idle && (tx_width == 2'd0);
            held_last <= (tx_width == 2'd0) || (tx_width == 2'd3);
            held_first <= load_sequenced;
        end else if (drop) begin
            t4_valid <= 1'b0;
            held_open <= 1'b1;
            held_last <= 1'b0;
            held_first <= 1'b0;
        end else if (column_taken) begin
            frame_column <= frame_column + 2'd1;
            held_last <= (frame_column + 2'd1 == last_column);
            held_first <= 1'b0;
            if (frame_column == last_column) begin
                t4_valid <= 1'b0;
                held_open <= 1'b1;
                held_last <= 1'b0;
            end
        end
    end

    wire select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (load || !unit_rst_n),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        frame <= {chosen_high[511:480] ^ ack_correction, chosen_high[479:18], ack_fields, chosen_seq};
    end

    always @(posedge clk) begin
        if (load) begin
            frame_width <= tx_width;
            frame_restart <= train_restart;
            frame_aligned <= train_aligned;
            frame_epoch <= train_epoch;
            frame_echo <= train_echo;
            if (pick_training) begin
                frame_kind <= KIND_TRAINING;
            end else if (pick_replay) begin
                frame_kind <= KIND_REPLAY;
            end else if (pick_new) begin
                frame_kind <= KIND_NEW;
            end else begin
                frame_kind <= KIND_IDLE;
            end
        end
    end

endmodule
