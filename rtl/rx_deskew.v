// Lane deskew delay: up to seven words of one lane ahead of the slowest lane
//
// Words from the elastic buffer queue here until the column they belong to
// is released. The head is the oldest stored word, or the arriving word when
// nothing is stored. The release comes from a register in the deskew
// control, which gathers three flags that every lane registers a cycle ahead:
// one and two words held, and the alignment marker held at the head. While
// the lanes search for alignment, a lane drops every head word that is not
// the marker and holds the marker until all lanes have theirs. An idle lane
// always reports ready.
module rx_deskew (
    input  wire        core_clk,
    input  wire        lane_ready,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_coming,
    input  wire        in_coming_target,
    input  wire [31:0] in_word,
    input  wire        in_marker,
    input  wire        in_target,
    input  wire        column_release,
    input  wire        searching,
    input  wire        lane_active,
    output reg         ready_one,
    output reg         ready_two,
    output reg         ready_target,
    output reg  [31:0] out_word,
    output reg         out_marker,
    output reg         overflow,
    output reg         marker_dropped,
    output reg         few_held
);

    // Eight entries cover five words of skew, a word of synchronizer jitter,
    // the cycle that the registered release adds and the cycle by which a
    // full lane's marker flag falls ahead of its drop. With seven, a lane
    // five words late at the pins was seen to miss the release.
    localparam DEPTH = 8;

    // fill[k] is set while more than k words are stored. head_stored is a
    // copy of fill[0] that drives only the head select, which fans out to
    // every bit of the word. The index of the second word and the marker flag
    // of the oldest word are kept in registers of their own, to keep the
    // entry selects off the paths to the flags.
    reg  [DEPTH-1:0] fill;
    reg              head_stored;
    reg              head_stored_target;
    reg  [2:0]       read_index;
    reg  [2:0]       second_index;
    reg  [2:0]       write_index;
    wire [34 * DEPTH - 1:0] storage;

    // The three-bit indices wrap at the eighth entry by themselves.
    wire [2:0] second_index_next = second_index + 3'd1;
    wire [2:0] write_index_next = write_index + 3'd1;

    // Head word
    reg  [33:0] stored_head;
    reg         second_target;

    integer entry_index;

    always @(*) begin
        stored_head = storage[33:0];
        second_target = storage[33];
        for (entry_index = 1; entry_index < DEPTH; entry_index = entry_index + 1) begin
            if (read_index == entry_index) begin
                stored_head = storage[34 * entry_index +: 34];
            end
            if (second_index == entry_index) begin
                second_target = storage[34 * entry_index + 33];
            end
        end
    end

    wire        stored = fill[0];
    wire        full = fill[DEPTH - 1];
    wire [33:0] head = head_stored ? stored_head : {in_target, in_marker, in_word};
    wire        has_word = stored || in_valid;
    wire        head_is_target = stored ? head_stored_target : in_target;
    wire        head_target = has_word && head_is_target;

    // Pop and push
    wire drop = !lane_active || (searching && (!head_target || (full && in_valid)));
    wire pop = has_word && (column_release || drop);
    wire push = in_valid && lane_active && !(pop && !stored) && !(full && !pop);
    wire grow = push && !(pop && stored);
    wire shrink = !push && pop && stored;

    reg [DEPTH-1:0] fill_next;

    always @(*) begin
        fill_next = fill;
        if (grow) begin
            fill_next = {fill[DEPTH - 2:0], 1'b1};
        end else if (shrink) begin
            fill_next = {1'b0, fill[DEPTH - 1:1]};
        end
    end

    // The word counts for the flags matter only in cycles without drops, so
    // they leave the drop logic out.
    wire pop_release = has_word && column_release;
    wire push_release = in_valid && lane_active && !(pop_release && !stored) && !(full && !pop_release);

    reg [DEPTH-1:0] count_next;

    always @(*) begin
        count_next = fill;
        if (push_release && !(pop_release && stored)) begin
            count_next = {fill[DEPTH - 2:0], 1'b1};
        end else if (!push_release && pop_release && stored) begin
            count_next = {1'b0, fill[DEPTH - 1:1]};
        end
    end

    // Marker flag of the oldest word stored in the next cycle
    wire next_stored_target = (pop && stored) ? (fill[1] ? second_target : in_target) : head_is_target;

    // Words held when alignment is lost may have gaps from an overflow, so
    // the queue is emptied as the search starts. A lane that gives up its
    // marker for lack of room is emptied as well, because the words behind
    // the marker would otherwise still be in front of the next one and take
    // room from the next attempt.
    reg  searching_last;
    wire give_up = searching && lane_active && head_target && full && in_valid;
    wire flush = (searching && !searching_last) || give_up;

    always @(posedge core_clk) begin
        if (!lane_ready) begin
            searching_last <= 1'b1;
        end else begin
            searching_last <= searching;
        end
    end

    always @(posedge core_clk) begin
        if (!lane_ready || flush) begin
            fill <= {DEPTH{1'b0}};
            head_stored <= 1'b0;
            head_stored_target <= 1'b0;
            read_index <= 3'd0;
            second_index <= 3'd1;
            write_index <= 3'd0;
            overflow <= 1'b0;
        end else begin
            fill <= fill_next;
            head_stored <= fill_next[0];
            head_stored_target <= next_stored_target;
            if (pop && stored) begin
                read_index <= second_index;
                second_index <= second_index_next;
            end
            if (push) begin
                write_index <= write_index_next;
            end
            overflow <= in_valid && full && !pop;
        end
    end

    // A lane that holds fewer than four words when another lane gives up
    // its marker is at least five words behind that lane.
    always @(posedge core_clk) begin
        if (!lane_ready) begin
            marker_dropped <= 1'b0;
        end else begin
            marker_dropped <= give_up;
        end
        few_held <= !fill[3];
    end

    // Flags for the next cycle
    // The word that the elastic buffer delivers next counts already. A marker
    // at the next head is held only if a full buffer cannot drop it then.
    wire next_head_target = fill_next[0] ? next_stored_target : (in_coming && in_coming_target);
    wire next_drop_risk = fill_next[DEPTH - 1] && in_coming;

    always @(posedge core_clk) begin
        if (!lane_ready || flush) begin
            ready_one <= !lane_active;
            ready_two <= !lane_active;
            ready_target <= !lane_active;
        end else begin
            ready_one <= !lane_active || count_next[0] || in_coming;
            ready_two <= !lane_active || count_next[1] || (count_next[0] && in_coming);
            ready_target <= !lane_active || (next_head_target && !next_drop_risk);
        end
    end

    // Storage: each entry is clocked only when it is written
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage_entry
            wire       entry_clk;
            reg [33:0] entry_word;

            clock_gate u_entry_gate (
                .clk         (core_clk),
                .enable      (push && (write_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_word <= {in_target, in_marker, in_word};
            end

            assign storage[34 * entry +: 34] = entry_word;
        end
    endgenerate

    // Column output
    wire out_clk;

    clock_gate u_out_gate (
        .clk         (core_clk),
        .enable      (column_release && lane_active),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_word <= head[31:0];
        out_marker <= head[32];
    end

endmodule
