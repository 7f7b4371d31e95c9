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
    input  wire [15:0]  has_word,
    input  wire [15:0]  head_target,
    input  wire [15:0]  deskew_overflow,
    input  wire [15:0]  eb_overflow_event,
    input  wire         lane0_valid,
    input  wire         lane0_marker,
    input  wire [1:0]   lane0_width,
    input  wire [15:0]  column_marker,
    input  wire [95:0]  column_tag,
    output wire         column_release,
    output wire         searching,
    output wire [15:0]  lane_active,
    output reg          column_valid,
    output reg  [1:0]   column_position,
    output reg  [15:0]  lane_aligned,
    output reg          rx_aligned,
    output reg  [1:0]   rx_width
);

    localparam WIDTH_X16 = 2'd0;
    localparam WIDTH_X8 = 2'd1;

    // Lanes in use and words a frame
    assign lane_active = (rx_width == WIDTH_X16) ? 16'hFFFF : (rx_width == WIDTH_X8) ? 16'h00FF : 16'h000F;

    wire [1:0] position_mask = (rx_width == WIDTH_X16) ? 2'd0 : (rx_width == WIDTH_X8) ? 2'd1 : 2'd3;

    // Width from lane 0
    reg [1:0] width_candidate;
    reg [3:0] width_votes;
    reg       width_changed;

    wire width_marker = lane0_marker && (lane0_width != 2'd3);
    wire width_update = (width_votes == 4'd8) && (width_candidate != rx_width);

    always @(posedge core_clk) begin
        if (!core_rst_n_sync || !lane_ready[0]) begin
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

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            rx_width <= WIDTH_X16;
            width_changed <= 1'b0;
        end else begin
            if (width_update) begin
                rx_width <= width_candidate;
            end
            width_changed <= width_update;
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
        if (!core_rst_n_sync) begin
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

    always @(*) begin
        for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
            tag_differs[lane_index] = check_tags[6 * lane_index +: 6] != lane0_tag;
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
    wire all_markers = &(check_markers | ~lane_active);
    wire count_wrong = !first_column && (lane0_tag[5:2] != marker_count);
    wire column_wrong = !all_markers || |(tag_differs & lane_active) || (lane0_tag[1:0] != check_position) || count_wrong;
    reg  mismatch;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= check_valid && marker_column && column_wrong;
        end
    end

    // Alignment state
    wire lane_fault = |(lane_active & (~lane_ready | deskew_overflow | eb_overflow_event));
    wire lose = lane_fault || width_changed || mismatch;
    wire all_have = &(has_word | ~lane_active);
    wire all_target = &(head_target | ~lane_active);

    assign column_release = !lose && (rx_aligned ? all_have : all_target);
    assign searching = !rx_aligned;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync || lose) begin
            rx_aligned <= 1'b0;
        end else if (all_target) begin
            rx_aligned <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            lane_aligned <= 16'd0;
        end else if (rx_aligned && !lose) begin
            lane_aligned <= lane_active;
        end else begin
            lane_aligned <= lane_active & head_target;
        end
    end

    // Word position of each released column
    reg  [1:0] next_position;
    wire [1:0] position_now = rx_aligned ? next_position : 2'd0;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            next_position <= 2'd0;
        end else if (column_release) begin
            next_position <= (position_now + 2'd1) & position_mask;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            column_valid <= 1'b0;
            column_position <= 2'd0;
        end else begin
            column_valid <= column_release;
            column_position <= position_now;
        end
    end

endmodule
