// Two reference link ends back to back over a channel that delays, drops and corrupts frames
`timescale 1ns/1ps

module isl_ref_selftest;
  import isl_ref_pkg::*;

  localparam int DELAY = 12;

  isl_link_end   end_a;
  isl_link_end   end_b;
  isl_scoreboard to_b;
  isl_scoreboard to_a;

  typedef struct {
    tx_item_t item;
    bit       corrupted;
  } flight_t;

  flight_t a_to_b[$];
  flight_t b_to_a[$];

  int      loss_percent;
  int      errors;
  bit      fault;
  realtime now;

  function automatic void generate_messages(isl_link_end source, isl_scoreboard board, int count);
    isl_message message;
    int cls;
    for (int n = 0; n < count; n++) begin
      cls = $urandom_range(0, 3);
      message = source.new_message(cls, 1'b0);
      source.queue_message(message);
      board.add(message);
    end
  endfunction

  // One frame time: each end sends one frame and receives what left the channel
  task automatic step(int loss);
    tx_item_t item;
    flight_t  flight;
    bit       drop;
    for (int side = 0; side < 2; side++) begin
      isl_link_end sender;
      sender = (side == 0) ? end_a : end_b;
      item = sender.next_frame(now);
      drop = !item.training && ($urandom_range(0, 999) < loss);
      flight.item = item;
      flight.corrupted = !item.training && !drop && ($urandom_range(0, 999) < loss);
      if (fault && item.replay && $urandom_range(0, 3) == 0) begin
        flight.item.frame[40] = ~flight.item.frame[40];
        flight.item.frame = seal(flight.item.frame);
      end
      sender.commit(item, flight.corrupted, drop);
      if (flight.corrupted) begin
        flight.item.frame[100] = ~flight.item.frame[100];
      end
      if (!drop) begin
        if (side == 0) a_to_b.push_back(flight);
        else           b_to_a.push_back(flight);
      end
    end
    if (a_to_b.size() > DELAY) begin
      flight = a_to_b.pop_front();
      receive(end_b, flight);
    end
    if (b_to_a.size() > DELAY) begin
      flight = b_to_a.pop_front();
      receive(end_a, flight);
    end
    drain(end_a, to_a);
    drain(end_b, to_b);
    now += 1.0;
  endtask

  function automatic void receive(isl_link_end receiver, flight_t flight);
    if (flight.item.training) begin
      receiver.receive_training(flight.item.restart, flight.item.aligned, flight.item.width, 1'b1, now,
                                flight.item.epoch, flight.item.echo, 1'b1);
    end else begin
      receiver.receive_frame(flight.item.frame, flight.corrupted, now);
    end
  endfunction

  function automatic void drain(isl_link_end receiver, isl_scoreboard board);
    isl_message message;
    while (receiver.delivered.size() > 0) begin
      message = receiver.delivered.pop_front();
      board.check(message.cls, message.slots);
    end
  endfunction

  task automatic run_phase(string title, int frames, int loss, int messages);
    $display("selftest phase: %s", title);
    generate_messages(end_a, to_b, messages);
    generate_messages(end_b, to_a, messages);
    for (int n = 0; n < frames; n++) begin
      step(loss);
    end
  endtask

  task automatic settle(int frames);
    for (int n = 0; n < frames; n++) begin
      step(0);
    end
  endtask

  initial begin
    now = 0;
    errors = 0;
    fault = $test$plusargs("fault");
    end_a = new("end A");
    end_b = new("end B");
    end_a.quiet = 1'b1;
    end_b.quiet = 1'b1;
    end_a.replay_timeout = 120;
    end_b.replay_timeout = 120;
    to_b = new("A to B");
    to_a = new("B to A");

    settle(100);
    if (!end_a.active || !end_b.active) begin
      $display("ERROR selftest: link did not come up");
      errors++;
    end
    run_phase("clean", 600, 0, 400);
    settle(300);
    end_a.clear_counters();
    end_b.clear_counters();
    end_a.allow_gaps = 1'b1;
    end_b.allow_gaps = 1'b1;
    run_phase("lossy", 1500, 8, 600);
    settle(800);
    end_a.allow_gaps = 1'b0;
    end_b.allow_gaps = 1'b0;
    if (end_b.crc_errors != end_a.mirror_crc_errors || end_b.seq_errors != end_a.mirror_seq_errors ||
        end_b.naks_sent != end_a.mirror_naks_sent || end_b.rx_frames != end_a.mirror_rx_frames) begin
      $display("ERROR selftest: mirror of B's receiver differs (crc %0d/%0d seq %0d/%0d naks %0d/%0d frames %0d/%0d)",
               end_b.crc_errors, end_a.mirror_crc_errors, end_b.seq_errors, end_a.mirror_seq_errors,
               end_b.naks_sent, end_a.mirror_naks_sent, end_b.rx_frames, end_a.mirror_rx_frames);
      errors++;
    end
    if (end_a.naks_received + end_a.naks_ignored + 0 > end_b.mirror_nak_frames) begin
      $display("ERROR selftest: A handled more naks than B sent");
      errors++;
    end
    $display("selftest: A replayed %0d, timeouts %0d, naks %0d received %0d ignored",
             end_a.replayed_frames, end_a.timeouts, end_a.naks_received, end_a.naks_ignored);

    // Hold acks: the partner must time out and replay, with nothing lost
    end_b.held_ack_kind = end_b.ack_state;
    end_b.held_ack_seq = end_b.last_accepted;
    end_b.hold_acks = 1'b1;
    run_phase("held acks", 300, 0, 200);
    end_b.hold_acks = 1'b0;
    settle(500);
    $display("selftest: A timeouts %0d", end_a.timeouts);
    if (end_a.timeouts == 0) begin
      $display("ERROR selftest: no replay timeout while acks were held");
      errors++;
    end

    // Credit starvation
    end_b.hold_fabric = 1'b1;
    run_phase("held fabric", 600, 0, 600);
    end_b.release_fabric();
    settle(1500);

    // Restart of one end in mid-traffic: losses allowed, nothing repeated
    generate_messages(end_a, to_b, 200);
    generate_messages(end_b, to_a, 200);
    for (int n = 0; n < 60; n++) step(0);
    to_a.allow_loss();
    to_b.allow_loss();
    end_a.reset_end(now);
    settle(100);
    generate_messages(end_a, to_b, 200);
    generate_messages(end_b, to_a, 200);
    settle(1500);

    to_a.final_check();
    to_b.final_check();
    errors += end_a.violations + end_b.violations + to_a.errors + to_b.errors;
    $display("selftest: delivered %0d and %0d slots, lost %0d/%0d/%0d/%0d and %0d/%0d/%0d/%0d messages",
             to_b.delivered_slots, to_a.delivered_slots, to_b.lost[0], to_b.lost[1], to_b.lost[2], to_b.lost[3],
             to_a.lost[0], to_a.lost[1], to_a.lost[2], to_a.lost[3]);
    if (errors == 0) begin
      $display("SELFTEST PASS");
    end else begin
      $display("SELFTEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
