// Slots of accepted sequenced frames into the class queues
//
// Slot positions are classified while the frame is still being checked: a
// data message continues for four slots after its header, across frames, and
// every other slot is read by its type code. Request, probe and response slots
// go to their queues from the register after the check, as a count and the
// frame position of each slot in order. Data slots wait in an eight-slot
// buffer until their message is complete, so a message cut off by a restart
// or an overrun never reaches the fabric.
module rx_unpack (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         scan_en,
    input  wire         link_restart,
    input  wire [447:0] frame_slots,
    input  wire         frame_sequenced,
    input  wire         frame_accept,
    input  wire [7:0]   slots_freed,
    output reg  [447:0] held_slots,
    output wire [2:0]   request_count,
    output wire         request_drop,
    output wire [7:0]   request_source,
    output wire [2:0]   probe_count,
    output wire         probe_drop,
    output wire [7:0]   probe_source,
    output wire [2:0]   response_count,
    output wire         response_drop,
    output wire [7:0]   response_source,
    output wire [455:0] data_slots,
    output wire [2:0]   data_count,
    output reg  [11:0]  rx_slots_filled,
    output reg          protocol_error
);

    localparam [2:0] TYPE_REQUEST = 3'd1;
    localparam [2:0] TYPE_PROBE = 3'd2;
    localparam [2:0] TYPE_RESPONSE = 3'd3;
    localparam [2:0] TYPE_DATA = 3'd4;

    // Set bits of a four-bit mask, as a table rather than an adder
    function [2:0] count_ones;
        input [3:0] mask;
        begin
            case (mask)
                4'b0000: count_ones = 3'd0;
                4'b0001, 4'b0010, 4'b0100, 4'b1000: count_ones = 3'd1;
                4'b0111, 4'b1011, 4'b1101, 4'b1110: count_ones = 3'd3;
                4'b1111: count_ones = 3'd4;
                default: count_ones = 3'd2;
            endcase
        end
    endfunction

    // Position of the set bit of mask that has rank set bits below it
    function [1:0] position_of;
        input [3:0] mask;
        input [1:0] rank;
        integer position;
        reg [2:0] seen;
        begin
            position_of = 2'd0;
            seen = 3'd0;
            for (position = 0; position < 4; position = position + 1) begin
                if (mask[position]) begin
                    if (seen == {1'b0, rank}) begin
                        position_of = position[1:0];
                    end
                    seen = seen + 3'd1;
                end
            end
        end
    endfunction

    // Frame positions of the set bits of mask, first one lowest
    function [7:0] sources_of;
        input [3:0] mask;
        begin
            sources_of = {position_of(mask, 2'd3), position_of(mask, 2'd2), position_of(mask, 2'd1),
                          position_of(mask, 2'd0)};
        end
    endfunction

    // More than free slots, for a count of at most four
    function exceeds;
        input [2:0] count;
        input [8:0] free;
        begin
            exceeds = (free[8:3] == 6'd0) && (count > free[2:0]);
        end
    endfunction

    // Count plus a small signed change, with the carry into the high bits
    // picked from precomputed neighbours instead of rippled through them
    function [8:0] add_small;
        input [8:0] value;
        input [3:0] delta;
        reg   [4:0] low;
        begin
            low = {2'd0, value[2:0]} + {delta[3], delta};
            case (low[4:3])
                2'b00: add_small = {value[8:3], low[2:0]};
                2'b01: add_small = {value[8:3] + 6'd1, low[2:0]};
                default: add_small = {value[8:3] - 6'd1, low[2:0]};
            endcase
        end
    endfunction

    // Local copy of the core reset, one stage behind the synchronizer
    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n_sync;
    end

    // Unpack register
    reg       unpack_valid;
    reg       restart_seen;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            unpack_valid <= 1'b0;
            restart_seen <= 1'b0;
        end else begin
            unpack_valid <= frame_accept;
            restart_seen <= link_restart;
        end
    end

    // Data message state
    // The count of continuation slots still to come is kept both without and
    // with the last held frame, and the accept of that frame picks one a
    // cycle later, so the late accept only reaches a register.
    reg  [2:0] remaining_before;
    reg  [2:0] remaining_accepted;
    wire [2:0] remaining = unpack_valid ? remaining_accepted : remaining_before;

    // Classification, during the CRC check
    // A frame opens with the continuation slots still due, at most four.
    // The first data-typed slot after them is a header, and the rest of the
    // frame then continues its message, so every slot is classified at once.
    reg  [2:0] remaining_after;
    reg  [3:0] request_position;
    reg  [3:0] probe_position;
    reg  [3:0] response_position;
    reg  [3:0] data_position;
    reg  [3:0] header_position;
    reg  [3:0] last_position;
    reg  [3:0] reserved_position;

    integer slot_index;
    reg [2:0] slot_type;
    reg       continuation;
    reg       header_before;

    always @(*) begin
        remaining_after = 3'd0;
        header_before = 1'b0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            slot_type = frame_slots[112 * slot_index +: 3];
            continuation = ({1'b0, slot_index[1:0]} < remaining) || header_before;
            request_position[slot_index] = !continuation && (slot_type == TYPE_REQUEST);
            probe_position[slot_index] = !continuation && (slot_type == TYPE_PROBE);
            response_position[slot_index] = !continuation && (slot_type == TYPE_RESPONSE);
            header_position[slot_index] = !continuation && (slot_type == TYPE_DATA);
            reserved_position[slot_index] = !continuation && (slot_type > TYPE_DATA);
            data_position[slot_index] = continuation || header_position[slot_index];
            last_position[slot_index] = remaining == {1'b0, slot_index[1:0]} + 3'd1;
            if (header_position[slot_index]) begin
                remaining_after = {1'b0, slot_index[1:0]} + 3'd1;
            end
            header_before = header_before ||
                            (({1'b0, slot_index[1:0]} >= remaining) && (slot_type == TYPE_DATA));
        end
    end

    // Data slots kept with the discard flag clear and set at the frame start
    // Both are worked out here, and the flag picks one after the check.
    reg [3:0] keep_clear;
    reg [3:0] keep_set;
    reg       header_found;

    always @(*) begin
        header_found = 1'b0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            if (header_position[slot_index]) begin
                header_found = 1'b1;
            end
            keep_clear[slot_index] = data_position[slot_index];
            keep_set[slot_index] = data_position[slot_index] && header_found;
        end
    end

    // Slots kept up to the last one that completes a message
    function [3:0] commit_of;
        input [3:0] keep;
        input [3:0] last;
        integer position;
        reg [2:0] count;
        begin
            commit_of = 4'd0;
            count = 3'd0;
            for (position = 0; position < 4; position = position + 1) begin
                if (keep[position]) begin
                    count = count + 3'd1;
                    if (last[position]) begin
                        commit_of = {1'b1, count};
                    end
                end
            end
        end
    endfunction

    always @(posedge core_clk) begin
        if (!reset_n || link_restart) begin
            remaining_before <= 3'd0;
            remaining_accepted <= 3'd0;
        end else begin
            remaining_before <= remaining;
            if (frame_sequenced) begin
                remaining_accepted <= remaining_after;
            end
        end
    end

    // Held classification
    reg [2:0] request_held;
    reg [2:0] probe_held;
    reg [2:0] response_held;
    reg [7:0] request_source_held;
    reg [7:0] probe_source_held;
    reg [7:0] response_source_held;
    reg [3:0] header_held;
    reg [3:0] last_held;
    reg       header_seen;
    reg [2:0] kept_clear;
    reg [2:0] kept_set;
    reg [3:0] commit_clear;
    reg [3:0] commit_set;
    reg [7:0] source_clear;
    reg [7:0] source_set;
    reg       reserved_seen;

    wire slots_clk;

    clock_gate u_slots_gate (
        .clk         (core_clk),
        .enable      (frame_sequenced),
        .test_enable (scan_en),
        .gated_clk   (slots_clk)
    );

    always @(posedge slots_clk) begin
        held_slots <= frame_slots;
    end

    always @(posedge core_clk) begin
        if (frame_sequenced) begin
            request_held <= count_ones(request_position);
            probe_held <= count_ones(probe_position);
            response_held <= count_ones(response_position);
            request_source_held <= sources_of(request_position);
            probe_source_held <= sources_of(probe_position);
            response_source_held <= sources_of(response_position);
            header_held <= header_position;
            last_held <= last_position;
            header_seen <= header_found;
            kept_clear <= count_ones(keep_clear);
            kept_set <= count_ones(keep_set);
            commit_clear <= commit_of(keep_clear, last_position);
            commit_set <= commit_of(keep_set, last_position);
            source_clear <= sources_of(keep_clear);
            source_set <= sources_of(keep_set);
            reserved_seen <= |reserved_position;
        end
    end

    // Free slots of each class
    // They cover the queue and the complete messages in the data buffer. A
    // partial message is left out because a restart drops it.
    reg  [35:0] free_slots;
    wire [8:0]  free_request = free_slots[8:0];
    wire [8:0]  free_probe = free_slots[17:9];
    wire [8:0]  free_response = free_slots[26:18];
    wire [8:0]  free_data = free_slots[35:27];

    // Single-slot classes
    // A class that gets more slots than it has free space loses all of them.
    // The queue takes the count and the drop flag apart, because the count
    // comes from registers and the drop flag later.
    wire [2:0] request_in = unpack_valid ? request_held : 3'd0;
    wire [2:0] probe_in = unpack_valid ? probe_held : 3'd0;
    wire [2:0] response_in = unpack_valid ? response_held : 3'd0;

    // Whether a class has fewer than eight free slots is kept in a register
    // of its own, so that the overrun check compares three bits only.
    reg request_few;
    reg probe_few;
    reg response_few;

    wire request_overrun = request_few && (request_in > free_request[2:0]);
    wire probe_overrun = probe_few && (probe_in > free_probe[2:0]);
    wire response_overrun = response_few && (response_in > free_response[2:0]);

    assign request_count = request_in;
    assign probe_count = probe_in;
    assign response_count = response_in;
    assign request_drop = request_overrun;
    assign probe_drop = probe_overrun;
    assign response_drop = response_overrun;
    assign request_source = request_source_held;
    assign probe_source = probe_source_held;
    assign response_source = response_source_held;

    // Data slots
    // After an overrun the rest of that message is dropped, up to the next
    // data header.
    reg        discard;
    wire       discard_after = discard && !(unpack_valid && header_seen);
    wire [2:0] kept = !unpack_valid ? 3'd0 : discard ? kept_set : kept_clear;
    wire [3:0] commit = discard ? commit_set : commit_clear;
    wire       commit_seen = unpack_valid && commit[3];
    wire [2:0] commit_rank = commit[2:0];
    wire [7:0] data_sources = discard ? source_set : source_clear;

    // Buffer pointers count slots modulo 16 over eight entries
    // data_room is the data free count less the uncommitted slots, kept as
    // its own register so that the overrun check needs no subtraction. The
    // committed and occupied slot counts are registers as well, so the check
    // does not start with the pointer differences.
    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [3:0] committed;
    reg [3:0] occupied;
    reg [8:0] data_room;

    wire [2:0] data_out = (committed > 4'd4) ? 3'd4 : committed[2:0];
    wire [3:0] buffer_room = 4'd8 - occupied + {1'b0, data_out};

    wire data_overrun = (kept != 3'd0) && (exceeds(kept, data_room) || ({1'b0, kept} > buffer_room));

    wire       data_write = (kept != 3'd0) && !data_overrun;
    wire       commit_taken = commit_seen && !data_overrun;
    wire       drop = restart_seen || data_overrun;
    wire [3:0] read_next = read_pointer + {1'b0, data_out};
    wire [3:0] commit_pointer = read_pointer + committed;
    wire [3:0] commit_position = write_pointer + {1'b0, commit_rank};
    wire [3:0] commit_next = commit_taken ? commit_position : commit_pointer;
    wire [3:0] write_next = drop ? commit_next : write_pointer + {1'b0, kept};
    wire [3:0] committed_next = commit_taken ? occupied + {1'b0, commit_rank} - {1'b0, data_out} :
                                               committed - {1'b0, data_out};
    wire [3:0] occupied_next = drop ? committed_next : occupied + {1'b0, kept} - {1'b0, data_out};

    // Free slot counts
    // Slots freed by the drain are taken a cycle late through a register
    // here, because the drain sits at the far side of the queues.
    reg [7:0] freed;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            freed <= 8'd0;
        end else begin
            freed <= slots_freed;
        end
    end

    wire [1:0] freed_request = freed[1:0];
    wire [1:0] freed_probe = freed[3:2];
    wire [1:0] freed_response = freed[5:4];
    wire [1:0] freed_data = freed[7:6];

    // Every count is worked out from registers for each outcome of this
    // cycle's checks, and the checks pick one.
    wire [8:0] request_free_kept = add_small(free_request, {2'd0, freed_request});
    wire [8:0] request_free_taken = add_small(free_request, {2'd0, freed_request} - {1'b0, request_held});
    wire [8:0] request_free_next = (unpack_valid && !request_overrun) ? request_free_taken : request_free_kept;
    wire [8:0] probe_free_kept = add_small(free_probe, {2'd0, freed_probe});
    wire [8:0] probe_free_taken = add_small(free_probe, {2'd0, freed_probe} - {1'b0, probe_held});
    wire [8:0] probe_free_next = (unpack_valid && !probe_overrun) ? probe_free_taken : probe_free_kept;
    wire [8:0] response_free_kept = add_small(free_response, {2'd0, freed_response});
    wire [8:0] response_free_taken = add_small(free_response, {2'd0, freed_response} - {1'b0, response_held});
    wire [8:0] response_free_next = (unpack_valid && !response_overrun) ? response_free_taken : response_free_kept;

    // A commit takes the whole message from the free count, header and four
    // slots, including those held from earlier frames. A message reaches its
    // last slot only if every slot of it was kept, because an overrun or a
    // restart empties the buffer back to the last commit and the slots up to
    // the next header are then not kept.
    wire [8:0] data_free_kept = add_small(free_data, {2'd0, freed_data});
    wire [8:0] data_free_taken = add_small(free_data, {2'd0, freed_data} - 4'd5);
    wire [8:0] data_free_next = commit_taken ? data_free_taken : data_free_kept;
    wire [8:0] room_kept = add_small(data_room, {2'd0, freed_data});
    wire [8:0] room_clear = add_small(data_room, {2'd0, freed_data} - {1'b0, kept_clear});
    wire [8:0] room_set = add_small(data_room, {2'd0, freed_data} - {1'b0, kept_set});
    wire [8:0] room_next = drop ? data_free_next : !unpack_valid ? room_kept : discard ? room_set : room_clear;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            committed <= 4'd0;
            occupied <= 4'd0;
            discard <= 1'b0;
            data_room <= 9'd256;
            free_slots <= {4{9'd256}};
            request_few <= 1'b0;
            probe_few <= 1'b0;
            response_few <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            write_pointer <= write_next;
            read_pointer <= read_next;
            committed <= committed_next;
            occupied <= occupied_next;
            if (restart_seen) begin
                discard <= 1'b0;
            end else if (data_overrun) begin
                discard <= 1'b1;
            end else begin
                discard <= discard_after;
            end
            data_room <= room_next;
            free_slots <= {data_free_next, response_free_next, probe_free_next, request_free_next};
            request_few <= (unpack_valid && !request_overrun) ? (request_free_taken[8:3] == 6'd0) :
                                                                (request_free_kept[8:3] == 6'd0);
            probe_few <= (unpack_valid && !probe_overrun) ? (probe_free_taken[8:3] == 6'd0) :
                                                            (probe_free_kept[8:3] == 6'd0);
            response_few <= (unpack_valid && !response_overrun) ? (response_free_taken[8:3] == 6'd0) :
                                                                  (response_free_kept[8:3] == 6'd0);
            protocol_error <= (unpack_valid && reserved_seen) || request_overrun || probe_overrun ||
                              response_overrun || data_overrun;
        end
    end

    // Slots taken from each free count, for the transmit side's own count
    always @(posedge core_clk) begin
        if (!reset_n) begin
            rx_slots_filled <= 12'd0;
        end else begin
            rx_slots_filled <= {commit_taken ? 3'd5 : 3'd0,
                                response_overrun ? 3'd0 : response_in,
                                probe_overrun ? 3'd0 : probe_in,
                                request_overrun ? 3'd0 : request_in};
        end
    end

    // Data buffer storage: slot, first at bit 112, last at bit 113
    // Each entry is clocked only when it is written.
    wire [8*114-1:0] buffer;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : data_buffer
            localparam [2:0] ENTRY = entry;

            wire [2:0]   rank = ENTRY - write_pointer[2:0];
            wire [1:0]   source = data_sources[2 * rank[1:0] +: 2];
            wire         entry_clk;
            reg  [113:0] entry_slot;

            clock_gate u_entry_gate (
                .clk         (core_clk),
                .enable      (data_write && (rank < kept)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_slot <= {last_held[source], header_held[source], held_slots[112 * source +: 112]};
            end

            assign buffer[114 * entry +: 114] = entry_slot;
        end
    endgenerate

    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : data_output
            localparam [2:0] OFFSET = output_index;

            wire [2:0] index = read_pointer[2:0] + OFFSET;

            assign data_slots[114 * output_index +: 114] = buffer[114 * index +: 114];
        end
    endgenerate

    assign data_count = data_out;

endmodule
