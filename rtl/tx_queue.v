// Transmit queue of one class: 256 slots in entries of four
//
// The head window is two entry registers, the entry holding the read position
// and the next one; behind it a staging register collects the fill entry, and
// complete entries further back go to the SRAM pair, which shares one
// single-port address. While the fill entry is inside the window, slots go
// straight into the head registers, so a class sent as fast as it arrives
// never touches the SRAM. When tx_pack moves the window on, the next entry
// comes from staging or from the SRAM read data, which runs one entry ahead.
module tx_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // slots from tx_ingress, placed at their entry position
    input  wire [3:0]   in_write,
    input  wire [3:0]   in_next,
    input  wire [447:0] in_data,

    // head window
    input  wire         window_advance,
    output reg          next_entry_ready,
    output wire [895:0] window
);

    reg  [6:0]   fill_entry;
    reg  [6:0]   base_entry;
    wire [447:0] head_first;
    wire [447:0] head_second;
    wire [447:0] staging;

    // Fill entry distance from the window base, kept as flags so that the
    // window advance only steers a multiplexer.
    reg  [6:0]   fill_distance;
    reg          fill_at_0;
    reg          fill_at_1;
    reg          fill_at_2;

    reg          read_request;
    reg          read_far;
    reg  [5:0]   read_entry;
    reg  [1:0]   read_out_place;
    wire [447:0] read_out;

    wire         complete = in_write[3] && !in_next[3];

    // fill entry place after this cycle's advance: 0, 1, 2 or beyond
    wire         place_0 = window_advance ? fill_at_1 : fill_at_0;
    wire         place_1 = window_advance ? fill_at_2 : fill_at_1;
    wire         place_beyond_1 = !place_0 && !place_1;
    wire         place_beyond_0 = !place_0;

    reg  [3:0]   to_first;
    reg  [3:0]   to_second;
    reg  [3:0]   to_staging;
    reg  [3:0]   to_fill;
    reg  [3:0]   first_takes_slot;
    reg  [3:0]   second_takes_slot;
    integer      slot;

    // The data selects use the registered flags alone: a register is only
    // clocked when it takes a slot or the window moves, and the cases that
    // the flags confuse are positions beyond the last slot.
    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            to_fill[slot] = in_write[slot] && !in_next[slot];
            to_first[slot] = to_fill[slot] && place_0;
            to_second[slot] = in_write[slot] && (in_next[slot] ? place_0 : place_1);
            to_staging[slot] = in_write[slot] && (in_next[slot] ? place_beyond_0 : place_beyond_1);
            first_takes_slot[slot] = to_fill[slot] && (fill_at_0 || fill_at_1);
            second_takes_slot[slot] = in_write[slot] && (in_next[slot] ? (fill_at_0 || fill_at_1) : (fill_at_1 || fill_at_2));
        end
    end

    // A completed fill entry behind the window goes to the SRAM, merged with
    // the slots that complete it. The entry that joins the window comes from
    // staging when it is the fill entry, else from the SRAM read data.
    wire         ram_write = complete && place_beyond_1;
    wire         from_staging = fill_at_2;

    // A read of the entry after next waits for the window to move, because
    // the read data still holds the next entry until then.
    wire         read_fire = read_request && !ram_write && (!read_far || window_advance);

    reg  [447:0] merged;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            merged[112*slot +: 112] = to_fill[slot] ? in_data[112*slot +: 112] : staging[112*slot +: 112];
        end
    end

    // entry registers, one clock gate a slot
    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : slot_register
            wire        first_clk;
            wire        second_clk;
            wire        staging_clk;
            reg [111:0] first;
            reg [111:0] second;
            reg [111:0] fill;

            clock_gate u_first_gate (
                .clk         (clk),
                .enable      (window_advance || to_first[position] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (first_clk)
            );

            clock_gate u_second_gate (
                .clk         (clk),
                .enable      (window_advance || to_second[position] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (second_clk)
            );

            clock_gate u_staging_gate (
                .clk         (clk),
                .enable      (to_staging[position] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (staging_clk)
            );

            always @(posedge first_clk) begin
                if (first_takes_slot[position]) begin
                    first <= in_data[112*position +: 112];
                end else begin
                    first <= second;
                end
            end

            always @(posedge second_clk) begin
                if (second_takes_slot[position]) begin
                    second <= in_data[112*position +: 112];
                end else if (from_staging) begin
                    second <= fill;
                end else begin
                    second <= read_out[112*position +: 112];
                end
            end

            always @(posedge staging_clk) begin
                fill <= in_data[112*position +: 112];
            end

            assign head_first[112*position +: 112] = first;
            assign head_second[112*position +: 112] = second;
            assign staging[112*position +: 112] = fill;
        end
    endgenerate

    // Reads run one entry ahead of the window: once the read data holds the
    // next entry, the one after it is requested for the cycle in which the
    // window moves, so the window can move every cycle while the port is
    // free. The read data place is 2 for the next entry, 3 for the one after,
    // and 0 when it holds neither.
    wire [6:0]   distance_filled = fill_distance + {6'd0, complete};
    wire [6:0]   distance_next = distance_filled - {6'd0, window_advance};
    wire         next_in_ram = window_advance ? (distance_filled > 7'd3) : (distance_filled > 7'd2);
    wire         after_in_ram = window_advance ? (distance_filled > 7'd4) : (distance_filled > 7'd3);

    reg  [1:0]   out_place;

    always @(*) begin
        if (read_fire) begin
            out_place = read_far ? 2'd3 : 2'd2;
        end else begin
            out_place = read_out_place;
        end
        if (window_advance) begin
            out_place = (out_place == 2'd3) ? 2'd2 : 2'd0;
        end
    end

    wire         next_held = (out_place == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_entry <= 7'd0;
            base_entry <= 7'd0;
            fill_distance <= 7'd0;
            fill_at_0 <= 1'b1;
            fill_at_1 <= 1'b0;
            fill_at_2 <= 1'b0;
            read_request <= 1'b0;
            read_far <= 1'b0;
            read_out_place <= 2'd0;
            next_entry_ready <= 1'b1;
        end else begin
            fill_entry <= fill_entry + {6'd0, complete};
            base_entry <= base_entry + {6'd0, window_advance};
            fill_distance <= distance_next;
            fill_at_0 <= (distance_next == 7'd0);
            fill_at_1 <= (distance_next == 7'd1);
            fill_at_2 <= (distance_next == 7'd2);
            read_request <= next_held ? after_in_ram : next_in_ram;
            read_far <= next_held;
            read_out_place <= out_place;
            next_entry_ready <= !next_in_ram || next_held;
        end
    end

    always @(posedge clk) begin
        if (window_advance && next_held) begin
            read_entry <= base_entry[5:0] + 6'd4;
        end else if (window_advance || next_held) begin
            read_entry <= base_entry[5:0] + 6'd3;
        end else begin
            read_entry <= base_entry[5:0] + 6'd2;
        end
    end

    // SRAM pair, one address for both halves
    wire [5:0]   ram_address = ram_write ? fill_entry[5:0] : read_entry;
    wire [255:0] low_read;
    wire [255:0] high_read;

    sram_64x256 u_ram_low (
        .clk        (clk),
        .enable     (ram_write || read_fire),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({32'd0, merged[223:0]}),
        .read_data  (low_read)
    );

    sram_64x256 u_ram_high (
        .clk        (clk),
        .enable     (ram_write || read_fire),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({32'd0, merged[447:224]}),
        .read_data  (high_read)
    );

    assign read_out = {high_read[223:0], low_read[223:0]};
    assign window = {head_second, head_first};

endmodule
