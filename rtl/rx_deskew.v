// Lane deskew delay: up to six words of one lane ahead of the slowest lane
//
// Words from the elastic buffer queue here until the column they belong to
// is released. The head is the oldest stored word, or the arriving word when
// nothing is stored, so the slowest lane's word leaves in the cycle it arrives.
// The release comes from a register in the deskew control, so every lane
// reports a cycle ahead whether it can take part in the next column. While
// the lanes search for alignment, a lane drops every head word that is not
// the alignment marker and holds the marker until all lanes have theirs.
// An idle lane always reports ready.
module rx_deskew (
    input  wire        core_clk,
    input  wire        lane_ready,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_coming,
    input  wire [31:0] in_word,
    input  wire        in_marker,
    input  wire        in_target,
    input  wire        column_release,
    input  wire        searching,
    input  wire        lane_active,
    output wire        column_ready,
    output reg  [31:0] out_word,
    output reg         out_marker,
    output reg         overflow
);

    localparam DEPTH = 6;

    // fill[k] is set while more than k words are stored. head_stored is a
    // copy of fill[0] that drives only the head select, which fans out to
    // every bit of the word.
    reg  [DEPTH-1:0] fill;
    reg              head_stored;
    reg  [2:0] read_index;
    reg  [2:0] write_index;
    wire [34 * DEPTH - 1:0] storage;

    // Head word
    wire        stored = fill[0];
    wire        full = fill[DEPTH - 1];
    wire [33:0] low_head = storage[34 * read_index[1:0] +: 34];
    wire [33:0] high_head = read_index[0] ? storage[5 * 34 +: 34] : storage[4 * 34 +: 34];
    wire [33:0] stored_head = read_index[2] ? high_head : low_head;
    wire [33:0] head = head_stored ? stored_head : {in_target, in_marker, in_word};

    wire has_word = stored || in_valid;
    wire head_target = has_word && head[33];

    // Word for the next column
    // A lane that releases now needs a second word, one that holds needs any
    // word, and a lane that searches must keep its marker at the head.
    wire two_words = fill[1] || (stored && in_valid);
    wire ready_after_release = two_words || (has_word && in_coming);
    wire ready_after_hold = has_word || in_coming;
    wire target_held = head_target && !(full && in_valid);

    assign column_ready = !lane_active || (column_release ? ready_after_release : (searching ? target_held : ready_after_hold));

    // Pop and push
    wire drop = !lane_active || (searching && (!head_target || (full && in_valid)));
    wire pop = has_word && (column_release || drop);
    wire push = in_valid && lane_active && !(pop && !stored) && !(full && !pop);

    wire [2:0] read_index_next = (read_index == DEPTH - 1) ? 3'd0 : read_index + 3'd1;
    wire [2:0] write_index_next = (write_index == DEPTH - 1) ? 3'd0 : write_index + 3'd1;

    always @(posedge core_clk) begin
        if (!lane_ready) begin
            fill <= {DEPTH{1'b0}};
            head_stored <= 1'b0;
            read_index <= 3'd0;
            write_index <= 3'd0;
            overflow <= 1'b0;
        end else begin
            if (push && !(pop && stored)) begin
                fill <= {fill[DEPTH - 2:0], 1'b1};
                head_stored <= 1'b1;
            end else if (!push && pop && stored) begin
                fill <= {1'b0, fill[DEPTH - 1:1]};
                head_stored <= fill[1];
            end
            if (pop && stored) begin
                read_index <= read_index_next;
            end
            if (push) begin
                write_index <= write_index_next;
            end
            overflow <= in_valid && full && !pop;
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
