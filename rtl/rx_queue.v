// Receive queue of one class: write staging, two SRAM halves and head entries
//
// Incoming slots are packed in order into two staging halves of four slots.
// A half leaves staging the cycle after it fills: while the SRAM part is
// empty and the head has room after that cycle's take, it goes straight to
// the three head entries, otherwise into the SRAM, and the head is then
// refilled from there. A partial half goes to the head
// only when the head runs empty. The drain's take is registered here and
// consumed a cycle later, and in that cycle the queue reads the taken slots
// from its oldest head positions into one word register per fabric channel.
module rx_queue #(
    parameter SLOT_BITS = 112
) (
    input  wire                     core_clk,
    input  wire                     core_rst_n_sync,
    input  wire                     scan_en,
    input  wire [4*SLOT_BITS-1:0]   in_slots,
    input  wire [2:0]               in_count,
    input  wire                     in_drop,
    input  wire [7:0]               in_source,
    input  wire [1:0]               take,
    input  wire [1:0]               take_start,
    input  wire                     read_enable,
    output wire [2:0]               head_added,
    output wire [3*SLOT_BITS-1:0]   read_words,
    output wire [2:0]               read_valid
);

    localparam ENTRY_BITS = 4 * SLOT_BITS;
    localparam HALF_PAD = 256 - 2 * SLOT_BITS;

    // Local copy of the core reset, one stage behind the synchronizer
    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n_sync;
    end

    // Take of the last cycle, its first channel and the read enable
    // The drain sits across the die, so its take is registered beside the
    // queue before any state here depends on it. These registers have no
    // reset of their own, to keep the reset off that wire. The drain sends
    // no take from the second cycle of a reset on, so they are clear long
    // before the reset ends.
    reg [1:0] take_held;
    reg [1:0] start_held;
    reg       read_held;

    always @(posedge core_clk) begin
        take_held <= take;
        start_held <= take_start;
        read_held <= read_enable;
    end

    // State
    reg        fill_half;
    reg [1:0]  fill_count;
    reg [2:0]  staging_start;
    reg        out_valid;
    reg        out_half;
    reg [2:0]  out_count;
    reg [6:0]  sram_count;
    reg        sram_empty;
    reg [5:0]  write_address;
    reg [5:0]  read_address;
    reg        read_command;
    reg        read_data_valid;
    reg        load_from_sram;
    reg [1:0]  head_front;
    reg [1:0]  head_used;
    reg [1:0]  head_offset;
    reg [2:0]  head_left;
    reg [3:0]  head_sum_2;
    reg [3:0]  head_total;
    reg [2:0]  count_1;
    reg [2:0]  count_2;

    // Staging write
    // staging_start copies the fill position for the wide slot selects, so
    // that their fan-out stays off the route decision.

    // Each staging slot is clocked only when it is written
    wire [8*SLOT_BITS-1:0] staging;

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : staging_slot
            localparam [2:0] SLOT = slot_index;

            wire [2:0]           rank = SLOT - staging_start;
            wire [1:0]           source = in_source[2 * rank[1:0] +: 2];
            wire                 written = !in_drop && (rank < in_count);
            wire [SLOT_BITS-1:0] incoming = in_slots[SLOT_BITS * source +: SLOT_BITS];
            wire                 slot_clk;
            reg  [SLOT_BITS-1:0] slot_word;

            clock_gate u_slot_gate (
                .clk         (core_clk),
                .enable      (written),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_word <= incoming;
            end

            assign staging[SLOT_BITS * slot_index +: SLOT_BITS] = slot_word;
        end
    endgenerate

    wire [ENTRY_BITS-1:0] out_entry = out_half ? staging[ENTRY_BITS +: ENTRY_BITS] : staging[0 +: ENTRY_BITS];

    // Head entries form a ring of three: logical entry k is physical entry
    // front + k, so a take moves pointers and never entry contents. The
    // entry counts are kept in logical order, 0 for an empty entry.
    function [1:0] ring;
        input [1:0] front;
        input [1:0] step;
        reg   [2:0] sum;
        begin
            sum = {1'b0, front} + {1'b0, step};
            ring = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // Route of the half that left staging
    // We decide it in the cycle it leaves, with the take that the head
    // consumes in that cycle. Decided a cycle earlier, without that take, a
    // class drained at full rate finds the head full now and then, and once
    // an entry is in the SRAM the class stays there at the SRAM rate. A full
    // head frees an entry only when the take covers the first entry's slots.
    wire       reads_in_flight = read_command || read_data_valid;
    wire       room_now = (head_used != 2'd3) || ({1'b0, take_held} >= head_left);
    wire       bypass_now = out_valid && sram_empty && !reads_in_flight && room_now;
    wire       write_command = out_valid && !bypass_now;

    wire       load_valid = read_data_valid || bypass_now;
    wire [2:0] load_count = read_data_valid ? 3'd4 : out_count;
    wire [3:0] load_slots = load_valid ? {1'b0, load_count} : 4'd0;

    assign head_added = load_slots[2:0];

    // Head update and staging route for each take value
    // The head is kept as the slots left in logical entry 0, the slots up to
    // the end of entry 1 and up to the end of entry 2 (head_total), so a take
    // only compares and subtracts small registers. Everything that depends on
    // the take is worked out here for each of its four values, and the take
    // picks one at the registers.
    reg [1:0] used_by [0:3];
    reg [1:0] offset_by [0:3];
    reg [1:0] front_by [0:3];
    reg [2:0] left_0_by [0:3];
    reg [3:0] sum_2_by [0:3];
    reg [2:0] count_1_by [0:3];
    reg [2:0] count_2_by [0:3];
    reg [3:0] total_by [0:3];
    reg       flush_by [0:3];
    reg       write_by [0:3];
    reg       read_by [0:3];
    reg [6:0] sram_count_by [0:3];
    reg       sram_empty_by [0:3];

    wire [2:0] total_kept = {1'b0, fill_count} + in_count;
    wire [2:0] total = in_drop ? {1'b0, fill_count} : total_kept;
    wire       becomes_full = !in_drop && total_kept[2];
    wire       has_slots = in_drop ? (fill_count != 2'd0) : (total_kept != 3'd0);
    wire [6:0] sram_count_up = sram_count + 7'd1;
    wire [6:0] sram_count_down = sram_count - 7'd1;
    wire       sram_one = sram_count == 7'd1;

    integer   option;
    reg [3:0] option_wide;
    reg [1:0] shift;
    reg [1:0] consumed;
    reg [1:0] entries_after;
    reg [2:0] reserved;
    reg [2:0] left_0;
    reg [3:0] left_2;
    reg [3:0] left_total;
    reg       head_draining;
    reg       bypass_option;
    reg       load_option;
    reg [3:0] load_option_slots;

    always @(*) begin
        for (option = 0; option < 4; option = option + 1) begin
            option_wide = option[3:0];
            shift = {1'b0, option_wide >= {1'b0, head_left}} + {1'b0, option_wide >= head_sum_2} +
                    {1'b0, option_wide >= head_total};
            consumed = (shift > head_used) ? head_used : shift;
            entries_after = head_used - consumed;
            left_0 = head_left - option_wide[2:0];
            left_2 = head_sum_2 - option_wide;
            left_total = head_total - option_wide;
            bypass_option = out_valid && sram_empty && !reads_in_flight &&
                            ((head_used != 2'd3) || (option_wide >= {1'b0, head_left}));
            load_option = read_data_valid || bypass_option;
            load_option_slots = load_option ? {1'b0, load_count} : 4'd0;

            // Head state
            // With one entry left all slots are in it, and with none the
            // loaded entry is the whole head.
            front_by[option] = ring(head_front, consumed);
            used_by[option] = entries_after + {1'b0, load_option};
            total_by[option] = left_total + load_option_slots;
            case (consumed)
                2'd0: offset_by[option] = head_offset + option_wide[1:0];
                2'd1: offset_by[option] = option_wide[1:0] - head_left[1:0];
                2'd2: offset_by[option] = option_wide[1:0] - head_sum_2[1:0];
                default: offset_by[option] = 2'd0;
            endcase
            case (entries_after)
                2'd0: begin
                    offset_by[option] = 2'd0;
                    left_0_by[option] = load_option_slots[2:0];
                    sum_2_by[option] = load_option_slots;
                end
                2'd1: begin
                    left_0_by[option] = left_total[2:0];
                    sum_2_by[option] = total_by[option];
                end
                default: begin
                    left_0_by[option] = (consumed == 2'd0) ? left_0 : left_2[2:0];
                    sum_2_by[option] = (consumed == 2'd0) ? left_2 : left_total;
                end
            endcase
            count_1_by[option] = (consumed == 2'd0) ? count_1 : (consumed == 2'd1) ? count_2 : 3'd0;
            count_2_by[option] = (consumed == 2'd0) ? count_2 : 3'd0;
            if (load_option && (entries_after == 2'd1)) begin
                count_1_by[option] = load_count;
            end
            if (load_option && (entries_after == 2'd2)) begin
                count_2_by[option] = load_count;
            end

            // Flush of a partial half and the SRAM read
            // A half may pass the SRAM only when nothing is stored or being
            // read, so that entries keep their order. A partial half is
            // flushed while no other half is out and the last head entry
            // still holds up to three slots, because the take that may empty
            // it is not seen here until a cycle later. A read waits while a
            // half fills, so that the half's SRAM write next cycle finds the
            // port free.
            head_draining = (entries_after == 2'd0) || ((entries_after == 2'd1) && (left_total < 4'd4));
            flush_by[option] = !becomes_full && has_slots && sram_empty && !reads_in_flight && !out_valid &&
                               head_draining;
            write_by[option] = out_valid && !bypass_option;
            reserved = {1'b0, entries_after} + {2'd0, read_command} + {2'd0, read_data_valid};
            read_by[option] = !becomes_full && !sram_empty && (reserved < 3'd3);
            case ({write_by[option], read_by[option]})
                2'b10: begin
                    sram_count_by[option] = sram_count_up;
                    sram_empty_by[option] = 1'b0;
                end
                2'b01: begin
                    sram_count_by[option] = sram_count_down;
                    sram_empty_by[option] = sram_one;
                end
                default: begin
                    sram_count_by[option] = sram_count;
                    sram_empty_by[option] = sram_empty;
                end
            endcase
        end
    end

    wire flush = flush_by[take_held];
    wire read_now = read_by[take_held];

    always @(posedge core_clk) begin
        if (!reset_n) begin
            fill_half <= 1'b0;
            fill_count <= 2'd0;
            staging_start <= 3'd0;
            out_valid <= 1'b0;
            out_half <= 1'b0;
            out_count <= 3'd0;
        end else begin
            out_valid <= becomes_full || flush;
            out_half <= fill_half;
            out_count <= becomes_full ? 3'd4 : total;
            if (becomes_full || flush) begin
                fill_half <= !fill_half;
            end
            fill_count <= flush ? 2'd0 : total[1:0];
            staging_start <= {fill_half ^ (becomes_full || flush), flush ? 2'd0 : total[1:0]};
        end
    end

    // SRAM pair
    always @(posedge core_clk) begin
        if (!reset_n) begin
            sram_count <= 7'd0;
            sram_empty <= 1'b1;
            write_address <= 6'd0;
            read_address <= 6'd0;
            read_command <= 1'b0;
            read_data_valid <= 1'b0;
            load_from_sram <= 1'b0;
        end else begin
            sram_count <= sram_count_by[take_held];
            sram_empty <= sram_empty_by[take_held];
            read_command <= read_now;
            read_data_valid <= read_command;
            load_from_sram <= read_command;
            if (write_command) begin
                write_address <= write_address + 6'd1;
            end
            if (read_command) begin
                read_address <= read_address + 6'd1;
            end
        end
    end

    wire [2*SLOT_BITS-1:0] write_low = out_entry[0 +: 2*SLOT_BITS];
    wire [2*SLOT_BITS-1:0] write_high = out_entry[2*SLOT_BITS +: 2*SLOT_BITS];

    // The SRAM bits above the two slots are written as zero and never used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] read_low;
    wire [255:0] read_high;
    /* verilator lint_on UNUSEDSIGNAL */

    wire       sram_enable = write_command || read_command;
    wire       sram_write = write_command && !read_command;
    wire [5:0] sram_address = write_command ? write_address : read_address;

    sram_64x256 u_ram_low (
        .clk        (core_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({{HALF_PAD{1'b0}}, write_low}),
        .read_data  (read_low)
    );

    sram_64x256 u_ram_high (
        .clk        (core_clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({{HALF_PAD{1'b0}}, write_high}),
        .read_data  (read_high)
    );

    // Head state
    always @(posedge core_clk) begin
        if (!reset_n) begin
            head_front <= 2'd0;
            head_used <= 2'd0;
            head_offset <= 2'd0;
            head_left <= 3'd0;
            head_sum_2 <= 4'd0;
            head_total <= 4'd0;
            count_1 <= 3'd0;
            count_2 <= 3'd0;
        end else begin
            head_front <= front_by[take_held];
            head_used <= used_by[take_held];
            head_offset <= offset_by[take_held];
            head_left <= left_0_by[take_held];
            head_sum_2 <= sum_2_by[take_held];
            head_total <= total_by[take_held];
            count_1 <= count_1_by[take_held];
            count_2 <= count_2_by[take_held];
        end
    end

    // Entry slot of each of the three oldest slots, one-hot over entry * 4 + slot
    wire [11:0] position_select [0:2];

    genvar position_index;
    generate
        for (position_index = 0; position_index < 3; position_index = position_index + 1) begin : head_position
            localparam [3:0] POSITION = position_index;

            wire [1:0] logical = (POSITION < {1'b0, head_left}) ? 2'd0 : (POSITION < head_sum_2) ? 2'd1 : 2'd2;
            wire [1:0] physical = ring(head_front, logical);
            wire [1:0] slot = (logical == 2'd0) ? head_offset + POSITION[1:0] :
                              (logical == 2'd1) ? POSITION[1:0] - head_left[1:0] : POSITION[1:0] - head_sum_2[1:0];
            wire [3:0] index = {physical, slot};

            assign position_select[position_index] = 12'd1 << index;
        end
    endgenerate

    // Head entries are clocked only when loaded
    // A new entry always lands behind the last one, whatever this cycle takes.
    // load_from_sram copies read_data_valid for the wide load select.
    wire [ENTRY_BITS-1:0] load_entry = load_from_sram ? {read_high[2*SLOT_BITS-1:0], read_low[2*SLOT_BITS-1:0]} :
                                       out_entry;
    wire [1:0]            load_target = ring(head_front, head_used);
    wire [12*SLOT_BITS-1:0] head_slots;

    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 3; entry_index = entry_index + 1) begin : head_entry
            wire                  load_here = load_valid && (load_target == entry_index);
            wire                  entry_clk;
            reg  [ENTRY_BITS-1:0] entry_slots;

            clock_gate u_entry_gate (
                .clk         (core_clk),
                .enable      (load_here),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_slots <= load_entry;
            end

            assign head_slots[ENTRY_BITS * entry_index +: ENTRY_BITS] = entry_slots;
        end
    endgenerate

    // Read of the last take
    // The head has consumed the take before this one, so the slots of the
    // last take are its oldest positions, and channel k gets position
    // k - start_held. A channel that this class does not serve reads zero.
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (read_held),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < 3; channel_index = channel_index + 1) begin : channel_read
            localparam [1:0] CHANNEL = channel_index;

            wire [1:0]           position = CHANNEL - start_held;
            wire                 served = (CHANNEL >= start_held) && (position < take_held);
            wire [11:0]          slot_select = served ? position_select[position] : 12'd0;
            reg  [SLOT_BITS-1:0] slot_word;
            reg  [SLOT_BITS-1:0] word;
            reg                  word_valid;

            integer slot;

            always @(*) begin
                slot_word = {SLOT_BITS{1'b0}};
                for (slot = 0; slot < 12; slot = slot + 1) begin
                    if (slot_select[slot]) begin
                        slot_word = slot_word | head_slots[SLOT_BITS * slot +: SLOT_BITS];
                    end
                end
            end

            always @(posedge read_clk) begin
                word <= slot_word;
                word_valid <= served;
            end

            assign read_words[SLOT_BITS * channel_index +: SLOT_BITS] = word;
            assign read_valid[channel_index] = word_valid;
        end
    endgenerate

endmodule
