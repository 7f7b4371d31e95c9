// Deskew control: lane alignment, column release and the receive width
//
// While not aligned, every lane below the receive width drops words until its
// head is the marker of training frame count 0 at word position 0, and the
// column of those markers is released once every lane has one. From then on a
// column leaves whenever every such lane has a word. Alignment is lost on a
// lane reset or overflow, a new width, and on a column of a training frame
// whose markers disagree in count or word position, training or not. The
// width is taken from eight consecutive markers on lane 0.
module rx_align (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire [15:0]  lane_ready,
    input  wire [15:0]  ready_one,
    input  wire [15:0]  ready_two,
    input  wire [15:0]  ready_target,
    input  wire [15:0]  deskew_overflow,
    input  wire [15:0]  marker_dropped,
    input  wire [15:0]  few_held,
    input  wire [15:0]  eb_overflow_event,
    input  wire         lane0_valid,
    input  wire         lane0_marker,
    input  wire [1:0]   lane0_width,
    input  wire [15:0]  column_marker,
    input  wire [95:0]  column_tag,
    output wire [15:0]  column_release,
    output wire [15:0]  searching,
    output reg  [15:0]  lane_active,
    output reg          column_valid,
    output reg  [1:0]   column_position,
    output reg  [15:0]  lane_aligned,
    output reg          rx_aligned,
    output reg  [1:0]   rx_width,
    output reg          deskew_failed,
    output reg  [15:0]  deskew_late
);

    localparam WIDTH_X16 = 2'd0;
    localparam WIDTH_X8 = 2'd1;

    // Local copy of the core reset, so that the reset tree ends at one flop
    // for this unit
    reg local_rst_n;

    always @(posedge core_clk) begin
        local_rst_n <= core_rst_n_sync;
    end

    // Width from lane 0
    reg [1:0] width_candidate;
    reg [3:0] width_votes;
    reg       width_changed;
    reg       width_pending;
    reg [1:0] width_new;

    wire width_marker = lane0_marker && (lane0_width != 2'd3);
    wire width_update = (width_votes == 4'd8) && (width_candidate != rx_width) && !width_pending;

    always @(posedge core_clk) begin
        if (!local_rst_n || !lane_ready[0]) begin
            width_votes <= 4'd0;
        end else if (lane0_valid) begin
            if (!width_marker) begin
                width_votes <= 4'd0;
            end else if (lane0_width != width_candidate) begin
                width_votes <= 4'd1;
            end else if (width_votes != 4'd8) begin
                width_votes <= width_votes + 4'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (lane0_valid && width_marker) begin
            width_candidate <= lane0_width;
        end
    end

    // The lanes in use and the words a frame are registered with the width,
    // because every lane and most checks below fan out from them. The vote
    // is registered first, because lane 0 sits at the end of the band, and
    // the column check has its own copy of the lanes in use.
    reg [1:0]  position_mask;
    reg [15:0] check_active;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            width_pending <= 1'b0;
            width_new <= WIDTH_X16;
        end else begin
            width_pending <= width_update;
            width_new <= width_candidate;
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            rx_width <= WIDTH_X16;
            lane_active <= 16'hFFFF;
            check_active <= 16'hFFFF;
            position_mask <= 2'd0;
            width_changed <= 1'b0;
        end else begin
            if (width_pending) begin
                rx_width <= width_new;
                case (width_new)
                    WIDTH_X16: begin
                        lane_active <= 16'hFFFF;
                        check_active <= 16'hFFFF;
                        position_mask <= 2'd0;
                    end
                    WIDTH_X8: begin
                        lane_active <= 16'h00FF;
                        check_active <= 16'h00FF;
                        position_mask <= 2'd1;
                    end
                    default: begin
                        lane_active <= 16'h000F;
                        check_active <= 16'h000F;
                        position_mask <= 2'd3;
                    end
                endcase
            end
            width_changed <= width_pending;
        end
    end

    // Column check
    // A frame whose first column has a marker on lane 0 is a training frame,
    // and every column of it must carry markers of one frame count and of the
    // expected word position on all active lanes. Anything else means the far
    // end sends at another width, so alignment is dropped at once, also while
    // the link is up. Lane 0 of a later column of an ordinary frame carries
    // payload, which may look like a marker, so only the first column decides.
    reg        check_valid;
    reg [1:0]  check_position;
    reg [15:0] check_markers;
    reg [95:0] check_tags;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= column_valid;
        end
    end

    always @(posedge core_clk) begin
        check_position <= column_position;
        check_markers <= column_marker;
        check_tags <= column_tag;
    end

    wire [5:0] lane0_tag = check_tags[5:0];
    reg [15:0] tag_differs;

    integer lane_index;

    // Each lane is compared with its neighbour, which keeps the compares
    // short, and the active lanes are always the lowest ones.
    always @(*) begin
        tag_differs[0] = 1'b0;
        for (lane_index = 1; lane_index < 16; lane_index = lane_index + 1) begin
            tag_differs[lane_index] = check_tags[6 * lane_index +: 6] != check_tags[6 * lane_index - 6 +: 6];
        end
    end

    reg       marker_frame;
    reg [3:0] marker_count;

    wire first_column = check_position == 2'd0;

    always @(posedge core_clk) begin
        if (check_valid && first_column) begin
            marker_frame <= check_markers[0];
            marker_count <= lane0_tag[5:2];
        end
    end

    wire marker_column = first_column ? check_markers[0] : marker_frame;
    wire all_markers = &(check_markers | ~check_active);
    wire count_wrong = !first_column && (lane0_tag[5:2] != marker_count);
    wire column_wrong = !all_markers || |(tag_differs & check_active) || (lane0_tag[1:0] != check_position) || count_wrong;
    reg  mismatch;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= check_valid && marker_column && column_wrong;
        end
    end

    // Alignment state
    // A lane fault is registered at its lane, again for each group of four
    // neighbouring lanes and once more for the whole band, before it drops
    // alignment. A column released in the three cycles between carries a bad
    // word at worst, and fails its CRC.
    reg [15:0] lane_faults;
    reg [3:0]  group_faults;
    reg        lane_fault;

    integer group_index;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            lane_faults <= 16'd0;
            group_faults <= 4'd0;
            lane_fault <= 1'b0;
        end else begin
            lane_faults <= lane_active & (~lane_ready | deskew_overflow | eb_overflow_event);
            for (group_index = 0; group_index < 4; group_index = group_index + 1) begin
                group_faults[group_index] <= |lane_faults[4 * group_index +: 4];
            end
            lane_fault <= |group_faults;
        end
    end

    wire lose = lane_fault || width_changed || mismatch;

    // The release is registered and decided from flags that the lanes
    // registered a cycle before, so that the gather across the lane band
    // starts at flops. A column that leaves now takes one of the words
    // counted, so the next one needs two. The flags are gathered in groups of
    // four neighbouring lanes, and the group nets are kept, so that synthesis
    // cannot mix lanes from both ends of the band in one gate. The lanes get
    // their own copies of the release flop, one for each group of four.
    (* keep *) wire [3:0] group_two;
    (* keep *) wire [3:0] group_one;
    (* keep *) wire [3:0] group_target;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : ready_group
            assign group_two[group] = &ready_two[4 * group +: 4];
            assign group_one[group] = &ready_one[4 * group +: 4];
            assign group_target[group] = &ready_target[4 * group +: 4];
        end
    endgenerate

    reg  [3:0] group_release;
    reg  [3:0] group_searching;
    reg        released;

    assign column_release = {{4{group_release[3]}}, {4{group_release[2]}}, {4{group_release[1]}}, {4{group_release[0]}}};
    assign searching = {{4{group_searching[3]}}, {4{group_searching[2]}}, {4{group_searching[1]}}, {4{group_searching[0]}}};
    wire release_next = released ? &group_two : (rx_aligned ? &group_one : &group_target);

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            group_release <= 4'd0;
            released <= 1'b0;
        end else begin
            group_release <= {4{release_next && !lose}};
            released <= release_next && !lose;
        end
    end

    // Every group of four lanes has its own copy of the search state as well.
    wire aligned_next = (rx_aligned || released) && !lose;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            rx_aligned <= 1'b0;
            group_searching <= 4'hF;
        end else begin
            rx_aligned <= aligned_next;
            group_searching <= {4{!aligned_next}};
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            lane_aligned <= 16'd0;
        end else if (rx_aligned) begin
            lane_aligned <= lane_active;
        end else begin
            lane_aligned <= lane_active & ready_target;
        end
    end

    // Word position of each released column
    reg  [1:0] next_position;
    wire [1:0] position_now = rx_aligned ? next_position : 2'd0;

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            next_position <= 2'd0;
        end else if (released) begin
            next_position <= (position_now + 2'd1) & position_mask;
        end
    end

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            column_valid <= 1'b0;
            column_position <= 2'd0;
        end else begin
            column_valid <= released && !lose;
            column_position <= position_now;
        end
    end

    // Failed alignment attempts
    // An attempt fails when a lane gives up its alignment marker for lack of
    // room. The lanes that give up after it within half a marker period
    // belong to the same attempt: markers of frame count 0 come every 16
    // training frames, 16 words a lane at x16, so a lane that gives up less
    // than 8 words later at x16 is the late one of the same frame, not an
    // early one of the next. From the second failed attempt in a row, the
    // lanes that hold fewer than four words at the first give-up are
    // reported late. The first failure is not reported, because lanes that
    // wake at an upshift often miss the first markers.
    reg [15:0] drop_lanes;
    reg [15:0] few_delayed;
    reg [5:0]  attempt_left;
    reg        failed_before;

    // Half a marker period in whole core cycles, rounded down (8, 16 and 32
    // lane words are 11.8, 23.6 and 47.2 cycles). Rounded up, a lane that
    // gives up just after half a period joins the attempt before, and the
    // next give-up then finds it empty and reports it late.
    wire [5:0] half_period = (rx_width == WIDTH_X16) ? 6'd11 : (rx_width == WIDTH_X8) ? 6'd23 : 6'd47;
    wire       first_drop = (drop_lanes != 16'd0) && (attempt_left == 6'd0);

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            drop_lanes <= 16'd0;
        end else begin
            drop_lanes <= marker_dropped & lane_active;
        end
    end

    always @(posedge core_clk) begin
        few_delayed <= few_held;
    end

    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            attempt_left <= 6'd0;
            failed_before <= 1'b0;
            deskew_failed <= 1'b0;
            deskew_late <= 16'd0;
        end else begin
            if (first_drop) begin
                attempt_left <= half_period;
            end else if (attempt_left != 6'd0) begin
                attempt_left <= attempt_left - 6'd1;
            end
            if (rx_aligned) begin
                failed_before <= 1'b0;
            end else if (first_drop) begin
                failed_before <= 1'b1;
            end
            deskew_failed <= first_drop && failed_before;
            deskew_late <= (first_drop && failed_before) ? (few_delayed & lane_active) : 16'd0;
        end
    end

endmodule
