// Drain of the four receive queues onto the three fabric channels
//
// Each cycle up to three slots are chosen from the queue heads in round-robin
// order of class, filling channels 0 upwards, and only against fabric credits.
// Each queue consumes its take a cycle later and reads the slots into word
// registers of its own, and the class words meet at the channel registers a
// cycle after that. A set leaves only on channels whose ready, taken in a port
// register, was high two cycles before the set shows, and two skid registers
// hold what is read meanwhile, so the choice never waits on the fabric.
module rx_drain (
    input  wire          core_clk,
    input  wire          core_rst_n_sync,
    input  wire          core_rst_n_next,
    input  wire          scan_en,
    input  wire [2:0]    request_added,
    input  wire [2:0]    probe_added,
    input  wire [2:0]    response_added,
    input  wire [2:0]    data_added,
    input  wire [335:0]  request_words,
    input  wire [335:0]  probe_words,
    input  wire [335:0]  response_words,
    input  wire [341:0]  data_words,
    input  wire [2:0]    request_valid,
    input  wire [2:0]    probe_valid,
    input  wire [2:0]    response_valid,
    input  wire [2:0]    data_valid,
    input  wire [1:0]    fab_rx_credit_req,
    input  wire [1:0]    fab_rx_credit_prb,
    input  wire [1:0]    fab_rx_credit_rsp,
    input  wire [1:0]    fab_rx_credit_dat,
    input  wire [2:0]    fab_rx_ready,
    output wire [1:0]    request_take,
    output wire [1:0]    probe_take,
    output wire [1:0]    response_take,
    output wire [1:0]    data_take,
    output wire [1:0]    request_start,
    output wire [1:0]    probe_start,
    output wire [1:0]    response_start,
    output wire [1:0]    data_start,
    output wire          read_enable,
    output wire [2:0]    fab_rx_valid,
    output wire [383:0]  fab_rx_data,
    output reg  [7:0]    rx_slots_freed
);

    // Local copy of the core reset, one stage behind the synchronizer
    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n_sync;
    end

    // Slots added to each head
    wire [2:0] queue_added [0:3];

    assign queue_added[0] = request_added;
    assign queue_added[1] = probe_added;
    assign queue_added[2] = response_added;
    assign queue_added[3] = data_added;

    // Fabric credits, returned through a port register
    // A second register carries the returns to the counts, so that the port
    // register can stay at the pins.
    reg [9:0] credit [0:3];
    reg [1:0] credit_port [0:3];
    reg [1:0] credit_return [0:3];

    always @(posedge core_clk) begin
        credit_port[0] <= fab_rx_credit_req;
        credit_port[1] <= fab_rx_credit_prb;
        credit_port[2] <= fab_rx_credit_rsp;
        credit_port[3] <= fab_rx_credit_dat;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            credit_return[0] <= 2'd0;
            credit_return[1] <= 2'd0;
            credit_return[2] <= 2'd0;
            credit_return[3] <= 2'd0;
        end else begin
            credit_return[0] <= credit_port[0];
            credit_return[1] <= credit_port[1];
            credit_return[2] <= credit_port[2];
            credit_return[3] <= credit_port[3];
        end
    end

    // Choice of this cycle's slots
    // Every class works out in parallel which classes come before it in this
    // cycle's round-robin order and takes what those leave of the three
    // channels, so the choice does not run through the classes one by one.
    // choose comes from the skid registers at the channel end and is applied
    // to the takes last, to keep that wire off the start of the choice.
    // The takes that close the loop to the counts are worked out from their
    // own copy of the class limits and round robin, and the takes sent to the
    // queues from another, so the long wires to the queues do not load the
    // loop.
    // A class limit, min(head slots, credit, 3), is held in a register, so
    // that both choices start from it. The sum behind it is formed a cycle
    // early, and the queue's added slots, which arrive last over their long
    // wire, only pick one of its values.
    reg [1:0] round_robin;
    reg [1:0] round_robin_copy;
    reg [1:0] take_limit [0:3];
    reg [1:0] take_limit_copy [0:3];
    wire      choose;
    reg [3:0] class_ready;

    reg [1:0] limit [0:3];
    reg [1:0] class_take [0:3];
    reg [1:0] class_start [0:3];
    reg [2:0] ahead;

    integer class_number;
    integer other;

    always @(*) begin
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            limit[class_number] = take_limit_copy[class_number];
        end
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            ahead = 3'd0;
            for (other = 0; other < 4; other = other + 1) begin
                if ((other[1:0] - round_robin_copy) < (class_number[1:0] - round_robin_copy)) begin
                    ahead = ahead + {1'b0, limit[other]};
                    if (ahead > 3'd3) begin
                        ahead = 3'd3;
                    end
                end
            end
            class_start[class_number] = ahead[1:0];
            class_take[class_number] = (limit[class_number] > 2'd3 - ahead[1:0]) ? 2'd3 - ahead[1:0] : limit[class_number];
        end
    end

    // Takes for the loop
    reg [1:0] loop_limit [0:3];
    reg [1:0] loop_take [0:3];
    reg [2:0] loop_ahead;

    always @(*) begin
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            loop_limit[class_number] = take_limit[class_number];
        end
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            loop_ahead = 3'd0;
            for (other = 0; other < 4; other = other + 1) begin
                if ((other[1:0] - round_robin) < (class_number[1:0] - round_robin)) begin
                    loop_ahead = loop_ahead + {1'b0, loop_limit[other]};
                    if (loop_ahead > 3'd3) begin
                        loop_ahead = 3'd3;
                    end
                end
            end
            loop_take[class_number] = (loop_limit[class_number] > 2'd3 - loop_ahead[1:0]) ? 2'd3 - loop_ahead[1:0] :
                                      loop_limit[class_number];
        end
    end

    // The queues and the freed slots get the same takes from the second copy,
    // so that the long wires to the queues stay off the loop.
    wire [1:0] chosen_take [0:3];
    wire [1:0] sent_take [0:3];
    wire [2:0] choice_valid;

    assign chosen_take[0] = choose ? loop_take[0] : 2'd0;
    assign chosen_take[1] = choose ? loop_take[1] : 2'd0;
    assign chosen_take[2] = choose ? loop_take[2] : 2'd0;
    assign chosen_take[3] = choose ? loop_take[3] : 2'd0;
    assign sent_take[0] = choose ? class_take[0] : 2'd0;
    assign sent_take[1] = choose ? class_take[1] : 2'd0;
    assign sent_take[2] = choose ? class_take[2] : 2'd0;
    assign sent_take[3] = choose ? class_take[3] : 2'd0;
    assign request_take = sent_take[0];
    assign probe_take = sent_take[1];
    assign response_take = sent_take[2];
    assign data_take = sent_take[3];
    assign request_start = class_start[0];
    assign probe_start = class_start[1];
    assign response_start = class_start[2];
    assign data_start = class_start[3];

    // Channels fill from channel 0 and end where the takes end
    // The takes add up to the sum of the class limits, capped at three, in
    // any round-robin order, so the valid bits skip the order.
    wire [3:0] limit_total = {2'd0, limit[0]} + {2'd0, limit[1]} + {2'd0, limit[2]} + {2'd0, limit[3]};

    assign choice_valid = {limit_total > 4'd2, limit_total > 4'd1, class_ready != 4'd0};
    assign read_enable = choose && choice_valid[0];

    // Credits and round robin
    // The new credit limit is worked out for every take first, because the
    // take comes last. A count of six or more leaves three after any take,
    // so only the low bits are added there.
    function [9:0] credit_add;
        input [9:0] value;
        input [3:0] delta;
        reg   [4:0] low;
        begin
            low = {2'd0, value[2:0]} + {delta[3], delta};
            case (low[4:3])
                2'b00: credit_add = {value[9:3], low[2:0]};
                2'b01: credit_add = {value[9:3] + 7'd1, low[2:0]};
                default: credit_add = {value[9:3] - 7'd1, low[2:0]};
            endcase
        end
    endfunction

    reg [1:0] limit_by [0:3][0:3];
    reg [9:0] credit_by [0:3][0:3];
    reg       credit_high;
    reg [3:0] credit_low;

    // Head slots of each queue, counted here as in the queue so that the
    // choice and its count stay together
    // The slots that a queue adds come from across the die, so they are
    // registered here first and join the count a cycle later. head_total
    // leaves out the last addition, which added_held holds.
    reg [2:0] added_held [0:3];
    reg [3:0] head_total [0:3];
    reg [3:0] total_added;
    reg [3:0] total_by [0:3][0:3];
    reg       big_by [0:3][0:3];

    // Next class limit for each count of added slots, the last entry for
    // three or more
    function [1:0] limit_of;
        input       big;
        input [1:0] low;
        input [1:0] credit_cap;
        input [1:0] added;
        reg   [2:0] sum;
        begin
            sum = {1'b0, low} + {1'b0, added};
            limit_of = (big || (sum > 3'd3) || (sum[1:0] > credit_cap)) ? credit_cap : sum[1:0];
        end
    endfunction

    reg [1:0] limit_after [0:3][0:3];

    // First class with a take
    // A class takes at least one slot exactly when it has a slot and a
    // credit, so the round robin and the read enable are formed from the
    // limit's zero test alone and skip the sums.
    reg [1:0] first_class;
    reg [1:0] candidate;

    always @(*) begin
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            class_ready[class_number] = take_limit_copy[class_number] != 2'd0;
        end
        first_class = round_robin_copy;
        for (other = 3; other >= 0; other = other - 1) begin
            candidate = round_robin_copy + other[1:0];
            if (class_ready[candidate]) begin
                first_class = candidate;
            end
        end
    end

    integer option;

    always @(*) begin
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            credit_high = (credit[class_number][9:3] != 7'd0) || (credit[class_number][2:1] == 2'b11);
            for (option = 0; option < 4; option = option + 1) begin
                credit_low = {1'b0, credit[class_number][2:0]} + {2'd0, credit_return[class_number]} - option[3:0];
                limit_by[class_number][option] = (credit_high || (credit_low > 4'd3)) ? 2'd3 : credit_low[1:0];
                credit_by[class_number][option] = credit_add(credit[class_number],
                                                              {2'd0, credit_return[class_number]} - option[3:0]);
                total_added = head_total[class_number] + {1'b0, added_held[class_number]};
                total_by[class_number][option] = total_added - option[3:0];
                big_by[class_number][option] = total_by[class_number][option] > 4'd2;
            end
            for (option = 0; option < 4; option = option + 1) begin
                limit_after[class_number][option] = limit_of(big_by[class_number][chosen_take[class_number]],
                                                             total_by[class_number][chosen_take[class_number]][1:0],
                                                             limit_by[class_number][chosen_take[class_number]],
                                                             option[1:0]);
            end
        end
    end

    // The added slots cross the die and have no reset, to keep the reset off
    // that wire. A queue adds none from the second cycle of a reset on.
    always @(posedge core_clk) begin
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            added_held[class_number] <= queue_added[class_number];
        end
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            round_robin <= 2'd0;
            round_robin_copy <= 2'd0;
            rx_slots_freed <= 8'd0;
            for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
                credit[class_number] <= 10'd0;
                take_limit[class_number] <= 2'd0;
                take_limit_copy[class_number] <= 2'd0;
                head_total[class_number] <= 4'd0;
            end
        end else begin
            if (choose && choice_valid[0]) begin
                round_robin <= first_class + 2'd1;
                round_robin_copy <= first_class + 2'd1;
            end
            rx_slots_freed <= {sent_take[3], sent_take[2], sent_take[1], sent_take[0]};
            for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
                credit[class_number] <= credit_by[class_number][chosen_take[class_number]];
                head_total[class_number] <= total_by[class_number][chosen_take[class_number]];
                if (queue_added[class_number] > 3'd2) begin
                    take_limit[class_number] <= limit_after[class_number][3];
                    take_limit_copy[class_number] <= limit_after[class_number][3];
                end else begin
                    take_limit[class_number] <= limit_after[class_number][queue_added[class_number][1:0]];
                    take_limit_copy[class_number] <= limit_after[class_number][queue_added[class_number][1:0]];
                end
            end
        end
    end

    // Read register, valid for the queues' read of this choice
    reg [2:0] select_valid;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            select_valid <= 3'd0;
        end else begin
            select_valid <= choose ? choice_valid : 3'd0;
        end
    end

    wire read_held = select_valid[0];

    // Channel words, the OR of the four class words
    // A class word is zero on a channel that its class does not serve. The
    // class field and the first and last flags of the single-slot classes
    // are formed here from the word valid bits.
    wire [115:0] read_word [0:2];

    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < 3; channel_index = channel_index + 1) begin : channel_merge
            wire request_here = request_valid[channel_index];
            wire probe_here = probe_valid[channel_index];
            wire response_here = response_valid[channel_index];
            wire data_here = data_valid[channel_index];
            wire single_here = request_here || probe_here || response_here;

            wire [111:0] request_slot = request_words[112 * channel_index +: 112];
            wire [111:0] probe_slot = probe_words[112 * channel_index +: 112];
            wire [111:0] response_slot = response_words[112 * channel_index +: 112];
            wire [113:0] data_slot = data_words[114 * channel_index +: 114];

            assign read_word[channel_index] = {single_here | data_slot[113], single_here | data_slot[112],
                                               response_here | data_here, probe_here | data_here,
                                               request_slot | probe_slot | response_slot | data_slot[111:0]};
        end
    endgenerate

    // Channel register, two skid registers and the class words, oldest first
    // The channel register is loaded only with a set that moves, and is empty
    // otherwise. The class words move on whenever a skid register is free,
    // and they hold only while both skid registers are full, when no select
    // is on its way.
    reg [2:0]   out_valid;
    reg [2:0]   skid_valid;
    reg [2:0]   spare_valid;
    reg [2:0]   read_valid;
    reg [115:0] out_word [0:2];
    reg [115:0] skid_word [0:2];
    reg [115:0] spare_word [0:2];
    reg [2:0]   ready_port;

    integer channel;

    assign fab_rx_valid = out_valid;

    // ready port register
    always @(posedge core_clk) begin
        ready_port <= fab_rx_ready;
    end

    wire skid_held = skid_valid[0];
    wire spare_held = spare_valid[0];
    wire word_held = read_valid[0];

    // The oldest set moves when every channel it needs was ready in the
    // cycle before, so its valid bits show two cycles after that ready.
    wire [2:0] head_valid = skid_held ? skid_valid : read_valid;
    wire       send = head_valid[0] && ((ready_port | ~head_valid) == 3'b111);

    // A new choice is made only where the registers behind the channel
    // register can take it even if no set moves from now on.
    wire [2:0] sets_held = {2'd0, skid_held} + {2'd0, spare_held} + {2'd0, word_held} + {2'd0, read_held};

    assign choose = sets_held < 3'd3;

    // Next valid bits with a set sent and held, picked last
    wire [2:0] skid_valid_sent = spare_held ? spare_valid : skid_held ? read_valid : 3'd0;
    wire [2:0] spare_valid_sent = spare_held ? read_valid : 3'd0;
    wire [2:0] skid_valid_held = skid_held ? skid_valid : read_valid;
    wire [2:0] spare_valid_held = (skid_held && !spare_held) ? read_valid : spare_valid;
    wire [2:0] read_valid_held = (spare_held && word_held) ? read_valid : select_valid;

    // The channel valid register drives its pins, so it clears on the edge
    // at which the synchronized core reset falls, two cycles ahead of the
    // rest of the drain.
    always @(posedge core_clk) begin
        if (!reset_n || !core_rst_n_next) begin
            out_valid <= 3'd0;
        end else begin
            out_valid <= send ? head_valid : 3'd0;
        end
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            skid_valid <= 3'd0;
            spare_valid <= 3'd0;
            read_valid <= 3'd0;
        end else begin
            skid_valid <= send ? skid_valid_sent : skid_valid_held;
            spare_valid <= send ? spare_valid_sent : spare_valid_held;
            read_valid <= send ? select_valid : read_valid_held;
        end
    end

    wire out_clk;
    wire skid_clk;
    wire spare_clk;

    clock_gate u_out_gate (
        .clk         (core_clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (send ? skid_held : (!skid_held && word_held)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    clock_gate u_spare_gate (
        .clk         (core_clk),
        .enable      (word_held && (send ? spare_held : (skid_held && !spare_held))),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge out_clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            out_word[channel] <= skid_held ? skid_word[channel] : read_word[channel];
        end
    end

    always @(posedge skid_clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            skid_word[channel] <= spare_held ? spare_word[channel] : read_word[channel];
        end
    end

    always @(posedge spare_clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            spare_word[channel] <= read_word[channel];
        end
    end

    generate
        for (channel_index = 0; channel_index < 3; channel_index = channel_index + 1) begin : channel_data
            assign fab_rx_data[128 * channel_index +: 128] = {12'd0, out_word[channel_index]};
        end
    endgenerate

endmodule
