// Fabric channels to the four transmit queues
//
// The three channels are registered at the port. In the next cycle each slot
// is given its class queue and its position in that queue's fill entry,
// channel 0 first, and the first slot of every message gets its type code in
// bits [2:0]; this routing is registered, and each queue position then picks
// its slot from the three channels by a one-hot select. Data slots are
// counted in fives, so only every fifth one is a message header.
module tx_ingress (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [2:0]    fab_tx_valid,
    input  wire [383:0]  fab_tx_data,
    output wire [2:0]    fab_tx_ready,

    // per class: position written, position in the next entry, slot data
    output reg  [15:0]   queue_write,
    output reg  [15:0]   queue_next,
    output reg  [1791:0] queue_data,
    output reg  [7:0]    arrival_count
);

    localparam [2:0] TYPE_DATA = 3'd4;

    assign fab_tx_ready = {3{rst_n}};

    // port registers
    reg  [2:0]   port_valid;
    reg  [113:0] port_word [0:2];
    integer      channel;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 3'd0;
        end else begin
            port_valid <= fab_tx_valid;
        end
    end

    always @(posedge clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            port_word[channel] <= fab_tx_data[128*channel +: 114];
        end
    end

    // fill position of each class and place in the current data message
    reg  [1:0]   fill_position [0:3];
    reg  [2:0]   data_place;

    // routing
    reg  [1:0]   class_of [0:2];
    reg  [1:0]   rank [0:2];
    reg  [111:0] slot_word [0:2];
    reg  [15:0]  hit [0:2];
    reg  [2:0]   next_of;
    reg  [7:0]   count;
    reg  [2:0]   place;
    reg  [2:0]   target;
    reg  [2:0]   data_place_next;
    integer      earlier;
    integer      class_index;

    always @(*) begin
        count = 8'd0;
        place = 3'd0;
        target = 3'd0;
        for (channel = 0; channel < 3; channel = channel + 1) begin
            class_of[channel] = port_word[channel][113:112];
            rank[channel] = 2'd0;
            for (earlier = 0; earlier < channel; earlier = earlier + 1) begin
                if (port_valid[earlier] && (class_of[earlier] == class_of[channel])) begin
                    rank[channel] = rank[channel] + 2'd1;
                end
            end

            // type code on the first slot of a message
            slot_word[channel] = port_word[channel][111:0];
            if (class_of[channel] == 2'd3) begin
                place = data_place + {1'b0, rank[channel]};
                if (place >= 3'd5) begin
                    place = place - 3'd5;
                end
                if (place == 3'd0) begin
                    slot_word[channel][2:0] = TYPE_DATA;
                end
            end else begin
                slot_word[channel][2:0] = {1'b0, class_of[channel]} + 3'd1;
            end

            target = {1'b0, fill_position[class_of[channel]]} + {1'b0, rank[channel]};
            hit[channel] = 16'd0;
            hit[channel][{class_of[channel], target[1:0]}] = port_valid[channel];
            next_of[channel] = target[2];
            if (port_valid[channel]) begin
                count[2*class_of[channel] +: 2] = count[2*class_of[channel] +: 2] + 2'd1;
            end
        end
        data_place_next = data_place + {1'b0, count[7:6]};
        if (data_place_next >= 3'd5) begin
            data_place_next = data_place_next - 3'd5;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                fill_position[class_index] <= 2'd0;
            end
            data_place <= 3'd0;
        end else begin
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                fill_position[class_index] <= fill_position[class_index] + count[2*class_index +: 2];
            end
            data_place <= data_place_next;
        end
    end

    // routing registers
    reg  [15:0]  route_hit [0:2];
    reg  [2:0]   route_next;
    reg  [111:0] route_slot [0:2];

    always @(posedge clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            if (!rst_n) begin
                route_hit[channel] <= 16'd0;
            end else begin
                route_hit[channel] <= hit[channel];
            end
            route_next[channel] <= next_of[channel];
            route_slot[channel] <= slot_word[channel];
        end
        if (!rst_n) begin
            arrival_count <= 8'd0;
        end else begin
            arrival_count <= count;
        end
    end

    // Each queue position is hit by one channel at most.
    integer slot_index;

    always @(*) begin
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin
            queue_write[slot_index] = route_hit[0][slot_index] || route_hit[1][slot_index] || route_hit[2][slot_index];
            queue_next[slot_index] = (route_hit[0][slot_index] && route_next[0]) || (route_hit[1][slot_index] && route_next[1]) || (route_hit[2][slot_index] && route_next[2]);
            queue_data[112*slot_index +: 112] = ({112{route_hit[0][slot_index]}} & route_slot[0]) | ({112{route_hit[1][slot_index]}} & route_slot[1]) | ({112{route_hit[2][slot_index]}} & route_slot[2]);
        end
    end

endmodule
