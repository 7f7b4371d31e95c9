// Drain of the four receive queues onto the three fabric channels
//
// Each cycle up to three slots are chosen from the queue heads, class by class
// in round-robin order, and a class gives only slots for which it holds a
// fabric credit. The chosen slots fill channels 0 upwards, oldest first. The
// channel registers hold their slots until the fabric is ready on every valid
// channel; a skid register catches the set chosen in that cycle, so the choice
// never waits on fab_rx_ready.
module rx_drain (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         scan_en,
    input  wire [1:0]   request_available,
    input  wire [1:0]   probe_available,
    input  wire [1:0]   response_available,
    input  wire [1:0]   data_available,
    input  wire [335:0] request_slots,
    input  wire [335:0] probe_slots,
    input  wire [335:0] response_slots,
    input  wire [341:0] data_slots,
    input  wire [1:0]   fab_rx_credit_req,
    input  wire [1:0]   fab_rx_credit_prb,
    input  wire [1:0]   fab_rx_credit_rsp,
    input  wire [1:0]   fab_rx_credit_dat,
    input  wire [2:0]   fab_rx_ready,
    output wire [1:0]   request_take,
    output wire [1:0]   probe_take,
    output wire [1:0]   response_take,
    output wire [1:0]   data_take,
    output wire [2:0]   fab_rx_valid,
    output wire [383:0] fab_rx_data,
    output reg  [7:0]   rx_slots_freed
);

    // Channel words of every head slot: slot, class, first, last
    wire [115:0] candidate [0:3][0:2];

    genvar position;
    generate
        for (position = 0; position < 3; position = position + 1) begin : candidates
            assign candidate[0][position] = {1'b1, 1'b1, 2'd0, request_slots[112 * position +: 112]};
            assign candidate[1][position] = {1'b1, 1'b1, 2'd1, probe_slots[112 * position +: 112]};
            assign candidate[2][position] = {1'b1, 1'b1, 2'd2, response_slots[112 * position +: 112]};
            assign candidate[3][position] = {data_slots[114 * position + 113], data_slots[114 * position + 112], 2'd3,
                                             data_slots[114 * position +: 112]};
        end
    endgenerate

    // Fabric credits, returned through a port register
    reg  [9:0] credit [0:3];
    reg  [1:0] credit_return [0:3];
    wire [1:0] queue_available [0:3];

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            credit_return[0] <= 2'd0;
            credit_return[1] <= 2'd0;
            credit_return[2] <= 2'd0;
            credit_return[3] <= 2'd0;
        end else begin
            credit_return[0] <= fab_rx_credit_req;
            credit_return[1] <= fab_rx_credit_prb;
            credit_return[2] <= fab_rx_credit_rsp;
            credit_return[3] <= fab_rx_credit_dat;
        end
    end

    assign queue_available[0] = request_available;
    assign queue_available[1] = probe_available;
    assign queue_available[2] = response_available;
    assign queue_available[3] = data_available;

    // Choice of this cycle's slots
    // Every class works out in parallel which classes come before it in this
    // cycle's round-robin order and takes what those leave of the three
    // channels, so the choice does not run through the classes one by one.
    reg  [1:0] round_robin;
    reg  [2:0] skid_valid;
    reg        choose;

    reg [1:0] limit [0:3];
    reg [1:0] class_take [0:3];
    reg [1:0] class_start [0:3];
    reg [2:0] ahead;
    reg       first [0:3];
    reg [1:0] first_class;

    integer class_number;
    integer other;

    always @(*) begin
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            limit[class_number] = (credit[class_number] < 10'd3) ? credit[class_number][1:0] : 2'd3;
            if (queue_available[class_number] < limit[class_number]) begin
                limit[class_number] = queue_available[class_number];
            end
            if (!choose) begin
                limit[class_number] = 2'd0;
            end
        end
        first_class = round_robin;
        for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
            ahead = 3'd0;
            first[class_number] = limit[class_number] != 2'd0;
            for (other = 0; other < 4; other = other + 1) begin
                if ((other[1:0] - round_robin) < (class_number[1:0] - round_robin)) begin
                    ahead = ahead + {1'b0, limit[other]};
                    if (ahead > 3'd3) begin
                        ahead = 3'd3;
                    end
                    if (limit[other] != 2'd0) begin
                        first[class_number] = 1'b0;
                    end
                end
            end
            class_start[class_number] = ahead[1:0];
            class_take[class_number] = (limit[class_number] > 2'd3 - ahead[1:0]) ? 2'd3 - ahead[1:0] : limit[class_number];
            if (first[class_number]) begin
                first_class = class_number[1:0];
            end
        end
    end

    assign request_take = class_take[0];
    assign probe_take = class_take[1];
    assign response_take = class_take[2];
    assign data_take = class_take[3];

    // Channel k gets slot k - start of the class whose range covers k
    reg [2:0]   new_valid;
    reg [115:0] new_word [0:2];

    integer channel;
    integer slot;

    always @(*) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            new_valid[channel] = 1'b0;
            new_word[channel] = 116'd0;
            for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
                for (slot = 0; slot <= channel; slot = slot + 1) begin
                    if ((class_start[class_number] == channel[1:0] - slot[1:0]) && (slot[1:0] < class_take[class_number])) begin
                        new_valid[channel] = 1'b1;
                        new_word[channel] = new_word[channel] | candidate[class_number][slot];
                    end
                end
            end
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            round_robin <= 2'd0;
            rx_slots_freed <= 8'd0;
            for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
                credit[class_number] <= 10'd0;
            end
        end else begin
            if (new_valid[0]) begin
                round_robin <= first_class + 2'd1;
            end
            rx_slots_freed <= {class_take[3], class_take[2], class_take[1], class_take[0]};
            for (class_number = 0; class_number < 4; class_number = class_number + 1) begin
                credit[class_number] <= credit[class_number] + {8'd0, credit_return[class_number]} -
                                        {8'd0, class_take[class_number]};
            end
        end
    end

    // Channel and skid registers
    reg [2:0]   out_valid;
    reg [115:0] out_word [0:2];
    reg [115:0] skid_word [0:2];

    assign fab_rx_valid = out_valid & {3{core_rst_n_sync}};

    wire transfer = (fab_rx_valid != 3'd0) && ((fab_rx_ready | ~fab_rx_valid) == 3'b111);
    wire out_free = (out_valid == 3'd0) || transfer;

    // choose is high while the skid register is empty, kept as its own flop
    // because it gates the whole choice.
    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            out_valid <= 3'd0;
            skid_valid <= 3'd0;
            choose <= 1'b1;
        end else if (out_free) begin
            out_valid <= choose ? new_valid : skid_valid;
            skid_valid <= 3'd0;
            choose <= 1'b1;
        end else if (choose) begin
            skid_valid <= new_valid;
            choose <= new_valid == 3'd0;
        end
    end

    wire out_clk;
    wire skid_clk;

    clock_gate u_out_gate (
        .clk         (core_clk),
        .enable      (out_free),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (!out_free && choose),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge out_clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            out_word[channel] <= choose ? new_word[channel] : skid_word[channel];
        end
    end

    always @(posedge skid_clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            skid_word[channel] <= new_word[channel];
        end
    end

    generate
        for (position = 0; position < 3; position = position + 1) begin : channel_data
            assign fab_rx_data[128 * position +: 128] = {12'd0, out_word[position]};
        end
    endgenerate

endmodule
