// Lane FIFO T6: four words from core_clk to tx_clk, and the tx_data register
//
// The core side writes one word a column into storage gated per entry and
// passes its Gray write pointer to tx_clk; the tx side reads a word every cycle
// once the shared read strobe has started and passes its Gray read pointer
// back. Each entry also keeps whether the lane is in use for that column, so
// the tx side needs no width crossing. A read pointer passing the write
// pointer, or a write pointer more than four ahead, is reported as an error.
// The error is registered here, beside the synchronizer, because the lane band
// is far from the error register.
module tx_lane_fifo (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    // core side
    input  wire        write,
    input  wire        write_active,
    input  wire [31:0] write_data,
    output wire        space_one,
    output wire        space_two,
    output wire        space_three,
    output wire        space_four,
    output reg         core_error,

    // tx side
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    input  wire        tx_side_rst_n,
    input  wire        reading,
    output wire [3:0]  tx_used,
    output reg  [31:0] tx_data,
    output reg         tx_active
);

    function [3:0] to_gray;
        input [3:0] value;
        begin
            to_gray = value ^ {1'b0, value[3:1]};
        end
    endfunction

    function [3:0] from_gray;
        input [3:0] value;
        begin
            from_gray[3] = value[3];
            from_gray[2] = value[3] ^ value[2];
            from_gray[1] = value[3] ^ value[2] ^ value[1];
            from_gray[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
        end
    endfunction

    // ----------------------------------------------------------------
    // core side

    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    reg  [3:0] full_gray;
    reg  [3:0] nearly_full_gray;
    reg  [3:0] half_full_gray;
    wire [3:0] read_gray_core;
    reg  [3:0] read_pointer;
    reg  [3:0] read_gray;
    wire [3:0] write_gray_tx;

    // The read pointers at which the FIFO holds four, three and two words,
    // kept in Gray code so that space is one comparison with the
    // synchronized pointer.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
            full_gray <= to_gray(4'd12);
            nearly_full_gray <= to_gray(4'd13);
            half_full_gray <= to_gray(4'd14);
        end else if (write) begin
            write_pointer <= write_pointer + 4'd1;
            write_gray <= to_gray(write_pointer + 4'd1);
            full_gray <= to_gray(write_pointer - 4'd3);
            nearly_full_gray <= to_gray(write_pointer - 4'd2);
            half_full_gray <= to_gray(write_pointer - 4'd1);
        end
    end

    genvar pointer_bit;
    generate
        for (pointer_bit = 0; pointer_bit < 4; pointer_bit = pointer_bit + 1) begin : read_pointer_sync
            sync_2ff u_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (read_gray[pointer_bit]),
                .q     (read_gray_core[pointer_bit])
            );
        end
    endgenerate

    // Both pointers are zero while the core side is held in reset, so it
    // shows space and the columns written then are lost.
    assign space_one = (read_gray_core != full_gray);
    assign space_two = space_one && (read_gray_core != nearly_full_gray);
    assign space_three = space_two && (read_gray_core != half_full_gray);

    assign space_four = (read_gray_core == write_gray);

    // The core may see 0 to 4 words in use, at these five read pointers
    // alone. A distance of 5 to 7 cannot arise from the pointers' own steps
    // and is only reported.
    wire [3:0] one_held_gray = to_gray(write_pointer - 4'd1);
    wire pointer_legal = !space_three || (read_gray_core == one_held_gray) || (read_gray_core == write_gray);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_error <= 1'b0;
        end else begin
            core_error <= !pointer_legal;
        end
    end

    // Words of idle lanes are not written; the active flags always are.
    wire [127:0] storage;
    reg  [3:0]   active_flag;

    always @(posedge core_clk) begin
        if (write) begin
            active_flag[write_pointer[1:0]] <= write_active;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : word
            wire       gated_clk;
            reg [31:0] value;

            clock_gate u_clock_gate (
                .clk         (core_clk),
                .enable      ((write && write_active && (write_pointer[1:0] == entry)) || !core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= write_data;
            end

            assign storage[32*entry +: 32] = value;
        end
    endgenerate

    // ----------------------------------------------------------------
    // tx side

    // The pointer stops at the edge where tx_active falls, although tx_data
    // still takes that word. The core side then finds exactly the words shown
    // with tx_active high, which it needs to tell emptied frames from sent ones.
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (reading && tx_side_rst_n) begin
            read_pointer <= read_pointer + 4'd1;
            read_gray <= to_gray(read_pointer + 4'd1);
        end
    end

    generate
        for (pointer_bit = 0; pointer_bit < 4; pointer_bit = pointer_bit + 1) begin : write_pointer_sync
            sync_2ff u_sync (
                .clk   (tx_clk),
                .rst_n (tx_rst_n),
                .d     (write_gray[pointer_bit]),
                .q     (write_gray_tx[pointer_bit])
            );
        end
    endgenerate

    // words written and not yet read, as far as the tx side can see
    assign tx_used = from_gray(write_gray_tx) - read_pointer;

    wire [31:0] read_data = storage[32*read_pointer[1:0] +: 32];
    wire        lane_active = active_flag[read_pointer[1:0]];

    // tx_data of an idle lane keeps its last word
    wire data_clk;

    clock_gate u_clock_gate (
        .clk         (tx_clk),
        .enable      ((reading && lane_active) || !tx_rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (!tx_rst_n) begin
            tx_data <= 32'd0;
        end else begin
            tx_data <= read_data;
        end
    end

    // tx_active leaves this register for its pin. It takes the unregistered
    // tx side reset as well, so it falls a cycle before the read side clears.
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            tx_active <= 1'b0;
        end else begin
            tx_active <= reading && lane_active && tx_side_rst_n;
        end
    end

endmodule
