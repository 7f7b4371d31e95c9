// Credit-checked slot grant for the next sequenced frame (T0)
//
// One register stage holds the credit loop: for each class the remote credit
// count, the queued slot count and the read position in the head window, and
// the slots left of a data message in progress. Each cycle that message's
// continuation takes the first frame positions and the classes take the rest
// in rotating order, each limited by its queued slots and credits, a data
// message starting only with five of each. Limits and frame occupancy are
// thermometer codes, so a class's step is two gate levels. The new counts for
// every possible slot count are formed beside the allocation, which then only
// selects among them.
module tx_pack (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        link_up,
    input  wire        send_training,
    input  wire        link_restart,
    input  wire        replay_freeze,
    input  wire        pipeline_advance,
    input  wire        frames_ahead,
    input  wire        credits_waiting,
    input  wire [7:0]  oldest_seq,

    input  wire        rx_credit_valid,
    input  wire [11:0] rx_credit_return,

    // queues, 2 or 1 bits a class
    input  wire [7:0]  arrival_count,
    input  wire [3:0]  next_entry_ready,
    output wire [3:0]  window_advance,

    // grant for the payload select: one bit for each frame position, window
    // slot and queue, bit 4 * (7 * position + slot) + class, in two equal
    // copies for the low and high half of each slot
    output reg         grant_valid,
    output reg  [7:0]  grant_seq,
    output wire [111:0] grant_select_low,
    output wire [111:0] grant_select_high,

    // slots that left each queue, 3 bits a class
    output reg  [11:0] slots_freed,

    // classes that can be sent: link up and credit for a message
    output reg  [3:0]  class_sending
);

    localparam DATA = 3;

    // loop state
    reg  [8:0] credit [0:3];
    reg  [8:0] queued [0:3];
    reg  [2:0] position [0:3];
    reg  [2:0] data_left;
    reg  [3:0] continuation;
    reg  [2:0] discard_left;
    reg  [1:0] order;
    reg  [7:0] next_seq;

    // Count flags kept beside the counts: queued and credit above k slots,
    // and, for data, both at least data_left + 5.
    reg  [3:0] queued_above [0:3];
    reg  [3:0] credit_above [0:3];
    reg  [3:0] data_queued_ok;
    reg  [3:0] data_credit_ok;

    // The credit return is registered here, beside the counts.
    reg        return_valid;
    reg  [11:0] return_slots;

    wire       grant_free = !grant_valid || pipeline_advance;

    integer    class_index;
    integer    step;

    // ----------------------------------------------------------------
    // limits as thermometer codes: bit k set when more than k slots may go

    // Beyond the first window entry a class needs the next entry at hand,
    // and then the window moves on as the grant is committed.
    reg  [3:0] window_ok;
    reg  [3:0] limit [0:3];

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            window_ok[class_index] = !position[class_index][2] || next_entry_ready[class_index];
            for (step = 0; step < 4; step = step + 1) begin
                limit[class_index][step] = window_ok[class_index] && queued_above[class_index][step] && credit_above[class_index][step];
            end
        end
    end

    // A new data message needs its five slots and credits on top of the
    // continuation placed in this frame. It also waits until the data queue
    // has the entry after the window at hand: its rest may need the window
    // to move, and a frame cannot go out without the rest of a message.
    wire       data_start_ok = next_entry_ready[DATA] && (data_left != 3'd4) && data_queued_ok[data_left[1:0]] && data_credit_ok[data_left[1:0]];
    wire       continuation_ok = (data_left == 3'd0) || window_ok[DATA];

    // At most 255 frames may be numbered and not acknowledged, which is
    // tested as next_seq + 1 against oldest_seq to keep a subtraction out of
    // the loop. The allocation runs without this enable, which only gates
    // the commit.
    wire [7:0] seq_after = next_seq + 8'd1;
    wire       enable = link_up && !send_training && !replay_freeze && (seq_after != oldest_seq) && continuation_ok && (discard_left == 3'd0);

    // ----------------------------------------------------------------
    // allocation, one chain for each rotation of the class order

    reg  [3:0] claim_of [0:3][0:3];
    reg  [3:0] taken_of [0:3][0:3];
    reg  [3:0] occupied;
    reg  [3:0] reach;
    reg  [3:0] want;
    reg  [1:0] current;
    integer    rotation;
    integer    rank;
    integer    slot;

    always @(*) begin
        for (rotation = 0; rotation < 4; rotation = rotation + 1) begin
            occupied = continuation;
            for (rank = 0; rank < 4; rank = rank + 1) begin
                current = rotation[1:0] + rank[1:0];
                if (current == DATA[1:0]) begin
                    want = {4{data_start_ok}};
                end else begin
                    want = limit[current];
                end

                // The limit thermometer shifted to the first free position
                reach[0] = occupied[0] | (!occupied[0] & want[0]);
                reach[1] = occupied[1] | (!occupied[0] & want[1]) | (occupied[0] & !occupied[1] & want[0]);
                reach[2] = occupied[2] | (!occupied[0] & want[2]) | (occupied[0] & !occupied[1] & want[1]) | (occupied[1] & !occupied[2] & want[0]);
                reach[3] = occupied[3] | (!occupied[0] & want[3]) | (occupied[0] & !occupied[1] & want[2]) | (occupied[1] & !occupied[2] & want[1]) | (occupied[2] & !occupied[3] & want[0]);

                // slots taken, as a thermometer, from the free positions
                claim_of[rotation][current] = reach & ~occupied;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    taken_of[rotation][current][slot] = want[slot] && !occupied[3 - slot];
                end
                occupied = reach;
            end
        end
    end

    reg  [3:0] claim [0:3];
    reg  [3:0] taken_level [0:3];

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            claim[class_index] = claim_of[order][class_index];
            taken_level[class_index] = taken_of[order][class_index];
        end
    end

    // How many positions are taken does not depend on the order, so the
    // frame is full when the continuation and the limits add up to four,
    // which a tree of thermometer sums finds in fewer levels than the chain.
    function [3:0] sum_of;
        input [3:0] left;
        input [3:0] right;
        integer     above;
        integer     split;
        begin
            sum_of = left | right;
            for (above = 1; above < 4; above = above + 1) begin
                for (split = 0; split < above; split = split + 1) begin
                    if (left[split] && right[above - 1 - split]) begin
                        sum_of[above] = 1'b1;
                    end
                end
            end
        end
    endfunction

    wire [3:0] data_want = {4{data_start_ok}};
    wire [3:0] first_pair = sum_of(limit[0], limit[1]);
    wire [3:0] second_pair = sum_of(limit[2], data_want);
    wire [3:0] occupied_total = sum_of(sum_of(continuation, first_pair), second_pair);
    wire       filled = occupied_total[0];
    wire       full = occupied_total[3];

    function [2:0] count_of;
        input [3:0] run;
        begin
            count_of = {2'd0, run[0]} + {2'd0, run[1]} + {2'd0, run[2]} + {2'd0, run[3]};
        end
    endfunction

    // Slots of a data message cut off by a restart are dropped from the queue.
    // The grant register is freed late in the cycle by the advance of T1 to
    // T3, so every next value below is formed for all cases first, and
    // grant_free, pop and discard only pick among them at the end.
    wire [3:0] advance_ready = {position[3][2] && next_entry_ready[3], position[2][2] && next_entry_ready[2],
                                position[1][2] && next_entry_ready[1], position[0][2] && next_entry_ready[0]};

    assign window_advance = {4{grant_free}} & advance_ready;

    wire       discard_pending = (discard_left != 3'd0);
    wire       discard = discard_pending && (!position[DATA][2] || (grant_free && next_entry_ready[DATA]));

    // slot counts of the grant
    reg  [2:0] taken [0:3];
    wire [2:0] data_taken = count_of(claim[DATA] | continuation);

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            taken[class_index] = count_of(claim[class_index]);
        end
        taken[DATA] = data_taken;
    end

    // The same counts one-hot, straight from the thermometers, for the
    // selects of the loop update. Data adds the continuation to its own.
    reg  [4:0] taken_is [0:3];
    reg  [3:0] data_level;
    integer    part;

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            taken_is[class_index] = {taken_level[class_index][3], taken_level[class_index][2:0] & ~taken_level[class_index][3:1], !taken_level[class_index][0]};
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin
            data_level[slot] = continuation[slot] || taken_level[DATA][slot];
            for (part = 1; part <= slot; part = part + 1) begin
                if (continuation[part - 1] && taken_level[DATA][slot - part]) begin
                    data_level[slot] = 1'b1;
                end
            end
        end
        taken_is[DATA] = {data_level[3], data_level[2:0] & ~data_level[3:1], !data_level[0]};
    end

    wire [4:0] discard_is = 5'b00001 << discard_left;

    function [8:0] pick_count;
        input [4:0] is;
        input [8:0] value_0;
        input [8:0] value_1;
        input [8:0] value_2;
        input [8:0] value_3;
        input [8:0] value_4;
        begin
            pick_count = ({9{is[0]}} & value_0) | ({9{is[1]}} & value_1) | ({9{is[2]}} & value_2) | ({9{is[3]}} & value_3) | ({9{is[4]}} & value_4);
        end
    endfunction

    function [2:0] pick_place;
        input [4:0] is;
        input [2:0] value_0;
        input [2:0] value_1;
        input [2:0] value_2;
        input [2:0] value_3;
        input [2:0] value_4;
        begin
            pick_place = ({3{is[0]}} & value_0) | ({3{is[1]}} & value_1) | ({3{is[2]}} & value_2) | ({3{is[3]}} & value_3) | ({3{is[4]}} & value_4);
        end
    endfunction

    // Flags of a count after the slots taken: bit k set when the count is
    // at least k + low, low being 1 for the class limits and 5 for a data
    // start.
    function [3:0] above_after;
        input [4:0]   is;
        input [12:1]  at_least;
        input integer low;
        integer       flag;
        integer       gone;
        begin
            above_after = 4'd0;
            for (flag = 0; flag < 4; flag = flag + 1) begin
                for (gone = 0; gone < 5; gone = gone + 1) begin
                    if (is[gone] && at_least[flag + gone + low]) begin
                        above_after[flag] = 1'b1;
                    end
                end
            end
        end
    endfunction

    // Waiting credits go out in a frame of their own only when T1 to T3 are
    // empty. While frames are still ahead the link is busy, and a partial
    // frame would only take the place of a full one.
    wire       credit_frame = credits_waiting && !grant_valid && !frames_ahead;
    // While frames are ahead in T1 to T3 the link stays busy, so a grant
    // waits for four slots instead of sending a part frame in their place.
    wire       part_frame = filled && !frames_ahead;
    wire       commit_ready = enable && (full || part_frame || credit_frame);
    wire       commit = grant_free && commit_ready;

    // Slots leave the queues on a grant, or on a discard. The enable holds
    // off grants while a discard is pending, so the two never meet.
    wire       send = grant_free && enable && (full || !frames_ahead);
    wire       pop = send || discard;

    // ----------------------------------------------------------------
    // loop update: the counts after 0 to 4 slots are formed in parallel

    reg  [8:0] credit_base [0:3];
    reg  [8:0] queued_base [0:3];
    reg  [8:0] credit_after [0:3][0:4];
    reg  [8:0] queued_after [0:3][0:4];
    reg  [2:0] position_after [0:3][0:4];
    reg  [2:0] position_moved [0:3][0:4];
    integer    count;

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            credit_base[class_index] = credit[class_index] + ({9{return_valid}} & {6'd0, return_slots[3*class_index +: 3]});
            queued_base[class_index] = queued[class_index] + {7'd0, arrival_count[2*class_index +: 2]};
            for (count = 0; count < 5; count = count + 1) begin
                credit_after[class_index][count] = credit_base[class_index] - count;
                queued_after[class_index][count] = queued_base[class_index] - count;
                position_after[class_index][count] = position[class_index] + count;
                position_moved[class_index][count] = {1'b0, position[class_index][1:0]} + count;
            end
        end
    end

    // next counts and positions for a grant, and for data also for a discard
    reg  [8:0] credit_sent [0:3];
    reg  [8:0] queued_sent [0:3];
    reg  [2:0] position_sent [0:3];
    reg  [2:0] position_sent_moved [0:3];
    reg  [8:0] data_queued_discarded;
    reg  [2:0] data_position_discarded;
    reg  [2:0] data_position_discarded_moved;

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            credit_sent[class_index] = pick_count(taken_is[class_index], credit_after[class_index][0], credit_after[class_index][1],
                                                  credit_after[class_index][2], credit_after[class_index][3], credit_after[class_index][4]);
            queued_sent[class_index] = pick_count(taken_is[class_index], queued_after[class_index][0], queued_after[class_index][1],
                                                  queued_after[class_index][2], queued_after[class_index][3], queued_after[class_index][4]);
            position_sent[class_index] = pick_place(taken_is[class_index], position_after[class_index][0], position_after[class_index][1],
                                                    position_after[class_index][2], position_after[class_index][3], position_after[class_index][4]);
            position_sent_moved[class_index] = pick_place(taken_is[class_index], position_moved[class_index][0], position_moved[class_index][1],
                                                          position_moved[class_index][2], position_moved[class_index][3], position_moved[class_index][4]);
        end
        data_queued_discarded = pick_count(discard_is, queued_after[DATA][0], queued_after[DATA][1],
                                           queued_after[DATA][2], queued_after[DATA][3], queued_after[DATA][4]);
        data_position_discarded = pick_place(discard_is, position_after[DATA][0], position_after[DATA][1],
                                             position_after[DATA][2], position_after[DATA][3], position_after[DATA][4]);
        data_position_discarded_moved = pick_place(discard_is, position_moved[DATA][0], position_moved[DATA][1],
                                                   position_moved[DATA][2], position_moved[DATA][3], position_moved[DATA][4]);
    end

    // flags of the new counts: the base counts against every threshold, then
    // the threshold shifted by the slots taken
    reg  [12:1] queued_base_at_least [0:3];
    reg  [12:1] credit_base_at_least [0:3];
    reg  [3:0]  queued_above_sent [0:3];
    reg  [3:0]  credit_above_sent [0:3];
    reg  [3:0]  queued_above_discarded;
    reg  [3:0]  data_queued_ok_sent;
    reg  [3:0]  data_credit_ok_sent;
    reg  [3:0]  data_queued_ok_discarded;
    integer     level;

    // The queued flags compare the count before this cycle's arrivals and
    // are then shifted by the arrival count, so the arrivals from the
    // ingress registers skip the adder.
    reg  [12:0] queued_at_least [0:3];

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            for (level = 0; level < 13; level = level + 1) begin
                queued_at_least[class_index][level] = (queued[class_index] >= level);
            end
            case (arrival_count[2*class_index +: 2])
                2'd0: queued_base_at_least[class_index] = queued_at_least[class_index][12:1];
                2'd1: queued_base_at_least[class_index] = queued_at_least[class_index][11:0];
                2'd2: queued_base_at_least[class_index] = {queued_at_least[class_index][10:0], 1'b1};
                default: queued_base_at_least[class_index] = {queued_at_least[class_index][9:0], 2'b11};
            endcase
            for (level = 1; level < 13; level = level + 1) begin
                credit_base_at_least[class_index][level] = (credit_base[class_index] >= level);
            end
            queued_above_sent[class_index] = above_after(taken_is[class_index], queued_base_at_least[class_index], 1);
            credit_above_sent[class_index] = above_after(taken_is[class_index], credit_base_at_least[class_index], 1);
        end
        queued_above_discarded = above_after(discard_is, queued_base_at_least[DATA], 1);
        data_queued_ok_sent = above_after(taken_is[DATA], queued_base_at_least[DATA], 5);
        data_credit_ok_sent = above_after(taken_is[DATA], credit_base_at_least[DATA], 5);
        data_queued_ok_discarded = above_after(discard_is, queued_base_at_least[DATA], 5);
    end

    // A data message started in this frame always runs to its end, so the
    // rest left is 5 less the slots it took.
    wire [4:0] new_message_is = {taken_level[DATA][3], taken_level[DATA][2:0] & ~taken_level[DATA][3:1], !taken_level[DATA][0]};
    reg  [2:0] data_left_sent;
    integer    started;

    always @(*) begin
        data_left_sent = 3'd0;
        for (started = 1; started < 5; started = started + 1) begin
            if (new_message_is[started]) begin
                data_left_sent = 5 - started;
            end
        end
    end

    wire [2:0] data_left_next = commit ? data_left_sent : data_left;

    integer update_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                credit[update_index] <= 9'd0;
                queued[update_index] <= 9'd0;
                position[update_index] <= 3'd0;
            end
            data_left <= 3'd0;
            continuation <= 4'd0;
            discard_left <= 3'd0;
            order <= 2'd0;
            next_seq <= 8'd0;
            for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                queued_above[update_index] <= 4'd0;
                credit_above[update_index] <= 4'd0;
            end
            data_queued_ok <= 4'd0;
            data_credit_ok <= 4'd0;
            return_valid <= 1'b0;
            return_slots <= 12'd0;
        end else begin
            return_valid <= rx_credit_valid && !link_restart;
            return_slots <= rx_credit_return;

            // credits
            for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                if (link_restart) begin
                    credit[update_index] <= 9'd0;
                    credit_above[update_index] <= 4'd0;
                end else if (send) begin
                    credit[update_index] <= credit_sent[update_index];
                    credit_above[update_index] <= credit_above_sent[update_index];
                end else begin
                    credit[update_index] <= credit_base[update_index];
                    credit_above[update_index] <= credit_base_at_least[update_index][4:1];
                end
            end
            if (link_restart) begin
                data_credit_ok <= 4'd0;
            end else if (send) begin
                data_credit_ok <= data_credit_ok_sent;
            end else begin
                data_credit_ok <= credit_base_at_least[DATA][8:5];
            end

            // queued slots and window positions
            for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                if (pop) begin
                    queued[update_index] <= queued_sent[update_index];
                    queued_above[update_index] <= queued_above_sent[update_index];
                end else begin
                    queued[update_index] <= queued_base[update_index];
                    queued_above[update_index] <= queued_base_at_least[update_index][4:1];
                end

                // The window advance comes late, so it selects last.
                if (window_advance[update_index]) begin
                    position[update_index] <= pop ? position_sent_moved[update_index] : position_moved[update_index][0];
                end else begin
                    position[update_index] <= pop ? position_sent[update_index] : position[update_index];
                end
            end
            if (discard) begin
                queued[DATA] <= data_queued_discarded;
                queued_above[DATA] <= queued_above_discarded;
                data_queued_ok <= data_queued_ok_discarded;
                position[DATA] <= window_advance[DATA] ? data_position_discarded_moved : data_position_discarded;
            end else if (send) begin
                data_queued_ok <= data_queued_ok_sent;
            end else begin
                data_queued_ok <= queued_base_at_least[DATA][8:5];
            end

            // A restart drops the grant of its own cycle, so the rest of a data
            // message in progress, one started in that grant included, is
            // discarded from the queue.
            if (link_restart) begin
                data_left <= 3'd0;
                continuation <= 4'd0;
                // A grant is never made while slots are left to discard, so
                // the sum is only needed without one.
                if (commit) begin
                    discard_left <= data_left_sent;
                end else begin
                    discard_left <= discard ? data_left : discard_left + data_left;
                end
            end else begin
                data_left <= data_left_next;
                for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                    continuation[update_index] <= (data_left_next > update_index);
                end
                if (discard) begin
                    discard_left <= 3'd0;
                end
            end

            if (link_restart) begin
                next_seq <= 8'd0;
            end else if (commit) begin
                next_seq <= seq_after;
                order <= order + 2'd1;
            end
        end
    end
    // ----------------------------------------------------------------
    // grant register: positions of each run and its window offset, the
    // window slot of position p being p + offset

    function [2:0] first_of;
        input [2:0] run;
        begin
            if (run[0]) begin
                first_of = 3'd0;
            end else if (run[1]) begin
                first_of = 3'd1;
            end else if (run[2]) begin
                first_of = 3'd2;
            end else begin
                first_of = 3'd3;
            end
        end
    endfunction

    reg  [19:0] claim_word;
    reg  [14:0] offset_word;

    always @(*) begin
        for (class_index = 0; class_index < 3; class_index = class_index + 1) begin
            claim_word[4*class_index +: 4] = claim[class_index];
            offset_word[3*class_index +: 3] = {1'b0, position[class_index][1:0]} - first_of(claim[class_index][2:0]);
        end
        claim_word[15:12] = continuation;
        offset_word[11:9] = {1'b0, position[DATA][1:0]};
        claim_word[19:16] = claim[DATA];
        offset_word[14:12] = {1'b0, position[DATA][1:0]} + data_left - first_of(claim[DATA][2:0]);
    end

    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            grant_valid <= 1'b0;
        end else if (grant_free) begin
            grant_valid <= commit;
        end
    end

    // The selects are decoded here so that the wide payload select in T1
    // starts from one register a source instead of the compares of every run.
    // Position p takes window slot p + offset, offset -3 to 3, and the two
    // data runs both select the data queue.
    reg  [111:0] select_word;
    reg  [2:0]   slot_offset;
    integer      frame_position;
    integer      window_slot;
    integer      run;

    always @(*) begin
        select_word = 112'd0;
        for (frame_position = 0; frame_position < 4; frame_position = frame_position + 1) begin
            for (window_slot = 0; window_slot <= frame_position + 3; window_slot = window_slot + 1) begin
                slot_offset = window_slot[2:0] - frame_position[2:0];
                for (run = 0; run < 5; run = run + 1) begin
                    if (claim_word[4*run + frame_position] && (offset_word[3*run +: 3] == slot_offset)) begin
                        select_word[4*(7*frame_position + window_slot) + ((run > 3) ? 3 : run)] = 1'b1;
                    end
                end
            end
        end
    end

    // The grant register loads whenever it is free, so the late commit
    // stays off the enables of its 120 flops. What it holds without
    // grant_valid is never used, because T1 to T3 carry their own valid.
    always @(posedge clk) begin
        if (grant_free) begin
            grant_seq <= next_seq;
        end
    end

    // Position p can only take window slots 0 to p + 3, so the selects of
    // the higher slots are constant and get no flop. Each select drives 112
    // AND terms in T1, spread over the payload bus, so it is held twice and
    // each copy serves the half slots of one side.
    genvar select_position;
    genvar select_slot;
    generate
        for (select_position = 0; select_position < 4; select_position = select_position + 1) begin : select_held
            for (select_slot = 0; select_slot < 7; select_slot = select_slot + 1) begin : slot
                if (select_slot <= select_position + 3) begin : used
                    reg  [3:0] held_low;
                    reg  [3:0] held_high;

                    always @(posedge clk) begin
                        if (grant_free) begin
                            held_low <= select_word[4*(7*select_position + select_slot) +: 4];
                            held_high <= select_word[4*(7*select_position + select_slot) +: 4];
                        end
                    end

                    assign grant_select_low[4*(7*select_position + select_slot) +: 4] = held_low;
                    assign grant_select_high[4*(7*select_position + select_slot) +: 4] = held_high;
                end else begin : unused
                    assign grant_select_low[4*(7*select_position + select_slot) +: 4] = 4'd0;
                    assign grant_select_high[4*(7*select_position + select_slot) +: 4] = 4'd0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            class_sending <= 4'd0;
        end else begin
            for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                class_sending[update_index] <= link_up && !send_training && (credit[update_index] != 9'd0);
            end
            class_sending[DATA] <= link_up && !send_training && (credit[DATA] > 9'd4);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slots_freed <= 12'd0;
        end else begin
            for (update_index = 0; update_index < 4; update_index = update_index + 1) begin
                slots_freed[3*update_index +: 3] <= pop ? taken[update_index] : 3'd0;
            end
            if (discard) begin
                slots_freed[3*DATA +: 3] <= discard_left;
            end
        end
    end

endmodule
