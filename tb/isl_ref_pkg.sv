// Link frame reference model: CRC, frames, striping and one protocol end
`timescale 1ns/1ps

package isl_ref_pkg;

  typedef logic [511:0] frame_t;
  typedef logic [111:0] slot_t;
  typedef logic [31:0]  word_t;

  localparam int CLASSES         = 4;
  localparam int CLASS_REQ       = 0;
  localparam int CLASS_PRB       = 1;
  localparam int CLASS_RSP       = 2;
  localparam int CLASS_DAT       = 3;
  localparam int QUEUE_SLOTS     = 256;
  localparam int MAX_OUTSTANDING = 255;
  localparam int RETURN_MAX      = 7;
  localparam int ALIGNED_FRAMES  = 8;

  localparam logic [1:0] KIND_IDLE  = 2'd0;
  localparam logic [1:0] KIND_SEQ   = 2'd1;
  localparam logic [1:0] KIND_TRAIN = 2'd2;

  localparam logic [1:0] ACK_NONE = 2'd0;
  localparam logic [1:0] ACK_ACK  = 2'd1;
  localparam logic [1:0] ACK_NAK  = 2'd2;

  localparam logic [13:0] MARKER_PATTERN = 14'h2D4B;
  localparam logic [31:0] CRC_POLY       = 32'h04C11DB7;

  // Widths and slots

  function automatic int lanes_of(int width);
    return 16 >> width;
  endfunction

  function automatic int words_of(int width);
    return 1 << width;
  endfunction

  function automatic logic [15:0] lane_mask(int width);
    return 16'((32'd1 << lanes_of(width)) - 1);
  endfunction

  function automatic int slots_of_class(int cls);
    return (cls == CLASS_DAT) ? 5 : 1;
  endfunction

  function automatic logic [2:0] type_of_class(int cls);
    return 3'(cls + 1);
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      CLASS_REQ: return "request";
      CLASS_PRB: return "probe";
      CLASS_RSP: return "response";
      default:   return "data";
    endcase
  endfunction

  // CRC-32, most significant bit first, no reflection and no final inversion

  function automatic logic [31:0] crc32(logic [479:0] body, logic [31:0] init);
    logic [31:0] remainder;
    logic        feedback;
    remainder = init;
    for (int i = 479; i >= 0; i--) begin
      feedback  = remainder[31] ^ body[i];
      remainder = {remainder[30:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ CRC_POLY;
      end
    end
    return remainder;
  endfunction

  function automatic frame_t seal(frame_t frame);
    frame_t sealed;
    sealed = frame;
    sealed[511:480] = crc32(frame[479:0], 32'hFFFF_FFFF);
    return sealed;
  endfunction

  function automatic bit crc_good(frame_t frame);
    return crc32(frame[479:0], 32'hFFFF_FFFF) == frame[511:480];
  endfunction

  // CRC change for a header change d, computed in place with a zero initial value
  function automatic logic [31:0] header_crc_delta(logic [31:0] old_header, logic [31:0] new_header);
    logic [479:0] delta;
    delta = '0;
    delta[31:0] = old_header ^ new_header;
    return crc32(delta, 32'd0);
  endfunction

  // Header fields

  function automatic logic [1:0] frame_kind(frame_t frame);
    return frame[31:30];
  endfunction

  function automatic logic [7:0] frame_seq(frame_t frame);
    return frame[7:0];
  endfunction

  function automatic logic [7:0] frame_ack_seq(frame_t frame);
    return frame[15:8];
  endfunction

  function automatic logic [1:0] frame_ack_kind(frame_t frame);
    return frame[17:16];
  endfunction

  function automatic int frame_credit(frame_t frame, int cls);
    return int'(frame[18 + 3 * cls +: 3]);
  endfunction

  function automatic slot_t frame_slot(frame_t frame, int position);
    return frame[32 + 112 * position +: 112];
  endfunction

  function automatic frame_t with_ack(frame_t frame, logic [1:0] ack_kind, logic [7:0] ack_seq);
    frame_t updated;
    updated = frame;
    updated[17:16] = ack_kind;
    updated[15:8]  = ack_seq;
    return updated;
  endfunction

  // Training markers

  function automatic word_t marker_word(bit restart, bit aligned, int width, int count, int position, int lane,
                                       bit epoch, bit echo);
    return {KIND_TRAIN, MARKER_PATTERN, restart, aligned, 2'(width), 4'(count), 2'(position), epoch, echo, 4'(lane)};
  endfunction

  function automatic bit is_marker(word_t word);
    return word[31:30] == KIND_TRAIN && word[29:16] == MARKER_PATTERN;
  endfunction

  // Lane striping: word of lane i in cycle k of a frame at a width
  function automatic word_t stripe_word(frame_t frame, int width, int lane, int cycle);
    return frame[32 * (cycle * lanes_of(width) + lane) +: 32];
  endfunction

  // Messages, as the fabric sees them

  class isl_message;
    int      cls;
    int      id;
    slot_t   slots[$];
    bit      lossable;

    function new(int cls, int id);
      this.cls      = cls;
      this.id       = id;
      this.lossable = 1'b0;
    endfunction

    function string describe();
      return $sformatf("%s message %0d", class_name(cls), id);
    endfunction
  endclass

  // Expected messages of one direction, in order within each class
  class isl_scoreboard;
    string      name;
    isl_message expected[CLASSES][$];
    int         delivered[CLASSES];
    int         lost[CLASSES];
    int         errors;
    longint     delivered_slots;

    function new(string name);
      this.name = name;
      errors = 0;
      delivered_slots = 0;
      for (int c = 0; c < CLASSES; c++) begin
        delivered[c] = 0;
        lost[c] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      $display("%t ERROR %s: %s", $realtime, name, text);
    endfunction

    function void add(isl_message message);
      expected[message.cls].push_back(message);
    endfunction

    // Every message not yet delivered may be lost from now on, never repeated
    function void allow_loss();
      for (int c = 0; c < CLASSES; c++) begin
        foreach (expected[c][i]) begin
          expected[c][i].lossable = 1'b1;
        end
      end
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        foreach (expected[c][i]) begin
          if (!expected[c][i].lossable) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int pending_all();
      int count;
      count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        count += expected[c].size();
      end
      return count;
    endfunction

    // A delivered message must be the oldest one of its class, after lost ones
    function void check(int cls, slot_t slots[$]);
      int found;
      found = -1;
      foreach (expected[cls][i]) begin
        if (expected[cls][i].slots.size() == slots.size() && expected[cls][i].slots[0] == slots[0]) begin
          found = i;
          break;
        end
        if (!expected[cls][i].lossable) begin
          break;
        end
      end
      if (found < 0) begin
        if (expected[cls].size() == 0) begin
          fail($sformatf("%s message delivered with none expected (first slot %h)", class_name(cls), slots[0]));
        end else begin
          fail($sformatf("%s message out of order, repeated or corrupt: got first slot %h, expected %s with %h",
                         class_name(cls), slots[0], expected[cls][0].describe(), expected[cls][0].slots[0]));
        end
        return;
      end
      for (int i = 0; i < found; i++) begin
        void'(expected[cls].pop_front());
        lost[cls]++;
      end
      foreach (slots[k]) begin
        if (slots[k] !== expected[cls][0].slots[k]) begin
          fail($sformatf("%s slot %0d differs: got %h, expected %h", expected[cls][0].describe(), k, slots[k],
                         expected[cls][0].slots[k]));
        end
      end
      void'(expected[cls].pop_front());
      delivered[cls]++;
      delivered_slots += longint'(slots.size());
    endfunction

    function void final_check();
      for (int c = 0; c < CLASSES; c++) begin
        foreach (expected[c][i]) begin
          if (!expected[c][i].lossable) begin
            fail($sformatf("%s never delivered", expected[c][i].describe()));
            break;
          end
        end
      end
    endfunction
  endclass

  // A frame laid out slot by slot, with the messages that it starts
  class isl_raw_frame;
    slot_t      slots[4];
    isl_message messages[$];
  endclass

  // One frame handed to the lanes
  typedef struct {
    bit      training;
    bit      restart;
    bit      aligned;
    bit      epoch;
    bit      echo;
    int      width;
    int      count;
    frame_t  frame;
    bit      sequenced;
    bit      replay;
    bit      idle;
    logic [7:0] seq;
  } tx_item_t;

  // One end of the link at frame level: transmitter, receiver and training.
  // It also keeps a copy of the partner's receiver state built from what it
  // sent, so that the partner's counters and ack fields can be checked.
  class isl_link_end;
    string   name;
    int      violations;
    bit      strict;
    bit      quiet;

    // Options
    realtime replay_timeout;
    bit      hold_fabric;
    bit      hold_acks;
    logic [1:0] held_ack_kind;
    logic [7:0] held_ack_seq;
    bit      allow_bad_rx;
    bit      allow_reserved;
    bit      allow_gaps;
    bit      hold_training;
    bit      hold_exit;
    realtime training_guard;
    realtime restart_guard;

    // Training
    bit      active;
    bit      restart_tx;
    bit      rx_aligned;
    bit      got_aligned;
    int      aligned_sent;
    bit      epoch;
    bit      echo;
    bit      seen_ordinary;
    realtime active_since;
    int      tx_width;
    int      width_request;
    bit      retrain_request;
    int      train_count;
    int      trainings;
    int      restarts;
    bit      restart_done;
    realtime restart_done_at;

    // Transmitter
    logic [7:0] next_seq;
    logic [7:0] last_freed;
    tx_item_t   outstanding[$];
    bit         good_sent[256];
    int         replay_index;
    bit         replay_valid;
    logic [7:0] replay_from;
    bit         ack_moved;
    realtime    timer_start;
    int         remote_credit[CLASSES];
    int         credit_wait[CLASSES];
    isl_message pending[CLASSES][$];
    isl_message sending;
    int         sending_next;
    int         round_robin;
    int         next_id[CLASSES];
    isl_message sent_log[$];
    longint     payload_slots_sent;
    longint     credit_given[CLASSES];
    bit         one_slot_frames;

    // Receiver
    logic [7:0] expected_seq;
    logic [7:0] last_accepted;
    logic [1:0] ack_state;
    int         held[CLASSES];
    longint     slots_received[CLASSES];
    isl_message receiving;
    int         receiving_left;
    frame_t     accepted_copy[256];
    bit         accepted_valid[256];
    bit         discard_since_accept;
    bit         discard_ordinary;
    logic [1:0] partner_ack_kind;
    logic [7:0] partner_ack_seq;
    bit         partner_acked;
    isl_message delivered[$];
    longint     payload_slots_received;
    int         nak_frames_received;
    int         frames_accepted;
    longint     payload_slots_accepted;
    int         last_frame_payload;
    int         restart_events;
    bit         deaf_to_naks;
    slot_t      raw_slots[$];
    isl_raw_frame raw_frames[$];
    int         credit_blocked_frames;

    // Counters in the sense of the registers
    int crc_errors;
    int seq_errors;
    int naks_sent;
    int naks_received;
    int naks_ignored;
    int replayed_frames;
    int timeouts;
    int protocol_errors;
    int tx_frames;
    int rx_frames;

    // Partner's receiver as built from what was sent
    logic [7:0] mirror_expected;
    logic [1:0] mirror_state;
    int mirror_crc_errors;
    int mirror_seq_errors;
    int mirror_naks_sent;
    int mirror_rx_frames;
    int mirror_nak_frames;

    function new(string name);
      this.name = name;
      violations = 0;
      strict = 1'b1;
      quiet = 1'b0;
      replay_timeout = 400.0;
      hold_fabric = 1'b0;
      hold_acks = 1'b0;
      allow_bad_rx = 1'b0;
      allow_reserved = 1'b0;
      allow_gaps = 1'b0;
      hold_training = 1'b0;
      hold_exit = 1'b0;
      training_guard = 200.0;
      restart_guard = 1024.0 * 0.6779;
      tx_width = 0;
      width_request = 0;
      retrain_request = 1'b0;
      train_count = 0;
      trainings = 0;
      restarts = 0;
      one_slot_frames = 1'b0;
      round_robin = 0;
      payload_slots_sent = 0;
      payload_slots_received = 0;
      sending = null;
      receiving = null;
      for (int c = 0; c < CLASSES; c++) begin
        next_id[c] = 0;
        held[c] = 0;
      end
      crc_errors = 0;
      seq_errors = 0;
      naks_sent = 0;
      naks_received = 0;
      naks_ignored = 0;
      replayed_frames = 0;
      timeouts = 0;
      protocol_errors = 0;
      tx_frames = 0;
      rx_frames = 0;
      nak_frames_received = 0;
      frames_accepted = 0;
      payload_slots_accepted = 0;
      last_frame_payload = 0;
      restart_events = 0;
      deaf_to_naks = 1'b0;
      credit_blocked_frames = 0;
      clear_link_state(0);
      active = 1'b0;
      restart_tx = 1'b1;
      restart_done = 1'b1;
      restart_done_at = 0;
      rx_aligned = 1'b0;
      got_aligned = 1'b0;
      aligned_sent = 0;
      epoch = 1'b0;
      echo = 1'b0;
      seen_ordinary = 1'b0;
      active_since = 0;
      discard_ordinary = 1'b1;
    endfunction

    function void fail(string text);
      violations++;
      $display("%t ERROR %s: %s", $realtime, name, text);
    endfunction

    function void note(string text);
      if (!quiet) begin
        $display("%t %s: %s", $realtime, name, text);
      end
    endfunction

    function void clear_counters();
      crc_errors = 0;
      seq_errors = 0;
      naks_sent = 0;
      naks_received = 0;
      naks_ignored = 0;
      replayed_frames = 0;
      timeouts = 0;
      protocol_errors = 0;
      tx_frames = 0;
      rx_frames = 0;
      nak_frames_received = 0;
      mirror_crc_errors = 0;
      mirror_seq_errors = 0;
      mirror_naks_sent = 0;
      mirror_rx_frames = 0;
      mirror_nak_frames = 0;
    endfunction

    // Restart: sequence numbers, replay buffer and credits start again
    function void clear_link_state(realtime now);
      restart_events++;
      next_seq = 8'd0;
      last_freed = 8'hFF;
      outstanding.delete();
      replay_index = -1;
      replay_valid = 1'b0;
      replay_from = 8'd0;
      ack_moved = 1'b0;
      timer_start = now;
      expected_seq = 8'd0;
      last_accepted = 8'hFF;
      ack_state = ACK_NONE;
      partner_ack_kind = ACK_NONE;
      partner_ack_seq = 8'hFF;
      partner_acked = 1'b0;
      discard_since_accept = 1'b0;
      mirror_expected = 8'd0;
      mirror_state = ACK_NONE;
      for (int s = 0; s < 256; s++) begin
        good_sent[s] = 1'b0;
        accepted_valid[s] = 1'b0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        remote_credit[c] = 0;
        credit_wait[c] = QUEUE_SLOTS - held[c];
        credit_given[c] = 0;
        slots_received[c] = 0;
      end
      if (sending != null) begin
        sending.lossable = 1'b1;
        sending = null;
      end
      receiving = null;
      receiving_left = 0;
    endfunction

    // Own reset of this end
    function void reset_end(realtime now);
      restarts++;
      clear_link_state(now);
      restart_done = 1'b1;
      restart_done_at = now;
      discard_ordinary = 1'b1;
      enter_training(1'b1, now);
      epoch = 1'b0;
      echo = 1'b0;
    endfunction

    // Core reset of this end: its receive queues empty as well
    function void core_reset(realtime now);
      for (int c = 0; c < CLASSES; c++) begin
        held[c] = 0;
      end
      note("core reset");
      reset_end(now);
    endfunction

    function void enter_training(bit restart, realtime now);
      if (active) begin
        note($sformatf("enters training (restart %0d)", restart));
      end
      active = 1'b0;
      epoch = ~epoch;
      // Frames in flight when training starts may be lost, and come again by replay
      discard_since_accept = 1'b1;
      if (restart) begin
        restart_tx = 1'b1;
      end
      rx_aligned = 1'b0;
      got_aligned = 1'b0;
      aligned_sent = 0;
      trainings++;
    endfunction

    // Messages to send

    function isl_message new_message(int cls, bit fabric_form);
      isl_message message;
      slot_t slot;
      message = new(cls, next_id[cls]);
      next_id[cls]++;
      // Every body bit is random, so that each slot bit of each class takes
      // both values. The scoreboard matches whole slots and needs no tag.
      for (int k = 0; k < slots_of_class(cls); k++) begin
        slot = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
        if (k == 0) begin
          slot[2:0] = fabric_form ? 3'd0 : type_of_class(cls);
        end
        message.slots.push_back(slot);
      end
      return message;
    endfunction

    function void queue_message(isl_message message);
      pending[message.cls].push_back(message);
    endfunction

    function int pending_slots();
      int count;
      count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        foreach (pending[c][i]) begin
          count += pending[c][i].slots.size();
        end
      end
      if (sending != null) begin
        count += sending.slots.size() - sending_next;
      end
      return count;
    endfunction

    function int outstanding_count();
      return outstanding.size();
    endfunction

    function bit credits_waiting();
      for (int c = 0; c < CLASSES; c++) begin
        if (credit_wait[c] > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit raw_credit_held(isl_raw_frame frame);
      int need[CLASSES];
      for (int c = 0; c < CLASSES; c++) begin
        need[c] = 0;
      end
      foreach (frame.messages[i]) begin
        need[frame.messages[i].cls] += slots_of_class(frame.messages[i].cls);
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (remote_credit[c] < need[c]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Slot grant for one new frame
    function void pack_slots(ref slot_t slots[4], output int used);
      int position;
      int tries;
      int cls;
      bit placed;
      isl_message message;
      position = 0;
      for (int k = 0; k < 4; k++) begin
        slots[k] = '0;
      end
      if (sending == null && raw_frames.size() > 0 && raw_credit_held(raw_frames[0])) begin
        foreach (raw_frames[0].messages[i]) begin
          message = raw_frames[0].messages[i];
          remote_credit[message.cls] -= slots_of_class(message.cls);
          sent_log.push_back(message);
        end
        slots = raw_frames[0].slots;
        void'(raw_frames.pop_front());
        used = 4;
        return;
      end
      while (sending != null && position < 4) begin
        slots[position] = sending.slots[sending_next];
        position++;
        sending_next++;
        if (sending_next == sending.slots.size()) begin
          sending = null;
        end
      end
      if (raw_slots.size() > 0 && position < 4) begin
        slots[position] = raw_slots.pop_front();
        position++;
      end
      placed = 1'b1;
      while (position < 4 && placed && !(one_slot_frames && position > 0)) begin
        placed = 1'b0;
        for (tries = 0; tries < CLASSES && !placed; tries++) begin
          cls = (round_robin + tries) % CLASSES;
          if (pending[cls].size() > 0 && remote_credit[cls] >= slots_of_class(cls)) begin
            message = pending[cls].pop_front();
            remote_credit[cls] -= slots_of_class(cls);
            sent_log.push_back(message);
            sending = message;
            sending_next = 0;
            while (sending != null && position < 4) begin
              slots[position] = sending.slots[sending_next];
              position++;
              sending_next++;
              if (sending_next == sending.slots.size()) begin
                sending = null;
              end
            end
            placed = 1'b1;
            round_robin = (cls + 1) % CLASSES;
          end
        end
      end
      if (position < 4) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (pending[c].size() > 0 && remote_credit[c] < slots_of_class(c)) begin
            credit_blocked_frames++;
            break;
          end
        end
      end
      used = position;
    endfunction

    function logic [1:0] current_ack_kind();
      return hold_acks ? held_ack_kind : ack_state;
    endfunction

    function logic [7:0] current_ack_seq();
      return hold_acks ? held_ack_seq : last_accepted;
    endfunction

    function void start_replay();
      replay_index = 0;
      replay_valid = 1'b1;
      replay_from = outstanding[0].seq;
      ack_moved = 1'b0;
    endfunction

    // More than the 8 aligned frames may be sent, so hold_exit can keep this
    // end in training after its exit conditions are met
    function bit try_leave_training(realtime now);
      if (active || hold_training || !rx_aligned || !got_aligned || aligned_sent < ALIGNED_FRAMES) begin
        return 1'b0;
      end
      active = 1'b1;
      restart_tx = 1'b0;
      seen_ordinary = 1'b0;
      active_since = now;
      timer_start = now;
      note($sformatf("link up, transmit width %0d", tx_width));
      return 1'b1;
    endfunction

    function void request_width(int width);
      width_request = width;
    endfunction

    // Next frame for the lanes, called once a frame time
    function tx_item_t next_frame(realtime now);
      tx_item_t item;
      slot_t slots[4];
      int used;
      int returns[CLASSES];
      bit any_return;
      logic [31:0] old_header;
      frame_t frame;

      item.training = 1'b0;
      item.restart = 1'b0;
      item.aligned = 1'b0;
      item.epoch = epoch;
      item.echo = echo;
      item.width = tx_width;
      item.count = 0;
      item.frame = '0;
      item.sequenced = 1'b0;
      item.replay = 1'b0;
      item.idle = 1'b0;
      item.seq = 8'd0;

      if (active && (width_request != tx_width || retrain_request)) begin
        retrain_request = 1'b0;
        tx_width = width_request;
        enter_training(1'b0, now);
      end else if (!active && width_request != tx_width) begin
        tx_width = width_request;
        aligned_sent = 0;
      end

      item.width = tx_width;
      if (!hold_exit) begin
        try_leave_training(now);
      end

      if (!active) begin
        item.training = 1'b1;
        item.restart = restart_tx;
        // While held, the end never reports aligned, so the partner stays in training
        item.aligned = rx_aligned && !hold_training;
        item.width = tx_width;
        item.count = train_count;
        train_count = (train_count + 1) % 16;
        if (item.aligned) begin
          aligned_sent++;
        end
        return item;
      end

      // Replay timeout
      if (outstanding.size() > 0 && now - timer_start >= replay_timeout) begin
        timeouts++;
        note($sformatf("replay timeout, replaying from %0d", outstanding[0].seq));
        start_replay();
        timer_start = now;
      end
      if (outstanding.size() == 0) begin
        timer_start = now;
      end

      // Replayed frame with the current ack fields
      if (replay_index >= 0 && replay_index < outstanding.size()) begin
        item = outstanding[replay_index];
        replay_index++;
        if (replay_index >= outstanding.size()) begin
          replay_index = -1;
        end
        old_header = item.frame[31:0];
        frame = with_ack(item.frame, current_ack_kind(), current_ack_seq());
        frame[511:480] = item.frame[511:480] ^ header_crc_delta(old_header, frame[31:0]);
        if (!crc_good(frame)) begin
          fail("CRC correction of a replayed frame does not match the recomputed CRC");
        end
        item.frame = frame;
        item.width = tx_width;
        item.replay = 1'b1;
        replayed_frames++;
        return item;
      end
      replay_index = -1;

      // New sequenced frame, or an idle frame
      used = 0;
      any_return = 1'b0;
      if (outstanding.size() < MAX_OUTSTANDING) begin
        pack_slots(slots, used);
        for (int c = 0; c < CLASSES; c++) begin
          returns[c] = (credit_wait[c] > RETURN_MAX) ? RETURN_MAX : credit_wait[c];
          if (returns[c] > 0) begin
            any_return = 1'b1;
          end
        end
      end
      frame = '0;
      if (used > 0 || any_return) begin
        for (int c = 0; c < CLASSES; c++) begin
          credit_wait[c] -= returns[c];
          credit_given[c] += longint'(returns[c]);
          frame[18 + 3 * c +: 3] = 3'(returns[c]);
        end
        for (int k = 0; k < 4; k++) begin
          frame[32 + 112 * k +: 112] = slots[k];
        end
        frame[31:30] = KIND_SEQ;
        frame[7:0] = next_seq;
        frame = seal(frame);
        item.sequenced = 1'b1;
        item.seq = next_seq;
        item.frame = frame;
        if (outstanding.size() == 0) begin
          timer_start = now;
        end
        outstanding.push_back(item);
        next_seq++;
        tx_frames++;
        payload_slots_sent += longint'(used);
      end else begin
        frame[31:30] = KIND_IDLE;
        item.idle = 1'b1;
      end
      frame = with_ack(frame, current_ack_kind(), current_ack_seq());
      item.frame = seal(frame);
      return item;
    endfunction

    // What happened to a frame on the way, as the partner will see it
    function void commit(tx_item_t item, bit corrupted, bit dropped);
      if (item.training || dropped) begin
        return;
      end
      if (corrupted) begin
        mirror_crc_errors++;
        mirror_enter_nak();
        return;
      end
      if (item.sequenced) begin
        good_sent[item.seq] = 1'b1;
        if (item.seq != mirror_expected) begin
          mirror_seq_errors++;
          mirror_enter_nak();
          return;
        end
        mirror_expected++;
        mirror_state = ACK_ACK;
        mirror_rx_frames++;
      end
      if (frame_ack_kind(item.frame) == ACK_NAK) begin
        mirror_nak_frames++;
      end
    endfunction

    function void mirror_enter_nak();
      if (mirror_state != ACK_NAK) begin
        mirror_naks_sent++;
      end
      mirror_state = ACK_NAK;
    endfunction

    // Receiver

    function void enter_nak();
      if (ack_state != ACK_NAK) begin
        naks_sent++;
      end
      ack_state = ACK_NAK;
      discard_since_accept = 1'b1;
    endfunction

    // Training frame seen on the lanes. Restart and aligned are 1 only when
    // every marker of the frame carries 1. A frame whose markers disagree on
    // epoch or echo (agree = 0) gives no echo and does not count towards
    // leaving training.
    function void receive_training(bit restart, bit aligned, int width, bit consistent, realtime now,
                                   bit partner_epoch, bit partner_echo, bit agree);
      // Frames in flight around the partner's training may be lost
      discard_since_accept = 1'b1;
      if (!consistent) begin
        rx_aligned = 1'b0;
        return;
      end
      // The echo follows every training frame that agrees, and the count of
      // aligned frames sent starts again when it changes
      if (agree && partner_epoch != echo) begin
        echo = partner_epoch;
        aligned_sent = 0;
      end
      // Training frames that the partner sent before it left training arrive
      // after this end has left. They are ignored until an ordinary frame has
      // come or the guard time has passed, or both ends would train for ever.
      if (active) begin
        if (!seen_ordinary && now - active_since < training_guard) begin
          return;
        end
        note($sformatf("partner training seen (restart %0d)", restart));
        enter_training(1'b0, now);
      end
      rx_aligned = 1'b1;
      discard_ordinary = 1'b0;

      // Clear once per restart, then echo it. Aligned frames from before the
      // partner's reset no longer count, and while this end sends restart = 1
      // only aligned frames that carry it do.
      if (restart && !(restart_done && now - restart_done_at < restart_guard)) begin
        clear_link_state(now);
        restart_done = 1'b1;
        restart_done_at = now;
        restart_tx = 1'b1;
        got_aligned = 1'b0;
      end

      // Only a frame sent after the partner saw this end's current training
      // echoes its epoch, so stale aligned frames count for nothing
      if (agree && aligned && partner_echo == epoch && (restart || !restart_tx)) begin
        got_aligned = 1'b1;
      end
    endfunction

    // Ordinary frame seen on the lanes
    function void receive_frame(frame_t frame, bit injected, realtime now);
      logic [1:0] kind;
      logic [7:0] seq;
      // Frames of the partner from before this end's own restart
      if (discard_ordinary) begin
        return;
      end
      if (!crc_good(frame)) begin
        crc_errors++;
        if (strict && !injected && !allow_bad_rx) begin
          fail($sformatf("frame with a bad CRC (header %h)", frame[31:0]));
        end
        enter_nak();
        return;
      end
      if (active) begin
        seen_ordinary = 1'b1;
      end
      restart_done = 1'b0;
      kind = frame_kind(frame);
      if (kind == KIND_IDLE) begin
        if (strict && (frame[7:0] != 0 || frame[29:18] != 0 || frame[479:32] != 0)) begin
          fail($sformatf("idle frame with seq, credit or slot bits set (header %h)", frame[31:0]));
        end
        handle_ack(frame_ack_kind(frame), frame_ack_seq(frame), now);
        return;
      end
      if (kind != KIND_SEQ) begin
        if (strict) begin
          fail($sformatf("frame of reserved kind %0d (header %h)", kind, frame[31:0]));
        end
        return;
      end
      seq = frame_seq(frame);
      if (seq != expected_seq) begin
        seq_errors++;
        // A frame equal to the one accepted under its seq is a repeat. One that
        // differs is a new frame after a lost one, unless its seq lies close
        // behind the expected one, where only repeats can come from.
        if (accepted_valid[seq] &&
            {frame[479:18], frame[7:0]} == {accepted_copy[seq][479:18], accepted_copy[seq][7:0]}) begin
        end else if (strict && !allow_bad_rx && accepted_valid[seq] && 8'(expected_seq - seq) <= 8'd64) begin
          fail($sformatf("frame %0d sent again with other contents (expected %0d)", seq, expected_seq));
        end else if (strict && !discard_since_accept && !allow_bad_rx && !allow_gaps) begin
          fail($sformatf("sequence gap: got frame %0d, expected %0d, with nothing lost before it", seq, expected_seq));
        end
        enter_nak();
        return;
      end

      // Accepted in sequence
      accepted_copy[seq] = frame;
      accepted_valid[seq] = 1'b1;
      accepted_valid[8'(seq + 8'd1)] = 1'b0;
      expected_seq++;
      last_accepted = seq;
      ack_state = ACK_ACK;
      discard_since_accept = 1'b0;
      rx_frames++;
      frames_accepted++;
      for (int c = 0; c < CLASSES; c++) begin
        remote_credit[c] += frame_credit(frame, c);
        if (strict && remote_credit[c] > QUEUE_SLOTS) begin
          fail($sformatf("%s credit count %0d above the queue size", class_name(c), remote_credit[c]));
        end
      end
      last_frame_payload = 0;
      for (int k = 0; k < 4; k++) begin
        if (receive_slot(frame_slot(frame, k))) begin
          last_frame_payload++;
        end
      end
      payload_slots_accepted += longint'(last_frame_payload);
      handle_ack(frame_ack_kind(frame), frame_ack_seq(frame), now);
    endfunction

    // Returns 1 for a slot that carries payload
    function bit receive_slot(slot_t slot);
      int code;
      if (receiving != null && receiving_left > 0) begin
        receiving.slots.push_back(slot);
        receiving_left--;
        if (receiving_left == 0) begin
          deliver(receiving);
          receiving = null;
        end
        return 1'b1;
      end
      code = int'(slot[2:0]);
      if (code == 0) begin
        return 1'b0;
      end
      if (code > 4) begin
        protocol_errors++;
        if (strict && !allow_reserved) begin
          fail($sformatf("slot with reserved type code %0d", code));
        end
        return 1'b0;
      end
      receiving = new(code - 1, -1);
      receiving.slots.push_back(slot);
      receiving_left = slots_of_class(code - 1) - 1;
      if (receiving_left == 0) begin
        deliver(receiving);
        receiving = null;
      end
      return 1'b1;
    endfunction

    function void deliver(isl_message message);
      int cls;
      cls = message.cls;
      held[cls] += message.slots.size();
      slots_received[cls] += longint'(message.slots.size());
      payload_slots_received += longint'(message.slots.size());
      if (strict && held[cls] > QUEUE_SLOTS) begin
        fail($sformatf("%s receive queue overrun: %0d slots held", class_name(cls), held[cls]));
      end
      if (strict && slots_received[cls] > credit_given[cls]) begin
        fail($sformatf("%s slots received (%0d) beyond the credit returned (%0d)", class_name(cls),
                       slots_received[cls], credit_given[cls]));
      end
      delivered.push_back(message);
      if (!hold_fabric) begin
        consume(cls, message.slots.size());
      end
    endfunction

    // Slots leave the receive queue to this end's fabric
    function void consume(int cls, int slots);
      held[cls] -= slots;
      credit_wait[cls] += slots;
    endfunction

    function void release_fabric();
      hold_fabric = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (held[c] > 0) begin
          consume(c, held[c]);
        end
      end
    endfunction

    // Ack fields of an accepted frame
    function void handle_ack(logic [1:0] kind, logic [7:0] ack_seq, realtime now);
      int distance;
      if (kind == ACK_NAK) begin
        nak_frames_received++;
      end
      if (kind == ACK_NONE) begin
        if (strict && partner_acked) begin
          fail("ack_kind none after the partner had acknowledged");
        end
        return;
      end
      if (kind != ACK_ACK && kind != ACK_NAK) begin
        if (strict) begin
          fail($sformatf("reserved ack_kind %0d", kind));
        end
        return;
      end
      if (strict && partner_acked && partner_ack_kind == ACK_NAK && kind == ACK_ACK && ack_seq == partner_ack_seq) begin
        fail($sformatf("ack of %0d after a nak of %0d: a stale ack field", ack_seq, ack_seq));
      end
      distance = int'(8'(ack_seq - last_freed));
      if (distance > outstanding.size()) begin
        if (strict && !allow_bad_rx) begin
          fail($sformatf("ack_seq %0d outside the window (last freed %0d, %0d outstanding): stale or bogus",
                         ack_seq, last_freed, outstanding.size()));
        end
        return;
      end
      partner_acked = 1'b1;
      partner_ack_kind = kind;
      partner_ack_seq = ack_seq;
      for (int i = 0; i < distance; i++) begin
        if (strict && !good_sent[outstanding[0].seq]) begin
          fail($sformatf("frame %0d acknowledged but never sent intact", outstanding[0].seq));
        end
        void'(outstanding.pop_front());
      end
      if (distance > 0) begin
        last_freed = ack_seq;
        ack_moved = 1'b1;
        timer_start = now;
        if (replay_index >= 0) begin
          replay_index -= distance;
          if (replay_index < 0) begin
            replay_index = 0;
          end
          if (replay_index >= outstanding.size()) begin
            replay_index = -1;
          end
        end
      end
      if (kind == ACK_NAK && outstanding.size() > 0 && !deaf_to_naks) begin
        if (replay_valid && replay_from == 8'(ack_seq + 8'd1) && !ack_moved) begin
          naks_ignored++;
        end else begin
          naks_received++;
          note($sformatf("nak %0d, replaying from %0d", ack_seq, outstanding[0].seq));
          start_replay();
          timer_start = now;
        end
      end
    endfunction
  endclass

endpackage
