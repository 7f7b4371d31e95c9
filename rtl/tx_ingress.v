// Fabric channels to the four transmit queues
//
// The three channels are registered at the port. In the next cycle each slot
// is given its class queue and its position in that queue's fill entry,
// channel 0 first, and the first slot of every message gets its type code in
// bits [2:0]; this routing is registered, and each queue position then picks
// its slot from the three channels by a one-hot select. Fill positions and the
// place in a data message are kept one-hot, so a slot's position is a rotation
// picked by its rank among the slots of its class. Data slots are counted in
// fives, so only every fifth one is a message header. The write and next-entry
// flags of each queue position are combined over the channels before the
// routing register, so a queue's control starts from flops of its own.
module tx_ingress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [2:0]    port_rst_n,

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

    // fab_tx_ready comes from copies of the synchronized core reset, one
    // register for each bit. ready_sampled is a copy a cycle later, so a slot counts
    // only if ready was high in the cycle that the port registers took it.
    assign fab_tx_ready = port_rst_n;

    reg          ready_sampled;

    always @(posedge clk) begin
        ready_sampled <= port_rst_n[0];
    end

    // port registers
    reg  [2:0]   port_valid;
    reg  [113:0] port_word [0:2];
    integer      channel;

    always @(posedge clk) begin
        port_valid <= fab_tx_valid;
        for (channel = 0; channel < 3; channel = channel + 1) begin
            port_word[channel] <= fab_tx_data[128*channel +: 114];
        end
    end

    wire [2:0]   offered = port_valid & {3{ready_sampled}};

    // fill position of each class and place in the current data message
    reg  [3:0]   fill_at [0:3];
    reg  [4:0]   data_at;

    // fill position after 0, 1 or 2 earlier slots of the class, and whether
    // it lies in the next entry
    reg  [3:0]   rotated [0:3][0:2];
    reg          wrapped [0:3][0:2];
    integer      class_index;
    integer      rank_index;

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            for (rank_index = 0; rank_index < 3; rank_index = rank_index + 1) begin
                rotated[class_index][rank_index] = (fill_at[class_index] << rank_index) | (fill_at[class_index] >> (4 - rank_index));
                wrapped[class_index][rank_index] = |(fill_at[class_index] >> (4 - rank_index));
            end
        end
    end

    // routing
    reg  [3:0]   class_is [0:2];
    reg  [2:0]   rank_is [0:2];
    reg  [111:0] slot_word [0:2];
    reg  [15:0]  hit [0:2];
    reg  [2:0]   next_of;
    reg  [3:0]   position;
    reg          header;
    integer      earlier;

    always @(*) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                class_is[channel][class_index] = offered[channel] && (port_word[channel][113:112] == class_index);
            end
        end

        // rank one-hot: number of earlier slots of the same class
        rank_is[0] = 3'b001;
        rank_is[1] = ((port_word[0][113:112] == port_word[1][113:112]) && offered[0]) ? 3'b010 : 3'b001;
        earlier = 0;
        if ((port_word[0][113:112] == port_word[2][113:112]) && offered[0]) begin
            earlier = earlier + 1;
        end
        if ((port_word[1][113:112] == port_word[2][113:112]) && offered[1]) begin
            earlier = earlier + 1;
        end
        rank_is[2] = 3'b001 << earlier;

        for (channel = 0; channel < 3; channel = channel + 1) begin
            hit[channel] = 16'd0;
            next_of[channel] = 1'b0;
            header = 1'b0;
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                position = 4'd0;
                for (rank_index = 0; rank_index < 3; rank_index = rank_index + 1) begin
                    if (rank_is[channel][rank_index]) begin
                        position = rotated[class_index][rank_index];
                        if (class_is[channel][class_index]) begin
                            next_of[channel] = wrapped[class_index][rank_index];
                        end
                    end
                end
                hit[channel][4*class_index +: 4] = position & {4{class_is[channel][class_index]}};
            end

            // type code on the first slot of a message
            for (rank_index = 0; rank_index < 3; rank_index = rank_index + 1) begin
                if (rank_is[channel][rank_index] && data_at[(5 - rank_index) % 5]) begin
                    header = 1'b1;
                end
            end
            slot_word[channel] = port_word[channel][111:0];
            if (port_word[channel][113:112] == 2'd3) begin
                if (header) begin
                    slot_word[channel][2:0] = TYPE_DATA;
                end
            end else begin
                slot_word[channel][2:0] = {1'b0, port_word[channel][113:112]} + 3'd1;
            end
        end
    end

    // slots of each class in this cycle
    reg  [1:0]   count [0:3];

    always @(*) begin
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
            count[class_index] = {1'b0, class_is[0][class_index]} + {1'b0, class_is[1][class_index]} + {1'b0, class_is[2][class_index]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                fill_at[class_index] <= 4'b0001;
            end
            data_at <= 5'b00001;
        end else begin
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin
                fill_at[class_index] <= (fill_at[class_index] << count[class_index]) | (fill_at[class_index] >> (4 - count[class_index]));
            end
            data_at <= (data_at << count[3]) | (data_at >> (5 - count[3]));
        end
    end

    // Each queue position is hit by one channel at most.
    reg  [15:0]  write_of;
    reg  [15:0]  next_entry_of;
    integer      slot_index;

    always @(*) begin
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin
            write_of[slot_index] = hit[0][slot_index] || hit[1][slot_index] || hit[2][slot_index];
            next_entry_of[slot_index] = (hit[0][slot_index] && next_of[0]) || (hit[1][slot_index] && next_of[1]) || (hit[2][slot_index] && next_of[2]);
        end
    end

    // routing registers
    reg  [15:0]  route_hit [0:2];
    reg  [111:0] route_slot [0:2];

    always @(posedge clk) begin
        for (channel = 0; channel < 3; channel = channel + 1) begin
            if (!rst_n) begin
                route_hit[channel] <= 16'd0;
            end else begin
                route_hit[channel] <= hit[channel];
            end
            route_slot[channel] <= slot_word[channel];
        end
        if (!rst_n) begin
            queue_write <= 16'd0;
            queue_next <= 16'd0;
            arrival_count <= 8'd0;
        end else begin
            queue_write <= write_of;
            queue_next <= next_entry_of;
            arrival_count <= {count[3], count[2], count[1], count[0]};
        end
    end

    // slot data by position
    always @(*) begin
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin
            queue_data[112*slot_index +: 112] = ({112{route_hit[0][slot_index]}} & route_slot[0]) | ({112{route_hit[1][slot_index]}} & route_slot[1]) | ({112{route_hit[2][slot_index]}} & route_slot[2]);
        end
    end

endmodule
