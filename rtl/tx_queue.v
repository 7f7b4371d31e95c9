// Transmit queue of one class: 256 slots in entries of four
//
// The head window is two entry registers, the entry holding the read position
// and the next one. Behind it a staging register collects the fill entry, and
// a completed entry behind the window is copied to one of two spare registers,
// from which it is written to the SRAM pair in the next cycle. While the fill
// entry is near the window, the window refills from staging or a spare, so a
// class sent as fast as it arrives never waits for an SRAM read. Further back
// the window refills from the SRAM read data, which runs one entry ahead, or
// with READ_KEEP from a keep register that holds the next entry while the
// read data takes the one after.
module tx_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n_next,
    input  wire         scan_en,

    // slots from tx_ingress, placed at their entry position
    input  wire [3:0]   in_write,
    input  wire [3:0]   in_next,
    input  wire [447:0] in_data,

    // head window
    input  wire         window_advance,
    output reg          next_entry_ready,
    output wire [895:0] window,

    // fabric credits
    input  wire [2:0]   slots_freed,
    input  wire [4:0]   sent_recent,
    input  wire [1:0]   link_width,
    input  wire         class_sending,
    output reg  [2:0]   fabric_credit
);

    parameter PACING_BASE = 12;
    parameter PACING_DEEP = 16;
    parameter PACING_SRAM_SHARE = 13;
    // least share at x16 that the ceiling assumes, 0 for none
    parameter PACING_SHARE_FLOOR = 0;
    parameter PACING_CYCLES = 6;
    // slots the link carries at x16 in PACING_CYCLES cycles
    parameter PACING_LINK = 16;
    // keep register for the next entry, so that SRAM reads can follow each other
    parameter READ_KEEP = 0;

    reg  [6:0]   fill_entry;
    reg  [6:0]   base_entry;
    wire [447:0] head_first;
    wire [447:0] head_second;
    wire [447:0] staging;
    wire [447:0] spare_0;
    wire [447:0] spare_1;

    // Fill entry distance from the window base, with flags for the near
    // places so that the window advance only steers multiplexers.
    reg  [6:0]   fill_distance;
    reg  [4:0]   fill_at;

    // spares holding the entry at distance 2 or 3
    reg  [1:0]   spare_at_2;
    reg  [1:0]   spare_at_3;

    reg          write_pending;
    reg  [3:0]   write_spare;
    reg  [5:0]   write_entry;
    reg          read_request;
    reg          read_far;
    reg  [5:0]   read_entry;
    reg  [1:0]   read_out_place;
    wire [447:0] read_out;
    reg          kept_valid;
    wire [447:0] kept_entry;
    wire [447:0] ram_side = kept_valid ? kept_entry : read_out;

    wire         advance = window_advance;
    wire         complete = in_write[3] && !in_next[3];

    // fill entry place after this cycle's advance
    wire         place_0 = advance ? fill_at[1] : fill_at[0];
    wire         place_1 = advance ? fill_at[2] : fill_at[1];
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
            first_takes_slot[slot] = to_fill[slot] && (fill_at[0] || fill_at[1]);
            second_takes_slot[slot] = in_write[slot] && (in_next[slot] ? (fill_at[0] || fill_at[1]) : (fill_at[1] || fill_at[2]));
        end
    end

    // An entry that completes at distance 2 or more is copied to a spare
    // with the slots that complete it. The copy does not wait for the window:
    // at distance 2 with an advance the entry also goes into the head, and
    // the spare copy and its SRAM write are simply not used. Without an
    // advance the copy goes to the spare that holds neither the next entry
    // nor the one after, else to the one with the entry after. With an
    // advance the next entry moves into the head, so the copy goes to the
    // spare that does not hold the entry after. The late advance so reaches
    // the spare clock enables, as it reaches those of the head.
    wire         capture = complete && !fill_at[0] && !fill_at[1];
    wire         capture_spare_hold = spare_at_2[0] || (spare_at_3[0] && !spare_at_2[1]);
    wire         capture_spare_move = spare_at_3[0];
    wire [1:0]   capture_hold = {capture && capture_spare_hold, capture && !capture_spare_hold};
    wire [1:0]   capture_move = {capture && capture_spare_move, capture && !capture_spare_move};
    wire         capture_spare = advance ? capture_spare_move : capture_spare_hold;
    wire [1:0]   capture_to = advance ? capture_move : capture_hold;
    wire         from_staging = fill_at[2];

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
            wire        spare_0_clk;
            wire        spare_1_clk;
            reg [111:0] first;
            reg [111:0] second;
            reg [111:0] fill;
            reg [111:0] copy_0;
            reg [111:0] copy_1;

            clock_gate u_first_gate (
                .clk         (clk),
                .enable      (advance || to_first[position] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (first_clk)
            );

            clock_gate u_second_gate (
                .clk         (clk),
                .enable      (advance || to_second[position] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (second_clk)
            );

            clock_gate u_staging_gate (
                .clk         (clk),
                .enable      (to_staging[position] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (staging_clk)
            );

            clock_gate u_spare_0_gate (
                .clk         (clk),
                .enable      (capture_to[0] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (spare_0_clk)
            );

            clock_gate u_spare_1_gate (
                .clk         (clk),
                .enable      (capture_to[1] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (spare_1_clk)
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
                end else if (spare_at_2[0]) begin
                    second <= copy_0;
                end else if (spare_at_2[1]) begin
                    second <= copy_1;
                end else begin
                    second <= ram_side[112*position +: 112];
                end
            end

            always @(posedge staging_clk) begin
                fill <= in_data[112*position +: 112];
            end

            always @(posedge spare_0_clk) begin
                copy_0 <= merged[112*position +: 112];
            end

            always @(posedge spare_1_clk) begin
                copy_1 <= merged[112*position +: 112];
            end

            assign head_first[112*position +: 112] = first;
            assign head_second[112*position +: 112] = second;
            assign staging[112*position +: 112] = fill;
            assign spare_0[112*position +: 112] = copy_0;
            assign spare_1[112*position +: 112] = copy_1;
        end
    endgenerate

    // ----------------------------------------------------------------
    // Read ahead. Once the next entry is at hand in a spare, the one after it
    // is requested. The read data place is 2 for the next entry, 3 for the
    // one after, and 0 when it holds neither. A read that would replace the
    // next entry in the read data waits until the window has moved, so the
    // SRAM enable comes from registers alone and the window advance, which
    // arrives late in the cycle, only selects between the values formed for
    // a cycle with and without it. With the keep register such a read goes
    // ahead, and the keep register takes the next entry unless the window
    // moves.

    wire         read_fire = read_request && !write_pending && (READ_KEEP ? !kept_valid : (read_out_place != 2'd2));
    wire         read_past = read_fire && (read_out_place == 2'd2);
    wire         hold_kept = kept_valid || read_past;
    wire [1:0]   request_place = read_far ? 2'd3 : 2'd2;
    wire [1:0]   hold_place = read_fire ? request_place : read_out_place;
    wire [1:0]   move_place = (hold_place == 2'd3) ? 2'd2 : 2'd0;

    wire [6:0]   hold_distance = fill_distance + {6'd0, complete};
    wire [6:0]   move_distance = hold_distance - 7'd1;

    reg  [1:0]   hold_spare_2;
    reg  [1:0]   hold_spare_3;
    reg  [1:0]   move_spare_2;
    reg  [1:0]   move_spare_3;
    integer      copy;

    always @(*) begin
        for (copy = 0; copy < 2; copy = copy + 1) begin
            hold_spare_2[copy] = capture_hold[copy] ? fill_at[2] : spare_at_2[copy];
            hold_spare_3[copy] = capture_hold[copy] ? fill_at[3] : spare_at_3[copy];
            move_spare_2[copy] = capture_move[copy] ? fill_at[3] : spare_at_3[copy];
            move_spare_3[copy] = capture_move[copy] && fill_at[4];
        end
    end

    wire         hold_next_ram = (hold_distance > 7'd2) && (hold_spare_2 == 2'd0);
    wire         hold_after_ram = (hold_distance > 7'd3) && (hold_spare_3 == 2'd0);
    wire         move_next_ram = (move_distance > 7'd2) && (move_spare_2 == 2'd0);
    wire         move_after_ram = (move_distance > 7'd3) && (move_spare_3 == 2'd0);

    wire         hold_next_ready = !hold_next_ram || (hold_place == 2'd2) || hold_kept;
    wire         hold_after_ready = !hold_after_ram || (hold_place == 2'd3);
    wire         move_next_ready = !move_next_ram || (move_place == 2'd2);
    wire         move_after_ready = !move_after_ram || (move_place == 2'd3);

    wire         hold_request = !hold_next_ready || !hold_after_ready;
    wire         move_request = !move_next_ready || !move_after_ready;

    wire [5:0]   entry_2 = base_entry[5:0] + 6'd2;
    wire [5:0]   entry_3 = base_entry[5:0] + 6'd3;
    wire [5:0]   entry_4 = base_entry[5:0] + 6'd4;

    reg  [4:0]   fill_at_hold;
    reg  [4:0]   fill_at_move;
    integer      place;

    always @(*) begin
        for (place = 0; place < 5; place = place + 1) begin
            fill_at_hold[place] = (hold_distance == place);
            fill_at_move[place] = (move_distance == place);
        end
    end

    // every entry in registers, the fill entry in staging at the latest
    wire         fill_near = fill_at[0] || fill_at[1] || fill_at[2] || (fill_at[3] && (spare_at_2 != 2'd0)) ||
                             (fill_at[4] && (spare_at_2 != 2'd0) && (spare_at_3 != 2'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_entry <= 7'd0;
            base_entry <= 7'd0;
            fill_distance <= 7'd0;
            fill_at <= 5'b00001;
            spare_at_2 <= 2'd0;
            spare_at_3 <= 2'd0;
            write_pending <= 1'b0;
            read_request <= 1'b0;
            read_far <= 1'b0;
            read_out_place <= 2'd0;
            next_entry_ready <= 1'b1;
            kept_valid <= 1'b0;
        end else begin
            kept_valid <= !advance && hold_kept;
            fill_entry <= fill_entry + {6'd0, complete};
            base_entry <= base_entry + {6'd0, advance};
            write_pending <= capture;
            if (advance) begin
                fill_distance <= move_distance;
                fill_at <= fill_at_move;
                spare_at_2 <= move_spare_2;
                spare_at_3 <= move_spare_3;
                read_request <= move_request;
                read_far <= move_next_ready;
                read_out_place <= move_place;
                next_entry_ready <= move_next_ready;
            end else begin
                fill_distance <= hold_distance;
                fill_at <= fill_at_hold;
                spare_at_2 <= hold_spare_2;
                spare_at_3 <= hold_spare_3;
                read_request <= hold_request;
                read_far <= hold_next_ready;
                read_out_place <= hold_place;
                next_entry_ready <= hold_next_ready;
            end
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            write_entry <= fill_entry[5:0];
            write_spare <= {4{capture_spare}};
        end
        if (advance) begin
            read_entry <= move_next_ready ? entry_4 : entry_3;
        end else begin
            read_entry <= hold_next_ready ? entry_3 : entry_2;
        end
    end

    // SRAM pair, one address for both halves; the write comes from a spare
    wire [5:0]   ram_address = write_pending ? write_entry : read_entry;
    // one select copy a slot, for the fanout
    reg  [447:0] ram_write_data;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            ram_write_data[112*slot +: 112] = write_spare[slot] ? spare_1[112*slot +: 112] : spare_0[112*slot +: 112];
        end
    end
    wire         ram_enable = write_pending || read_fire;
    wire [255:0] low_read;
    wire [255:0] high_read;

    sram_64x256 u_ram_low (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (write_pending),
        .address    (ram_address),
        .write_data ({32'd0, ram_write_data[223:0]}),
        .read_data  (low_read)
    );

    sram_64x256 u_ram_high (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (write_pending),
        .address    (ram_address),
        .write_data ({32'd0, ram_write_data[447:224]}),
        .read_data  (high_read)
    );

    assign read_out = {high_read[223:0], low_read[223:0]};

    generate
        if (READ_KEEP) begin : read_keep
            wire        keep_clk;
            reg [447:0] entry;

            clock_gate u_keep_gate (
                .clk         (clk),
                .enable      ((read_past && !advance) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (keep_clk)
            );

            always @(posedge keep_clk) begin
                entry <= read_out;
            end

            assign kept_entry = entry;
        end else begin : read_no_keep
            assign kept_entry = 448'd0;
        end
    endgenerate
    assign window = {head_second, head_first};

    // ----------------------------------------------------------------
    // Fabric credits. Granted credits count until their slots leave the
    // queue. While the class is being sent they are held to a few slots more
    // than the link could have carried of it over the last cycles, that is
    // the link's slots less those the other classes took, which is what the
    // credit loop holds at that rate. The class so stays in the registers
    // whether it has the whole link or a share of it. Otherwise the whole
    // queue may be granted.
    //
    // The class's own sent slots are not the measure: a class that paused
    // for want of slots would lower its own ceiling, and the pause came back
    // one credit round trip later.

    reg  [8:0]   outstanding;
    reg  [2:0]   freed_history [0:PACING_CYCLES-1];
    reg  [5:0]   freed_recent;
    integer      age;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (age = 0; age < PACING_CYCLES; age = age + 1) begin
                freed_history[age] <= 3'd0;
            end
            freed_recent <= 6'd0;
        end else begin
            freed_history[0] <= slots_freed;
            for (age = 1; age < PACING_CYCLES; age = age + 1) begin
                freed_history[age] <= freed_history[age-1];
            end
            freed_recent <= freed_recent + {3'd0, slots_freed} - {3'd0, freed_history[PACING_CYCLES-1]};
        end
    end

    wire [5:0]   others_recent = {1'b0, sent_recent} - freed_recent;
    wire [5:0]   link_recent = PACING_LINK >> link_width;
    wire [5:0]   left_measured = (others_recent < link_recent) ? link_recent - others_recent : 6'd0;

    // The data queue needs up to nine slots queued to start a message, and
    // the other classes may hand it the whole link within a credit round
    // trip. Its ceiling therefore assumes at least a floor share, the one
    // data has with equal numbers of messages in each class, so that it
    // still holds a message when the others stop.
    wire [5:0]   share_floor = PACING_SHARE_FLOOR >> link_width;
    wire [5:0]   left_recent = (left_measured < share_floor) ? share_floor : left_measured;

    // The ceiling is the limit on outstanding credits, and every cycle
    // grants what is left below it, up to four, so the outstanding count
    // stays at the limit rather than up to four slots below it.
    reg  [8:0]   ceiling;

    // An entry waits in the SRAMs once the fill entry has gone past the
    // registers. Grants then go on against a low ceiling rather than stop,
    // so that the queue drains back into its registers without running dry
    // one credit round trip later. A class whose share the SRAMs can stream
    // (about 12 slots in 6 cycles) keeps its usual ceiling.
    always @(posedge clk) begin
        if (!rst_n) begin
            ceiling <= 9'd0;
        end else if (!class_sending) begin
            ceiling <= 9'd256;
        end else begin
            ceiling <= (fill_near || (left_recent <= PACING_SRAM_SHARE)) ? PACING_BASE + {3'd0, left_recent} : PACING_DEEP;
        end
    end

    wire [8:0]   room = (outstanding < ceiling) ? ceiling - outstanding : 9'd0;
    wire [2:0]   grant_count = (room > 9'd4) ? 3'd4 : room[2:0];
    wire [8:0]   kept = outstanding - {6'd0, slots_freed};

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 9'd0;
            fabric_credit <= 3'd0;
        end else begin
            outstanding <= kept + {6'd0, grant_count};
            // The credit register drives its pins, so it clears on the edge
            // at which the synchronized core reset falls, two cycles ahead
            // of the queue.
            fabric_credit <= port_rst_n_next ? grant_count : 3'd0;
        end
    end

endmodule
