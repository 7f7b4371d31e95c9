// Self-checking top-level testbench of isl_link
`timescale 1ns/1ps

module isl_link_tb;
  import isl_ref_pkg::*;

  localparam int LANES  = 16;
  localparam int CHAINS = 96;

  // Ports of the block
  logic [LANES-1:0]    rx_clk;
  logic [LANES-1:0]    rx_rst_n;
  logic [LANES-1:0]    rx_valid;
  logic [32*LANES-1:0] rx_data;
  logic                tx_clk;
  logic                tx_rst_n;
  wire  [32*LANES-1:0] tx_data;
  wire  [LANES-1:0]    tx_active;
  logic [2:0]          fab_tx_valid;
  wire  [2:0]          fab_tx_ready;
  logic [383:0]        fab_tx_data;
  wire  [2:0]          fab_tx_credit_req;
  wire  [2:0]          fab_tx_credit_prb;
  wire  [2:0]          fab_tx_credit_rsp;
  wire  [2:0]          fab_tx_credit_dat;
  wire  [2:0]          fab_rx_valid;
  logic [2:0]          fab_rx_ready;
  wire  [383:0]        fab_rx_data;
  logic [1:0]          fab_rx_credit_req;
  logic [1:0]          fab_rx_credit_prb;
  logic [1:0]          fab_rx_credit_rsp;
  logic [1:0]          fab_rx_credit_dat;
  logic                core_clk;
  logic                core_rst_n;
  logic                reg_clk;
  logic                reg_rst_n;
  logic                reg_req;
  logic                reg_write;
  logic [15:0]         reg_addr;
  logic [31:0]         reg_wdata;
  wire                 reg_ack;
  wire                 reg_error;
  wire  [31:0]         reg_rdata;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  isl_link dut (
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .tx_data           (tx_data),
    .tx_active         (tx_active),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_ready      (fab_tx_ready),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_credit_req (fab_tx_credit_req),
    .fab_tx_credit_prb (fab_tx_credit_prb),
    .fab_tx_credit_rsp (fab_tx_credit_rsp),
    .fab_tx_credit_dat (fab_tx_credit_dat),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_ready      (fab_rx_ready),
    .fab_rx_data       (fab_rx_data),
    .fab_rx_credit_req (fab_rx_credit_req),
    .fab_rx_credit_prb (fab_rx_credit_prb),
    .fab_rx_credit_rsp (fab_rx_credit_rsp),
    .fab_rx_credit_dat (fab_rx_credit_dat),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Register map
  localparam logic [15:0] ADDR_ID              = 16'h000;
  localparam logic [15:0] ADDR_CONTROL         = 16'h004;
  localparam logic [15:0] ADDR_STATUS          = 16'h008;
  localparam logic [15:0] ADDR_LANE_STATUS     = 16'h00C;
  localparam logic [15:0] ADDR_REPLAY_TIMEOUT  = 16'h010;
  localparam logic [15:0] ADDR_CRC_ERRORS      = 16'h014;
  localparam logic [15:0] ADDR_SEQ_ERRORS      = 16'h018;
  localparam logic [15:0] ADDR_NAKS_SENT       = 16'h01C;
  localparam logic [15:0] ADDR_NAKS_RECEIVED   = 16'h020;
  localparam logic [15:0] ADDR_NAKS_IGNORED    = 16'h024;
  localparam logic [15:0] ADDR_REPLAYED_FRAMES = 16'h028;
  localparam logic [15:0] ADDR_TIMEOUTS        = 16'h02C;
  localparam logic [15:0] ADDR_EB_OVERFLOW     = 16'h030;
  localparam logic [15:0] ADDR_FIFO_ERROR      = 16'h034;
  localparam logic [15:0] ADDR_PROTOCOL_ERRORS = 16'h038;
  localparam logic [15:0] ADDR_TX_FRAMES       = 16'h03C;
  localparam logic [15:0] ADDR_RX_FRAMES       = 16'h040;
  localparam logic [15:0] ADDR_DESKEW_ERRORS   = 16'h044;
  localparam logic [15:0] ADDR_DESKEW_LATE     = 16'h048;
  localparam int          REGISTERS            = 19;
  localparam logic [31:0] ID_VALUE             = 32'h1511_0010;
  localparam int          UP_GUARD_CYCLES      = 1024;

  // Outcomes of a late lane at an upshift
  localparam int LATE_ABSORBED = 0;
  localparam int LATE_FAILS    = 1;
  localparam int LATE_EITHER   = 2;

  // Run set-up
  string   test_name;
  int      seed;
  realtime core_period;
  realtime tx_period;
  realtime reg_period;
  realtime far_period;
  realtime far_origin;
  int      ppm;
  int      errors;
  bit      finished;

  isl_link_end   far;
  isl_scoreboard to_far;
  isl_scoreboard to_dut;

  function automatic void fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  // Clocks. Every bench process starts 1 ps after time 0, when the run
  // set-up has given its variables their values, because a run may start from
  // random values.

  initial begin
    core_clk = 1'b0;
    #0.001;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    tx_clk = 1'b0;
    #0.001;
    forever begin
      #(tx_period / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.001;
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Far-end lanes. Every lane runs on the far end's transmit period with a
  // phase of its own, and its words trail the far end's frame clock by its skew.

  realtime     lane_phase [LANES];
  int          lane_skew [LANES];
  bit          lane_run [LANES];
  bit          lane_fast [LANES];
  bit          lane_fast_toggle [LANES];
  logic [33:0] lane_queue [LANES][$];
  logic [31:0] lane_last [LANES];
  int          lane_idle_ticks [LANES];
  realtime     lane_tag_time [LANES];
  bit          lane_auto_stop;

  task automatic lane_edge(int lane, bit fast);
    logic [33:0] entry;
    if (fast) begin
      if (lane_fast_toggle[lane] && lane_queue[lane].size() > 0) begin
        entry = lane_queue[lane].pop_front();
      end else begin
        entry = {1'b0, 1'b1, lane_last[lane]};
      end
      lane_fast_toggle[lane] = ~lane_fast_toggle[lane];
    end else if (lane_queue[lane].size() > 0) begin
      entry = lane_queue[lane].pop_front();
    end else begin
      entry = {1'b0, 1'b0, lane_last[lane]};
    end
    if (entry[32]) begin
      lane_last[lane] = entry[31:0];
    end
    if (entry[33]) begin
      lane_tag_time[lane] = $realtime;
    end
    rx_valid[lane] = entry[32];
    rx_data[32 * lane +: 32] = entry[31:0];
  endtask

  // The word changes 50 ps after its rising edge, as the PHY launches it
  for (genvar i = 0; i < LANES; i++) begin : lane
    initial begin : clock
      realtime next;
      longint  count;
      #0.001;
      forever begin
        if (!lane_run[i]) begin
          rx_clk[i] = 1'b0;
          wait (lane_run[i]);
        end
        if (lane_fast[i]) begin
          #(far_period / 4.0);
          rx_clk[i] = 1'b1;
          #0.05;
          lane_edge(i, 1'b1);
          #(far_period / 4.0 - 0.05);
          rx_clk[i] = 1'b0;
        end else begin
          count = longint'($floor(($realtime - far_origin - lane_phase[i]) / far_period)) + 1;
          next = far_origin + real'(count) * far_period + lane_phase[i];
          #(next - $realtime);
          rx_clk[i] = 1'b1;
          #0.05;
          lane_edge(i, 1'b0);
          #(far_period / 2.0 - 0.05);
          rx_clk[i] = 1'b0;
        end
      end
    end
  end

  // A lane that wakes starts with invalid words for a few cycles and its skew.
  // With lane_wake_word set, the PHY shows its last word as valid on the
  // first edge, before the block can have reset the lane.
  int lane_stop_ticks;
  bit lane_wake_word;

  task automatic lane_wake(int lane);
    lane_queue[lane].delete();
    if (lane_wake_word) begin
      lane_queue[lane].push_back({1'b0, 1'b1, lane_last[lane]});
    end
    for (int k = 0; k < lane_skew[lane] + 1; k++) begin
      lane_queue[lane].push_back({1'b0, 1'b0, lane_last[lane]});
    end
    lane_idle_ticks[lane] = 0;
    lane_run[lane] = 1'b1;
  endtask

  // Far-end transmitter: one word a lane each frame clock tick

  longint   far_tick_count;
  int       far_tx_phase;
  int       far_tx_width;
  tx_item_t far_tx_item;
  bit       far_tx_enable;
  int       inject_corrupt;
  int       inject_drop;
  bit       tag_next_frame;
  bit       tag_next_nak;
  realtime  tagged_sent_at;

  initial begin : far_tick
    realtime next;
    #0.001;
    forever begin
      next = far_origin + real'(far_tick_count) * far_period;
      if (next > $realtime) begin
        #(next - $realtime);
      end
      far_tick_count++;
      if (far_tx_enable) begin
        far_tick_work();
      end
    end
  end

  task automatic far_tick_work();
    tx_item_t item;
    bit tag;
    int lanes;
    word_t word;
    isl_message message;

    if (far_tx_phase == 0) begin
      if (nak_delay_left > 0) begin
        nak_delay_left--;
        far.hold_acks = nak_delay_left > 0;
      end
      item = far.next_frame($realtime);
      if (inject_drop > 0 && item.sequenced && !item.replay) begin
        inject_drop--;
        far.commit(item, 1'b0, 1'b1);
        far.note($sformatf("frame %0d dropped on the way", item.seq));
        item = far.next_frame($realtime);
      end
      if (inject_corrupt > 0 && item.sequenced && !item.replay) begin
        inject_corrupt--;
        far.commit(item, 1'b1, 1'b0);
        far.note($sformatf("frame %0d corrupted on the way", item.seq));
        item.frame[300] = ~item.frame[300];
      end else begin
        far.commit(item, 1'b0, 1'b0);
      end
      while (far.sent_log.size() > 0) begin
        message = far.sent_log.pop_front();
        to_dut.add(message);
      end
      far_tx_item = item;
      far_tx_width = item.width;
      tag = 1'b0;
      if (tag_next_frame && item.sequenced && !item.replay) begin
        tag_next_frame = 1'b0;
        tag = 1'b1;
      end
      if (tag_next_nak && !item.training && frame_ack_kind(item.frame) == ACK_NAK) begin
        tag_next_nak = 1'b0;
        tag = 1'b1;
      end
      if (tag) begin
        tagged_sent_at = $realtime;
        for (int i = 0; i < LANES; i++) begin
          lane_tag_time[i] = 0;
        end
      end
      far_tx_tag = tag;
      if (item.training && (!far_epoch_valid || item.epoch != far_epoch_sent)) begin
        far_epoch_valid = 1'b1;
        far_epoch_sent = item.epoch;
        far_epoch_sent_at = $realtime;
      end
      far_tx_flip = '0;
      if (flip_armed && item.training) begin
        if (flip_skip > 0) begin
          flip_skip--;
        end else begin
          flip_armed = 1'b0;
          far_tx_flip = flip_bits;
          flip_sent_at = $realtime;
          far.note($sformatf("marker of lane %0d sent with bits %h flipped", flip_lane, flip_bits));
        end
      end
      if (item.training && item.width == far_wide_width) begin
        far_wide_training_frames++;
      end
      note_nak_start(item);
    end

    lanes = lanes_of(far_tx_width);
    for (int i = 0; i < LANES; i++) begin
      if (i < lanes) begin
        if (!lane_run[i]) begin
          lane_wake(i);
        end
        if (far_tx_item.training) begin
          word = marker_word(far_tx_item.restart, far_tx_item.aligned, far_tx_width, far_tx_item.count,
                             far_tx_phase, i, far_tx_item.epoch, far_tx_item.echo);
          if (i == flip_lane && far_tx_phase == 0) begin
            word = word ^ far_tx_flip;
          end
        end else begin
          word = stripe_word(far_tx_item.frame, far_tx_width, i, far_tx_phase);
        end
        lane_queue[i].push_back({far_tx_tag && far_tx_phase == words_of(far_tx_width) - 1, 1'b1, word});
        lane_idle_ticks[i] = 0;
      end else if (lane_run[i]) begin
        lane_idle_ticks[i]++;
        if (lane_auto_stop && lane_idle_ticks[i] > lane_stop_ticks && !lane_fast[i]) begin
          lane_run[i] = 1'b0;
          lane_queue[i].delete();
        end else begin
          lane_queue[i].push_back({1'b0, 1'b0, lane_last[i]});
        end
      end
    end
    far_tx_phase = (far_tx_phase + 1) % words_of(far_tx_width);
  endtask

  bit far_tx_tag;

  // Epoch of the far end's training frames and when it last changed
  bit      far_epoch_valid;
  bit      far_epoch_sent;
  realtime far_epoch_sent_at;

  // Bit errors in one marker of one training frame of the far end
  bit      flip_armed;
  int      flip_skip;
  int      flip_lane;
  word_t   flip_bits;
  word_t   far_tx_flip;
  realtime flip_sent_at;

  int far_wide_width;
  int far_wide_training_frames;

  // Where the first nak frame after a loss meets the block: the core clock
  // phase of its first far-end tick, in quarters, and the word position of the
  // block's frame on tx_data at that moment.
  int  nak_delay_frames;
  int  nak_delay_left;
  bit  far_tx_nak_last;
  bit  nak_bins_open;
  int  nak_core_quarter [4];
  int  nak_word_position [4];

  function automatic void note_nak_start(tx_item_t item);
    bit nak;
    real cycles;
    nak = !item.training && frame_ack_kind(item.frame) == ACK_NAK;
    if (nak && !far_tx_nak_last && nak_bins_open) begin
      cycles = ($realtime - 0.001) / core_period;
      nak_core_quarter[int'($floor((cycles - $floor(cycles)) * 4.0)) % 4]++;
      nak_word_position[far_rx_phase % 4]++;
    end
    far_tx_nak_last = nak;
  endfunction

  function automatic void clear_nak_bins();
    for (int k = 0; k < 4; k++) begin
      nak_core_quarter[k] = 0;
      nak_word_position[k] = 0;
    end
  endfunction

  // Latest time at which a word of the tagged frame was put on its lane
  function automatic realtime tagged_pin_time();
    realtime latest;
    latest = 0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_tag_time[i] > latest) begin
        latest = lane_tag_time[i];
      end
    end
    return latest;
  endfunction

  // Far-end receiver on tx_clk

  longint      wire_sequenced;
  bit          far_rx_enable;
  bit          far_rx_sync;
  int          far_rx_phase;
  int          far_rx_width;
  int          far_rx_frame_width;
  bit          far_rx_training;
  word_t       far_rx_words [4][LANES];
  logic [32*LANES-1:0] tx_data_last;
  logic [LANES-1:0]    tx_active_last;
  int          far_rx_last_count;
  bit          far_rx_counting;
  int          far_rx_corrupt;
  int          far_rx_corrupt_seq;
  longint      tx_edges;
  bit          tx_hold_check;
  bit          tx_rx_started;

  int          far_rx_delay;
  logic [33*LANES-1:0] rx_side_queue [$];
  logic [LANES-1:0]    rx_side_active;
  logic [32*LANES-1:0] rx_side_data;

  frame_t      lost_first_copy;
  bit          lost_copy_valid;
  int          seq_zero_mark;

  // Measurements on frames from the block
  bit          probe_armed;
  int          probe_class;
  int          probe_slots;
  int          probe_credit;
  realtime     probe_result;
  bit          nak_armed;
  logic [7:0]  nak_seq;
  realtime     nak_result;

  // Frames counted on the lanes
  bit wire_count_open;
  bit wire_seen [256];
  int wire_new;
  int wire_again;
  int wire_cut;

  task automatic far_rx_edge();
    word_t lane0;
    logic [LANES-1:0] mask;

    tx_edges++;
    if (tx_hold_check && tx_rx_started && tx_reset_edges == 0 && tx_core_reset_edges == 0 && tx_release_edges > 16) begin
      for (int i = 0; i < LANES; i++) begin
        if (!tx_active[i] && !tx_active_last[i] && tx_data[32 * i +: 32] !== tx_data_last[32 * i +: 32]) begin
          fail($sformatf("tx_data of idle lane %0d changed", i));
        end
      end
    end
    tx_data_last = tx_data;
    tx_active_last = tx_active;
    if (!far_rx_enable) begin
      return;
    end

    // Lanes from the block to the far end's receiver, with a delay of whole
    // tx_clk cycles when one is set
    rx_side_queue.push_back({tx_active, tx_data});
    while (rx_side_queue.size() > far_rx_delay + 1) begin
      void'(rx_side_queue.pop_front());
    end
    if (rx_side_queue.size() <= far_rx_delay) begin
      return;
    end
    {rx_side_active, rx_side_data} = rx_side_queue[0];
    tx_rx_started = 1'b1;
    if ($isunknown(rx_side_active) || !rx_side_active[0]) begin
      if (core_reset_pending) begin
        core_reset_pending = 1'b0;
        block_epoch_reset = 1'b1;
      end
      if (wire_count_open && far_rx_phase != 0 && !far_rx_training) begin
        wire_cut++;
      end
      far_rx_sync = 1'b0;
      far_rx_counting = 1'b0;
      far_rx_phase = 0;
      return;
    end
    lane0 = rx_side_data[31:0];
    if (far_rx_phase == 0) begin
      if (is_marker(lane0)) begin
        if (!far_rx_sync && lane0[7:6] != 2'd0) begin
          return;
        end
        far_rx_training = 1'b1;
        far_rx_frame_width = int'(lane0[13:12]);
        if (far_rx_frame_width > 2) begin
          fail($sformatf("training marker with reserved width %0d", far_rx_frame_width));
          far_rx_sync = 1'b0;
          return;
        end
        far_rx_sync = 1'b1;
      end else begin
        if (!far_rx_sync) begin
          return;
        end
        far_rx_training = 1'b0;
        far_rx_frame_width = far_rx_width;
        if (exit_watch && block_in_training) begin
          exit_check();
        end
      end
      mask = lane_mask(far_rx_frame_width);
      if (rx_side_active !== mask) begin
        fail($sformatf("tx_active %h does not match the width of the frame (%0d lanes)", rx_side_active,
                       lanes_of(far_rx_frame_width)));
      end
    end else if (is_marker(lane0) && !far_rx_training) begin
      fail($sformatf("marker in word %0d of an ordinary frame: frame boundary moved", far_rx_phase));
    end
    for (int i = 0; i < lanes_of(far_rx_frame_width); i++) begin
      far_rx_words[far_rx_phase][i] = rx_side_data[32 * i +: 32];
    end
    far_rx_phase++;
    if (far_rx_phase == words_of(far_rx_frame_width)) begin
      far_rx_phase = 0;
      block_frame_seen();
      if (far_rx_training) begin
        far_rx_training_frame();
      end else begin
        far_rx_ordinary_frame();
      end
    end
  endtask

  // The first ordinary frame after a training must follow at least 8
  // aligned training frames at its own width, which tx_active gives
  bit exit_watch;
  int exit_checked;

  function automatic void exit_check();
    int width;
    width = -1;
    for (int w = 0; w < 3; w++) begin
      if (rx_side_active === lane_mask(w)) begin
        width = w;
      end
    end
    exit_checked++;
    if (width < 0 || block_aligned_width != width || block_aligned_run < ALIGNED_FRAMES) begin
      fail($sformatf("first ordinary frame from the block with tx_active %h after %0d aligned training frames at width %0d",
                     rx_side_active, block_aligned_run, block_aligned_width));
    end
  endfunction

  // Trainings of the block as seen on tx_data: each step from ordinary to
  // training frames is one training, and the ordinary frames before it are
  // the up window that it ended
  int      block_trainings;
  bit      block_in_training;
  realtime block_train_at;
  realtime block_up_at;
  int      block_up_frames;
  int      block_last_window;
  int      block_aligned_run;
  int      block_aligned_width;
  bit      block_restart_watch;
  bit      exit_on_block_up;
  bit      block_entry;
  bit      block_epoch;
  bit      block_epoch_valid;
  bit      block_epoch_reset;
  bit      block_echo;

  // Epoch and echo of the block's markers. The epoch toggles at every entry
  // into training and is 0 in the training after a core reset. When the
  // block leaves training, its last echo is the epoch that the far end has
  // sent for the last 80 ns.
  function automatic void epoch_check(word_t first);
    if (block_epoch_reset) begin
      if (first[5] != 1'b0) begin
        fail("training frame from the block with epoch 1 after its core reset");
      end
    end else if (block_entry && block_epoch_valid && first[5] == block_epoch) begin
      fail($sformatf("the block entered training with epoch %0d, as in its training before", first[5]));
    end
    block_epoch_reset = 1'b0;
    block_epoch_valid = 1'b1;
    block_epoch = first[5];
    block_echo = first[4];
  endfunction

  function automatic void echo_check();
    if (block_epoch_valid && far_epoch_valid && $realtime - far_epoch_sent_at > 80.0 && block_echo != far_epoch_sent) begin
      echo_errors++;
      if (echo_errors <= 5) begin
        fail($sformatf("the block left training with echo %0d, the far end's epoch is %0d since %0t", block_echo,
                       far_epoch_sent, far_epoch_sent_at));
      end
    end
  endfunction

  int echo_errors;

  // A core reset of the block counts for the epoch once its lanes have
  // stopped, because frames from before the reset may still come out
  bit core_reset_pending;

  always @(negedge core_rst_n) begin
    core_reset_pending = 1'b1;
  end

  function automatic void block_frame_seen();
    word_t first;
    first = far_rx_words[0][0];
    if (far_rx_training) begin
      block_entry = !block_in_training;
      if (!block_in_training) begin
        block_trainings++;
        block_train_at = $realtime;
        block_last_window = block_up_frames;
        block_aligned_run = 0;
      end
      block_in_training = 1'b1;
      if (block_aligned_width != far_rx_frame_width) begin
        block_aligned_run = 0;
      end
      block_aligned_width = far_rx_frame_width;
      if (first[14]) begin
        block_aligned_run++;
      end
      if (block_restart_watch && first[15]) begin
        fail("training frame from the block with restart = 1, with no reset anywhere");
        block_restart_watch = 1'b0;
      end
    end else begin
      if (block_in_training) begin
        echo_check();
        block_up_at = $realtime;
        block_up_frames = 0;
        if (exit_on_block_up) begin
          exit_on_block_up = 1'b0;
          far.hold_exit = 1'b0;
        end
      end
      block_in_training = 1'b0;
      block_up_frames++;
    end
  endfunction

  task automatic far_rx_training_frame();
    word_t first;
    word_t word;
    bit    consistent;
    int    lanes;
    int    restarts_before;
    first = far_rx_words[0][0];
    lanes = lanes_of(far_rx_frame_width);
    consistent = 1'b1;
    for (int k = 0; k < words_of(far_rx_frame_width); k++) begin
      for (int i = 0; i < lanes; i++) begin
        word = far_rx_words[k][i];
        if (!is_marker(word) || word[3:0] != 4'(i) || word[7:6] != 2'(k) || word[11:8] != first[11:8] ||
            word[15:12] != first[15:12] || word[5:4] != first[5:4]) begin
          if (consistent) begin
            fail($sformatf("training frame not aligned: lane %0d word %0d is %h, lane 0 word 0 is %h", i, k,
                           word, first));
          end
          consistent = 1'b0;
        end
      end
    end
    if (consistent && far_rx_counting && first[11:8] != 4'(far_rx_last_count + 1)) begin
      fail($sformatf("training frame count %0d after %0d", first[11:8], far_rx_last_count));
    end
    far_rx_last_count = int'(first[11:8]);
    far_rx_counting = consistent;
    if (consistent) begin
      epoch_check(first);
    end
    far_rx_width = far_rx_frame_width;
    if (consistent && first[15]) begin
      far_rx_restart_frames++;
      echo_seen = echo_watch;
    end else if (consistent && echo_seen) begin
      fail("training frame with restart = 0 after the block had echoed the far end's restart");
      echo_seen = 1'b0;
    end

    // The far end leaves training just before the block's first restart
    // frame reaches it, so that it takes that frame for the block's tail
    if (leave_before_restart && consistent && first[15]) begin
      leave_before_restart = 1'b0;
      far.hold_exit = 1'b0;
      if (!far.try_leave_training($realtime)) begin
        fail("the far end could not leave training before the block's restart frames");
      end
    end

    if (aligned_zero_watch && consistent && first[14]) begin
      fail("training frame from the block with aligned = 1 while one of its lanes cannot be aligned");
      aligned_zero_watch = 1'b0;
    end

    // First training frame from the block after the loss
    if (training_lost_at > 0 && training_back_at == 0) begin
      training_back_at = $realtime;
    end

    // While a loss is armed, each training frame waits one frame time, so
    // that the last one before the block's first ordinary frame can be lost
    if (lose_last_training) begin
      if (training_held) begin
        far.receive_training(held_restart, held_aligned, held_width, 1'b1, $realtime, held_epoch, held_echo, 1'b1);
      end
      training_held = 1'b1;
      held_restart = first[15];
      held_aligned = first[14];
      held_epoch = first[5];
      held_echo = first[4];
      held_width = far_rx_frame_width;
      return;
    end

    // Messages that the far end sent before it cleared may be lost
    restarts_before = far.restart_events;
    far.receive_training(first[15], first[14], far_rx_frame_width, consistent, $realtime, first[5], first[4],
                         consistent);
    if (far.restart_events != restarts_before) begin
      to_dut.allow_loss();
      lost_copy_valid = 1'b0;
    end
  endtask

  bit      aligned_zero_watch;

  // The block's last training frame lost on the way to the far end, whose
  // receiver then loses its alignment and starts its aligned count again
  bit      lose_last_training;
  bit      training_held;
  bit      held_restart;
  bit      held_aligned;
  bit      held_epoch;
  bit      held_echo;
  int      held_width;
  realtime training_lost_at;
  realtime training_back_at;

  // Restart watches: training frames from the block with restart = 1, the
  // echo held until the block leaves training, and the far end's clear
  // before the block's first ordinary frame after its core reset
  int  far_rx_restart_frames;
  bit  echo_watch;
  bit  echo_seen;
  bit  leave_before_restart;
  bit  clear_watch;
  int  clear_mark;

  // Sequenced frames on the lanes while counted: new under their seq, or sent
  // again. The seq half a wrap ahead is forgotten, so that numbers reused
  // after a wrap count as new.
  function automatic void wire_count(logic [7:0] seq);
    if (!wire_count_open) begin
      return;
    end
    if (wire_seen[seq]) begin
      wire_again++;
    end else begin
      wire_seen[seq] = 1'b1;
      wire_seen[8'(seq + 8'd128)] = 1'b0;
      wire_new++;
    end
  endfunction

  // Sequence of the block's frames on the wire. Every step back is the
  // start of a replay, which needs a nak or a timeout of its own.
  bit          jump_watch;
  int          seq_jumps;
  bit          wire_seq_valid;
  logic [7:0]  wire_seq_last;

  task automatic far_rx_ordinary_frame();
    frame_t frame;
    bit injected;
    int accepted_before;
    isl_message message;
    int lanes;
    far_rx_counting = 1'b0;
    if (echo_seen) begin
      echo_seen = 1'b0;
      echo_watch = 1'b0;
    end
    if (lose_last_training && training_held) begin
      lose_last_training = 1'b0;
      training_held = 1'b0;
      training_lost_at = $realtime;
      far.note("the block's last training frame lost on the way");
      far.receive_training(held_restart, held_aligned, held_width, 1'b0, $realtime, held_epoch, held_echo, 1'b0);
      far.got_aligned = 1'b0;
      far.aligned_sent = 0;
    end
    if (clear_watch) begin
      clear_watch = 1'b0;
      $display("%t first ordinary frame from the block after its core reset", $realtime);
      if (far.restart_events == clear_mark) begin
        fail("the block left training before the far end had cleared for its restart");
      end
    end
    lanes = lanes_of(far_rx_frame_width);
    frame = '0;
    for (int k = 0; k < words_of(far_rx_frame_width); k++) begin
      for (int i = 0; i < lanes; i++) begin
        frame[32 * (k * lanes + i) +: 32] = far_rx_words[k][i];
      end
    end
    injected = 1'b0;
    if (frame_kind(frame) == KIND_SEQ && crc_good(frame) && frame_seq(frame) == far.expected_seq) begin
      if (far_rx_corrupt > 0 && (far_rx_corrupt_seq < 0 || far_rx_corrupt_seq == int'(frame_seq(frame)))) begin
        far_rx_corrupt--;
        far_rx_corrupt_seq = -1;
        injected = 1'b1;
        far.note($sformatf("frame %0d from the block taken as lost", frame_seq(frame)));
        lost_first_copy = frame;
        lost_copy_valid = 1'b1;
        if (nak_delay_frames > 0) begin
          far.held_ack_kind = far.ack_state;
          far.held_ack_seq = far.last_accepted;
          far.hold_acks = 1'b1;
          nak_delay_left = nak_delay_frames + 1;
        end
        frame[200] = ~frame[200];
        if (nak_armed) begin
          nak_seq = frame_seq(frame);
          tag_next_nak = 1'b1;
        end
      end
    end
    if (nak_armed && !tag_next_nak && tagged_sent_at > 0 && frame_kind(frame) == KIND_SEQ &&
        frame_seq(frame) == nak_seq && crc_good(frame)) begin
      nak_armed = 1'b0;
      nak_result = $realtime - tx_period;
    end
    // After a restart the block numbers its frames from 0 again
    if (far.restart_events != seq_zero_mark && !far.discard_ordinary && frame_kind(frame) == KIND_SEQ &&
        crc_good(frame) && !injected) begin
      seq_zero_mark = far.restart_events;
      if (frame_seq(frame) != 8'd0) begin
        fail($sformatf("first frame from the block after a restart has seq %0d", frame_seq(frame)));
      end
    end

    // The copy that replaces a lost frame must be the frame first sent under
    // that seq, not one stored 256 frames earlier or rewritten
    if (lost_copy_valid && !injected && frame_kind(frame) == KIND_SEQ && crc_good(frame) &&
        frame_seq(frame) == far.expected_seq && frame_seq(frame) == frame_seq(lost_first_copy)) begin
      lost_copy_valid = 1'b0;
      if ({frame[479:18], frame[7:0]} !== {lost_first_copy[479:18], lost_first_copy[7:0]}) begin
        fail($sformatf("frame %0d sent again after its loss differs from its first copy (slot 0 %h, first %h)",
                       frame_seq(frame), frame_slot(frame, 0), frame_slot(lost_first_copy, 0)));
      end
    end
    accepted_before = far.frames_accepted;
    if (frame_kind(frame) == KIND_SEQ && crc_good(frame) && !injected) begin
      wire_sequenced++;
    end else if (injected) begin
      wire_sequenced++;
    end
    if (frame_kind(frame) == KIND_SEQ && (crc_good(frame) || injected)) begin
      wire_count(frame_seq(frame));
      if (jump_watch && wire_seq_valid && frame_seq(frame) != 8'(wire_seq_last + 8'd1)) begin
        seq_jumps++;
      end
      wire_seq_last = frame_seq(frame);
      wire_seq_valid = 1'b1;
    end
    if (tx_window_open && frame_kind(frame) == KIND_IDLE) begin
      tx_window_idle++;
    end
    far.receive_frame(frame, injected, $realtime);
    if (stall_watch && crc_good(frame) && !injected) begin
      stall_watch_frame(frame, far.frames_accepted != accepted_before);
    end
    if (far.frames_accepted != accepted_before) begin
      if (probe_armed && tagged_sent_at > 0 && !tag_next_frame) begin
        probe_credit += frame_credit(frame, probe_class);
        if (probe_credit >= probe_slots) begin
          probe_armed = 1'b0;
          probe_result = $realtime - tx_period;
        end
      end
      payload_window_count(far.last_frame_payload);
    end
    while (far.delivered.size() > 0) begin
      message = far.delivered.pop_front();
      to_far.check(message.cls, message.slots);
    end
  endtask

  always @(posedge tx_clk) begin
    far_rx_edge();
  end

  // Frames that reach the far end while the fabric stalls inside a data message
  bit stall_watch;
  int stall_empty_run;
  int stall_empty_run_worst;
  int stall_credit_slots;
  int stall_frames;

  function automatic void stall_watch_frame(frame_t frame, bit accepted);
    stall_frames++;
    if (accepted && far.last_frame_payload > 0) begin
      stall_empty_run = 0;
    end else begin
      stall_empty_run++;
      if (stall_empty_run > stall_empty_run_worst) begin
        stall_empty_run_worst = stall_empty_run;
      end
    end
    if (accepted) begin
      for (int c = 0; c < CLASSES; c++) begin
        stall_credit_slots += frame_credit(frame, c);
      end
    end
  endfunction

  // A data message that stalls for some cycles after two slots. The frames
  // that follow on the lanes are watched for 60 ns.
  task automatic stalled_data_message(int cycles, bit whole_fabric);
    realtime start;
    string how;
    fab_gap_cycles = cycles;
    fab_gap_all = whole_fabric;
    fab_block_after = 2;
    fab_gap_armed = 1;
    fab_pending[CLASS_DAT].push_back(far.new_message(CLASS_DAT, 1'b1));
    start = $realtime;
    while (fab_gap_armed > 0 && $realtime - start < 500.0) begin
      @(posedge core_clk);
    end
    if (fab_gap_armed > 0) begin
      fail("the stalled data message never left the fabric");
      fab_gap_armed = 0;
    end
    stall_empty_run = 0;
    stall_empty_run_worst = 0;
    stall_credit_slots = 0;
    stall_frames = 0;
    stall_watch = 1'b1;
    wait_ns(60);
    stall_watch = 1'b0;
    fab_gap_cycles = 80;
    fab_gap_all = 1'b0;
    how = whole_fabric ? "with the whole fabric" : "alone";
    $display("%t data message stalled %0d cycles %s: %0d frames, longest run without payload %0d, %0d credits returned",
             $realtime, cycles, how, stall_frames, stall_empty_run_worst, stall_credit_slots);
    if (stall_credit_slots == 0) begin
      fail("no credit returned while a data message stalled on fab_tx");
    end
  endtask

  // Transmit payload over a window of tx_clk cycles
  bit     tx_window_open;
  longint tx_window_slots;
  longint tx_window_frames_full;
  longint tx_window_frames;
  longint tx_window_edges_start;

  int tx_window_idle;
  int tx_window_low_credit [CLASSES];
  int fab_window_no_credit [CLASSES];

  function automatic void payload_window_count(int slots);
    if (tx_window_open) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (far.credit_given[c] - far.slots_received[c] < 8) begin
          tx_window_low_credit[c]++;
        end
      end
      tx_window_slots += longint'(slots);
      tx_window_frames++;
      if (slots == 4) begin
        tx_window_frames_full++;
      end
    end
  endfunction

  // Reset state seen from each clock, in edges counted from the change of the
  // reset pin, the first edge after it being edge 1. A sample taken at edge k
  // sees what edge k-1 left. A reset acts on the second edge of its clock, so
  // ports are judged from the third edge on. The fabric ports change right
  // after edge 3 of a core reset and of its release, and fab_tx_credit_* stays
  // 0 up to edge 6 after the release. A core_rst_n change that meets a core_clk
  // edge may move every edge by one, so such a change is judged one edge later.

  int core_reset_edges;
  int tx_reset_edges;
  int tx_core_reset_edges;
  int tx_release_edges;
  int reg_reset_edges;
  int core_release_edges;
  int reg_release_edges;
  int core_reset_length;
  int core_run_length;
  realtime core_edge_at;
  realtime core_change_at;
  bit      core_change_on_edge;

  always @(posedge core_clk) begin
    core_edge_at = $realtime;
    if ($realtime - core_change_at < 0.001) begin
      core_change_on_edge = 1'b1;
    end
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= core_rst_n ? core_release_edges + 1 : 0;
    if (core_rst_n && core_reset_edges > 0) begin
      core_reset_length <= core_reset_edges;
    end
    if (!core_rst_n && core_release_edges > 0) begin
      core_run_length <= core_release_edges;
    end
  end

  always @(core_rst_n) begin
    core_change_at = $realtime;
    core_change_on_edge = $realtime - core_edge_at < 0.001;
  end

  function automatic int core_slip();
    return core_change_on_edge ? 1 : 0;
  endfunction

  function automatic bit core_ports_closed();
    return core_reset_edges >= 3 + core_slip() ||
           (core_release_edges inside {[1:2 + core_slip()]} && core_reset_length >= 3);
  endfunction

  function automatic bit core_ports_open();
    return core_release_edges >= 3 + core_slip() ||
           (core_reset_edges inside {[1:2 + core_slip()]} && core_run_length >= 3);
  endfunction

  // Transmit lanes at a transmit reset, in tx_clk edges from the change of
  // tx_rst_n. tx_active is low after edge 3 and tx_data is 0 after edge 4,
  // so a lane never shows the 0 of logic in reset with tx_active high. After
  // release tx_data stays 0 until tx_active rises, which is after edge 8 at
  // the earliest. A change that meets an edge is judged one edge later.
  localparam int TX_ACTIVE_LOW_EDGE = 3;
  localparam int TX_DATA_ZERO_EDGE  = 4;
  localparam int TX_ACTIVE_LOW_HELD = 8;

  int               tx_rise_edges;
  realtime          tx_edge_at;
  realtime          tx_change_at;
  bit               tx_change_on_edge;
  bit               tx_reset_judged;
  logic [LANES-1:0] tx_active_at_reset;
  logic [LANES-1:0] tx_lane_waking;
  int               tx_lane_errors;

  always @(tx_rst_n) begin
    tx_change_at = $realtime;
    tx_change_on_edge = $realtime - tx_edge_at < 0.001;
    if (!tx_rst_n) begin
      tx_reset_judged = tx_release_edges > 16 && !$isunknown(tx_active);
      tx_active_at_reset = tx_active;
      tx_lane_waking = '0;
    end else if (tx_reset_judged) begin
      tx_lane_waking = '1;
    end
  end

  function automatic void tx_lane_fail(string text);
    tx_lane_errors++;
    if (tx_lane_errors <= 8) begin
      fail(text);
    end
  endfunction

  always @(posedge tx_clk) begin
    int after;
    logic [31:0] word;
    logic [LANES-1:0] data_set;
    logic [LANES-1:0] overlap;
    logic [LANES-1:0] active;
    logic [LANES-1:0] moved;
    logic [LANES-1:0] early;
    tx_edge_at = $realtime;
    if ($realtime - tx_change_at < 0.001) begin
      tx_change_on_edge = 1'b1;
    end
    tx_rise_edges <= tx_rst_n ? tx_rise_edges + 1 : 0;

    // Reset
    after = tx_reset_edges - (tx_change_on_edge ? 1 : 0);
    if (!tx_rst_n && tx_reset_judged && after >= 1) begin
      data_set = '0;
      overlap = '0;
      active = '0;
      moved = '0;
      for (int i = 0; i < LANES; i++) begin
        word = tx_data[32 * i +: 32];
        data_set[i] = after >= TX_DATA_ZERO_EDGE && word !== 32'd0;
        overlap[i] = after >= TX_DATA_ZERO_EDGE && word === 32'd0 && tx_active[i] !== 1'b0;
        active[i] = after >= TX_ACTIVE_LOW_EDGE && tx_active[i] !== 1'b0;
        moved[i] = after < TX_ACTIVE_LOW_EDGE && !tx_change_on_edge && tx_active[i] !== tx_active_at_reset[i];
      end
      if (data_set != '0) begin
        tx_lane_fail($sformatf("tx_data not 0 on lanes %h right after edge %0d of a transmit reset", data_set, after));
      end
      if (overlap != '0) begin
        tx_lane_fail($sformatf("tx_active high with tx_data 0 from reset on lanes %h, right after edge %0d of a transmit reset",
                               overlap, after));
      end
      if ((active & ~overlap) != '0) begin
        tx_lane_fail($sformatf("tx_active %h right after edge %0d of a transmit reset", tx_active, after));
      end
      if (moved != '0) begin
        tx_lane_fail($sformatf("tx_active %h right after edge %0d of a transmit reset, %h before it", tx_active, after,
                               tx_active_at_reset));
      end
    end

    // Release, until each lane's tx_active rises
    after = tx_rise_edges - (tx_change_on_edge ? 1 : 0);
    if (tx_rst_n && after >= 1 && tx_lane_waking != '0) begin
      early = '0;
      data_set = '0;
      for (int i = 0; i < LANES; i++) begin
        if (tx_lane_waking[i] && tx_active[i] === 1'b1) begin
          early[i] = after <= TX_ACTIVE_LOW_HELD;
          tx_lane_waking[i] = 1'b0;
        end else if (tx_lane_waking[i] && tx_data[32 * i +: 32] !== 32'd0) begin
          data_set[i] = 1'b1;
        end
      end
      if (early != '0) begin
        tx_lane_fail($sformatf("tx_active rises on lanes %h right after edge %0d of a transmit release", early, after));
      end
      if (data_set != '0) begin
        tx_lane_fail($sformatf("tx_data not 0 on lanes %h with tx_active %h, right after edge %0d of a transmit release",
                               data_set, tx_active, after));
      end
    end
  end

  // tx_active is low from the third edge of a transmit reset. A core reset
  // reaches the transmit side through the core's own synchronizer (three core
  // edges) and then the transmit side's.
  always @(posedge tx_clk) begin
    tx_reset_edges <= tx_rst_n ? 0 : tx_reset_edges + 1;
    tx_core_reset_edges <= core_rst_n ? 0 : tx_core_reset_edges + 1;
    tx_release_edges <= (tx_rst_n && core_rst_n) ? tx_release_edges + 1 : 0;
    if (((tx_reset_edges >= 3 && !tx_reset_judged) || tx_core_reset_edges >= 8) && tx_active !== '0) begin
      fail($sformatf("tx_active %h while the transmit side is in reset", tx_active));
    end
  end

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
    reg_release_edges <= reg_rst_n ? reg_release_edges + 1 : 0;
    if (reg_reset_edges >= 2 && reg_ack !== 1'b0) begin
      fail("reg_ack while the register port is in reset");
    end
  end

  // Fabric outputs leave core_clk registers, so they change only at a rising
  // core_clk edge. The fabric inputs change 50 ps after the edge, and a path
  // from them to an output would show there.
  int      port_edge_errors;

  always @(fab_tx_ready or fab_tx_credit_req or fab_tx_credit_prb or fab_tx_credit_rsp or fab_tx_credit_dat or
           fab_rx_valid or fab_rx_data) begin
    if ($realtime > 0.002 && $realtime != core_edge_at) begin
      port_edge_errors++;
      if (port_edge_errors <= 5) begin
        fail($sformatf("fabric output changed %0.3f ns after the last core_clk edge", $realtime - core_edge_at));
      end
    end
  end

  // Fabric to link (fab_tx)

  isl_message fab_pending [CLASSES][$];
  isl_message fab_current [CLASSES];
  int         fab_current_next [CLASSES];
  int         fab_credit [CLASSES];
  int         fab_granted [CLASSES];
  int         fab_sent [CLASSES];
  bit         fab_holes;
  bit         fab_flags_wrong;
  int         fab_block_class;
  int         fab_block_cycles;
  int         fab_block_after;
  int         fab_gap_cycles;
  bit         fab_gap_all;
  int         fab_gap_armed;
  longint     fab_tx_slots;
  isl_message fab_offer_message [3];
  int         fab_offer_slot [3];

  function automatic int fab_pending_slots();
    int count;
    count = 0;
    for (int c = 0; c < CLASSES; c++) begin
      foreach (fab_pending[c][i]) begin
        count += fab_pending[c][i].slots.size();
      end
      if (fab_current[c] != null) begin
        count += fab_current[c].slots.size() - fab_current_next[c];
      end
    end
    return count;
  endfunction

  // The link form of a fabric message carries its type code in the first slot
  function automatic isl_message link_form(isl_message message);
    isl_message copy;
    copy = new(message.cls, message.id);
    foreach (message.slots[k]) begin
      copy.slots.push_back(message.slots[k]);
    end
    copy.slots[0][2:0] = type_of_class(message.cls);
    return copy;
  endfunction

  function automatic void fab_tx_reset();
    for (int c = 0; c < CLASSES; c++) begin
      fab_current[c] = null;
      fab_credit[c] = 0;
      fab_granted[c] = 0;
      fab_sent[c] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      fab_offer_message[k] = null;
    end
  endfunction

  function automatic int fab_credit_returned(int cls);
    case (cls)
      CLASS_REQ: return int'(fab_tx_credit_req);
      CLASS_PRB: return int'(fab_tx_credit_prb);
      CLASS_RSP: return int'(fab_tx_credit_rsp);
      default:   return int'(fab_tx_credit_dat);
    endcase
  endfunction

  always @(posedge core_clk) begin
    fab_tx_edge();
  end

  int first_grant_edge;

  task automatic fab_tx_edge();
    bit granted;
    bit taken;
    bit in_reset;
    int returned;
    int offered;
    int cls;
    int choices [$];
    logic [127:0] word;
    logic [2:0] valid_next;
    logic [383:0] data_next;

    in_reset = core_ports_closed();
    if (in_reset) begin
      if (fab_tx_ready !== 3'b000) begin
        fail($sformatf("fab_tx_ready %b while the core is in reset", fab_tx_ready));
      end
      if ({fab_tx_credit_req, fab_tx_credit_prb, fab_tx_credit_rsp, fab_tx_credit_dat} !== '0) begin
        fail("fab_tx_credit_* not 0 while the core is in reset");
      end
    end else if (core_ports_open() && fab_tx_ready !== 3'b111) begin
      fail($sformatf("fab_tx_ready %b with the core out of reset", fab_tx_ready));
    end

    // Transfers of the cycle that ends here
    taken = (fab_tx_valid != 3'b000) && ((fab_tx_valid & fab_tx_ready) == fab_tx_valid);
    if ((fab_tx_valid & fab_tx_ready) != 3'b000 && !taken) begin
      fail($sformatf("fab_tx takes part of a cycle: valid %b ready %b", fab_tx_valid, fab_tx_ready));
    end
    if (taken) begin
      for (int k = 0; k < 3; k++) begin
        if (fab_tx_valid[k]) begin
          fab_tx_slots++;
          cls = fab_offer_message[k].cls;
          fab_sent[cls]++;
          if (fab_sent[cls] > fab_granted[cls]) begin
            fail($sformatf("%s slot sent on fab_tx without a credit: %0d sent, %0d granted since the core reset",
                           class_name(cls), fab_sent[cls], fab_granted[cls]));
          end
          if (core_rst_n && fab_offer_slot[k] == fab_offer_message[k].slots.size() - 1) begin
            to_far.add(link_form(fab_offer_message[k]));
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        fab_offer_message[k] = null;
      end
    end

    // Credits granted by the block
    if (core_release_edges >= 1 && $isunknown({fab_tx_ready, fab_tx_credit_req, fab_tx_credit_prb, fab_tx_credit_rsp,
                                                fab_tx_credit_dat})) begin
      fail($sformatf("fab_tx_ready or fab_tx_credit_* unknown after the core reset: %b %h %h %h %h", fab_tx_ready,
                     fab_tx_credit_req, fab_tx_credit_prb, fab_tx_credit_rsp, fab_tx_credit_dat));
    end
    // The first grant after a release comes right after edge 6, because every
    // class of a link in training is granted its whole queue
    granted = {fab_tx_credit_req, fab_tx_credit_prb, fab_tx_credit_rsp, fab_tx_credit_dat} != '0;
    if (!core_rst_n) begin
      first_grant_edge = -1;
    end else if (granted && first_grant_edge < 0 && core_reset_length >= 3) begin
      first_grant_edge = core_release_edges;
      if (first_grant_edge != 6 + core_slip()) begin
        fail($sformatf("first fab_tx_credit grant after the core reset right after edge %0d of its release, not edge %0d",
                       first_grant_edge, 6 + core_slip()));
      end
    end
    if (core_release_edges >= 1 && core_reset_edges == 0) begin
      for (int c = 0; c < CLASSES; c++) begin
        returned = fab_credit_returned(c);
        if (returned > 4) begin
          fail($sformatf("fab_tx_credit for %s is %0d, above 4", class_name(c), returned));
        end
        fab_credit[c] += returned;
        fab_granted[c] += returned;
        if (fab_credit[c] > QUEUE_SLOTS) begin
          fail($sformatf("fabric holds %0d %s credits, more than the 256-slot queue", fab_credit[c],
                         class_name(c)));
        end
      end
    end

    // Core reset: the fabric drops its credits and a message of which only a
    // part was sent. It offers nothing until the reset has acted, so that
    // every slot offered later is judged.
    if (!core_rst_n && core_reset_edges < 3) begin
      if (core_reset_edges == 0) begin
        fab_tx_reset();
      end
      fab_tx_valid <= #0.05 3'b000;
      return;
    end

    // Offer for the next cycle, held until taken. Fabric inputs change 50 ps
    // after the edge, as they would leave the fabric's own registers.
    if (fab_offer_message[0] != null || fab_offer_message[1] != null || fab_offer_message[2] != null) begin
      return;
    end
    if (fab_block_cycles > 0) begin
      fab_block_cycles--;
    end
    if (tx_window_open) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (fab_credit[c] == 0 && (fab_pending[c].size() > 0 || fab_current[c] != null)) begin
          fab_window_no_credit[c]++;
        end
      end
    end
    offered = 0;
    valid_next = 3'b000;
    data_next = fab_tx_data;
    for (int k = 0; k < 3; k++) begin
      if (offered >= 3 || (fab_holes && $urandom_range(0, 3) == 0)) begin
        continue;
      end
      choices.delete();
      for (int c = 0; c < CLASSES; c++) begin
        if (fab_credit[c] == 0 || (fab_block_cycles > 0 && (c == fab_block_class || fab_block_class == CLASSES))) begin
          continue;
        end
        if (fab_current[c] == null && fab_pending[c].size() > 0) begin
          fab_current[c] = fab_pending[c].pop_front();
          fab_current_next[c] = 0;
        end
        if (fab_current[c] != null) begin
          choices.push_back(c);
        end
      end
      if (choices.size() == 0) begin
        break;
      end
      cls = choices[own_random ? own_draw(choices.size()) : $urandom_range(0, choices.size() - 1)];
      fab_offer_message[k] = fab_current[cls];
      fab_offer_slot[k] = fab_current_next[cls];
      word = '0;
      word[111:0] = fab_current[cls].slots[fab_current_next[cls]];
      word[113:112] = 2'(cls);
      word[114] = fab_current_next[cls] == 0;
      word[115] = fab_current_next[cls] == fab_current[cls].slots.size() - 1;
      if (fab_flags_wrong) begin
        word[115:114] = 2'($urandom());
      end
      data_next[128 * k +: 128] = word;
      valid_next[k] = 1'b1;
      fab_credit[cls]--;
      offered++;
      fab_current_next[cls]++;
      if (fab_gap_armed > 0 && cls == CLASS_DAT && fab_current_next[cls] == fab_block_after) begin
        fab_gap_armed--;
        fab_block_class = fab_gap_all ? CLASSES : CLASS_DAT;
        fab_block_cycles = fab_gap_cycles;
      end
      if (fab_current_next[cls] == fab_current[cls].slots.size()) begin
        fab_current[cls] = null;
      end
    end
    fab_tx_valid <= #0.05 valid_next;
    fab_tx_data <= #0.05 data_next;
  endtask

  // Link to fabric (fab_rx)

  int         fab_rx_space;
  int         dut_credit [CLASSES];
  int         credit_to_give [CLASSES];
  int         credit_given_last [CLASSES];
  bit         fab_rx_credit_enable;
  bit         fab_rx_hold;
  int         fab_rx_held [CLASSES];
  int         fab_rx_ready_mode;
  slot_t      fab_rx_assembly [CLASSES][$];
  longint     fab_rx_slots;
  longint     fab_rx_class_slots [CLASSES];

  // Request credit returns at the release of a core reset. The first return
  // counted is the one in the cycle after edge 3, and every earlier one is lost.
  localparam int CREDIT_FIRST_CYCLE  = 3;
  localparam int CREDIT_EARLY_RETURN = 1;
  localparam int CREDIT_FIRST_RETURN = 2;

  bit         credit_edge_armed;

  localparam int READY_ALL    = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_LOW    = 2;

  // Ready-to-valid. A slot may arrive on channel c in cycle t only if ready
  // was high in cycle t-2, and the fabric takes every slot that arrives. Each
  // channel lands its slots in a buffer of its own, which drains one slot a
  // cycle unless the fabric downstream stalls, and a slot frees its class
  // credit when it drains. Ready is high only while the buffer has room for
  // every slot that the ready bits already given can still bring.
  localparam int FAB_RX_BUFFER = 4;

  logic [2:0] ready_before_1;
  logic [2:0] ready_before_2;
  // Each buffer is a ring of class codes. Verilator 5.046 pushes to the wrong
  // queue of an array of queues inside an unrolled loop, so no queue is used.
  int         landing_class [3][8];
  int         landing_head [3];
  int         landing_count [3];
  int         drain_stall [3];
  int         ready_stall [3];
  int         ready_low_run [3];
  int         ready_short_stalls [3];
  int         ready_long_stalls [3];
  int         landing_full_cycles [3];
  int         ready_rule_errors;

  // Receive payload over a window, from a least-squares fit of bits against time
  bit    rx_window_open;
  real   rx_window_start;
  real   fit_count;
  real   fit_sum_t;
  real   fit_sum_y;
  real   fit_sum_tt;
  real   fit_sum_ty;
  real   fit_bits;

  function automatic void fab_rx_reset();
    for (int c = 0; c < CLASSES; c++) begin
      dut_credit[c] = 0;
      credit_to_give[c] = fab_rx_space;
      credit_given_last[c] = 0;
      fab_rx_held[c] = 0;
      fab_rx_assembly[c].delete();
    end
    for (int k = 0; k < 3; k++) begin
      landing_head[k] = 0;
      landing_count[k] = 0;
      drain_stall[k] = 0;
      ready_stall[k] = 0;
    end
    fab_rx_credit_enable = 1'b0;
  endfunction

  function automatic void clear_stall_counts();
    for (int k = 0; k < 3; k++) begin
      ready_low_run[k] = 0;
      ready_short_stalls[k] = 0;
      ready_long_stalls[k] = 0;
      landing_full_cycles[k] = 0;
    end
  endfunction

  // Stall lengths: mostly one cycle, some a few cycles, a few long
  function automatic int stall_draw();
    int draw;
    draw = $urandom_range(0, 9999);
    if (draw < 600) begin
      return 1;
    end else if (draw < 800) begin
      return $urandom_range(2, 6);
    end else if (draw < 810) begin
      return $urandom_range(20, 100);
    end
    return 0;
  endfunction

  function automatic void free_fabric_slot(int cls);
    if (fab_rx_hold) begin
      fab_rx_held[cls]++;
    end else begin
      credit_to_give[cls]++;
    end
  endfunction

  always @(posedge core_clk) begin
    fab_rx_edge();
  end

  task automatic fab_rx_edge();
    logic [2:0] valid;
    logic [2:0] ready_now;
    logic [2:0] ready_next;
    logic [127:0] word;
    int cls;
    int give [CLASSES];
    int promised;
    real t;

    valid = fab_rx_valid;
    ready_now = fab_rx_ready;
    if (core_ports_closed()) begin
      if (valid !== 3'b000) begin
        fail($sformatf("fab_rx_valid %b while the core is in reset", valid));
      end
    end

    // Ready of two cycles ago allows this cycle's slots
    for (int k = 0; k < 3; k++) begin
      if (valid[k] === 1'b1 && ready_before_2[k] !== 1'b1) begin
        ready_rule_errors++;
        if (ready_rule_errors <= 10) begin
          fail($sformatf("fab_rx_valid[%0d] high, but fab_rx_ready[%0d] was low two cycles before (ready %b, %b, %b)",
                         k, k, ready_before_2, ready_before_1, ready_now));
        end
      end
      if (ready_now[k] === 1'b0) begin
        ready_low_run[k]++;
      end else if (ready_low_run[k] > 0) begin
        if (ready_low_run[k] == 1) begin
          ready_short_stalls[k]++;
        end else if (ready_low_run[k] >= 20) begin
          ready_long_stalls[k]++;
        end
        ready_low_run[k] = 0;
      end
    end
    ready_before_2 = ready_before_1;
    ready_before_1 = ready_now;

    if (!core_rst_n) begin
      fab_rx_reset();
      fab_rx_credit_req <= #0.05 2'd0;
      fab_rx_credit_prb <= #0.05 2'd0;
      fab_rx_credit_rsp <= #0.05 2'd0;
      fab_rx_credit_dat <= #0.05 2'd0;
      fab_rx_ready <= #0.05 3'b111;
      return;
    end
    if (credit_edge_armed) begin
      credit_edge_drive();
    end
    if (core_release_edges < 3) begin
      return;
    end
    if ($isunknown(valid)) begin
      fail($sformatf("fab_rx_valid unknown: %b", valid));
      return;
    end
    if (valid != 3'b000 && valid != 3'b001 && valid != 3'b011 && valid != 3'b111) begin
      fail($sformatf("fab_rx_valid %b does not fill the channels from channel 0", valid));
    end

    // Every valid slot moves, whatever ready is now
    for (int k = 0; k < 3; k++) begin
      if (!valid[k]) begin
        continue;
      end
      word = fab_rx_data[128 * k +: 128];
      if ($isunknown(word)) begin
        fail($sformatf("fab_rx_data of channel %0d unknown with its valid high: %h", k, word));
        continue;
      end
      cls = int'(word[113:112]);
      fab_rx_slots++;
      fab_rx_class_slots[cls]++;
      if (landing_count[k] >= FAB_RX_BUFFER) begin
        fail($sformatf("fab_rx channel %0d overruns the fabric's %0d-slot buffer", k, FAB_RX_BUFFER));
      end else begin
        landing_class[k][(landing_head[k] + landing_count[k]) % 8] = cls;
        landing_count[k]++;
      end
      if (word[127:116] != 0) begin
        fail($sformatf("fab_rx channel %0d bits [127:116] not zero: %h", k, word));
      end
      if (dut_credit[cls] <= 0) begin
        fail($sformatf("%s slot sent to the fabric without a credit", class_name(cls)));
      end
      dut_credit[cls]--;
      if (word[114] != (fab_rx_assembly[cls].size() == 0)) begin
        fail($sformatf("%s slot with first = %0d after %0d slots of its message", class_name(cls), word[114],
                       fab_rx_assembly[cls].size()));
        fab_rx_assembly[cls].delete();
      end
      fab_rx_assembly[cls].push_back(word[111:0]);
      if (word[115] != (fab_rx_assembly[cls].size() == slots_of_class(cls))) begin
        fail($sformatf("%s slot with last = %0d as slot %0d of its message", class_name(cls), word[115],
                       fab_rx_assembly[cls].size()));
      end
      if (fab_rx_assembly[cls].size() == slots_of_class(cls)) begin
        to_dut.check(cls, fab_rx_assembly[cls]);
        fab_rx_assembly[cls].delete();
      end
      if (rx_window_open) begin
        t = real'($realtime) - rx_window_start;
        fit_bits += 112.0;
        fit_count += 1.0;
        fit_sum_t += t;
        fit_sum_y += fit_bits;
        fit_sum_tt += t * t;
        fit_sum_ty += t * fit_bits;
      end
    end

    // Drain the buffers and choose the next ready
    for (int k = 0; k < 3; k++) begin
      if (landing_count[k] >= FAB_RX_BUFFER) begin
        landing_full_cycles[k]++;
      end
      if (drain_stall[k] > 0) begin
        drain_stall[k]--;
      end else if (landing_count[k] > 0) begin
        free_fabric_slot(landing_class[k][landing_head[k]]);
        landing_head[k] = (landing_head[k] + 1) % 8;
        landing_count[k]--;
      end
      if (fab_rx_ready_mode == READY_STALLS && drain_stall[k] == 0) begin
        drain_stall[k] = stall_draw();
      end
      promised = landing_count[k] + int'(ready_before_1[k]) + int'(ready_before_2[k]) + 1;
      if (fab_rx_ready_mode == READY_STALLS && ready_stall[k] == 0) begin
        ready_stall[k] = stall_draw();
      end
      case (fab_rx_ready_mode)
        READY_LOW:    ready_next[k] = 1'b0;
        READY_STALLS: ready_next[k] = ready_stall[k] == 0 && promised <= FAB_RX_BUFFER;
        default:      ready_next[k] = promised <= FAB_RX_BUFFER;
      endcase
      if (ready_stall[k] > 0) begin
        ready_stall[k]--;
      end
    end

    // Credits for the block: those driven last cycle become usable now
    if (!fab_rx_credit_enable && fab_tx_ready === 3'b111) begin
      fab_rx_credit_enable = 1'b1;
    end
    for (int c = 0; c < CLASSES; c++) begin
      give[c] = 0;
      if (credit_edge_armed && c == CLASS_REQ) begin
        continue;
      end
      dut_credit[c] += credit_given_last[c];
      if (fab_rx_credit_enable) begin
        give[c] = credit_to_give[c] > 3 ? 3 : credit_to_give[c];
      end
      credit_to_give[c] -= give[c];
      credit_given_last[c] = give[c];
    end
    if (!credit_edge_armed) begin
      fab_rx_credit_req <= #0.05 2'(give[CLASS_REQ]);
    end
    fab_rx_credit_prb <= #0.05 2'(give[CLASS_PRB]);
    fab_rx_credit_rsp <= #0.05 2'(give[CLASS_RSP]);
    fab_rx_credit_dat <= #0.05 2'(give[CLASS_DAT]);
    fab_rx_ready <= #0.05 ready_next;
  endtask

  // A return driven now is in the cycle after edge core_release_edges + 1.
  // The early one is lost, so the fabric still owes that space.
  task automatic credit_edge_drive();
    int cycle;
    int count;
    cycle = core_release_edges + 1;
    count = 0;
    if (cycle == CREDIT_FIRST_CYCLE - 1) begin
      count = CREDIT_EARLY_RETURN;
    end else if (cycle == CREDIT_FIRST_CYCLE) begin
      count = CREDIT_FIRST_RETURN;
      dut_credit[CLASS_REQ] += count;
      credit_to_give[CLASS_REQ] -= count;
    end
    fab_rx_credit_req <= #0.05 2'(count);
  endtask

  function automatic void fab_rx_release();
    fab_rx_hold = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      credit_to_give[c] += fab_rx_held[c];
      fab_rx_held[c] = 0;
    end
  endfunction

  // Stalls seen on fab_rx_ready during a step: every channel must have had
  // one-cycle and long ones
  task automatic expect_ready_stalls(string what);
    $display("%t %s: one-cycle ready stalls %0d %0d %0d, long ones %0d %0d %0d, cycles with a full buffer %0d %0d %0d",
             $realtime, what, ready_short_stalls[0], ready_short_stalls[1], ready_short_stalls[2],
             ready_long_stalls[0], ready_long_stalls[1], ready_long_stalls[2], landing_full_cycles[0],
             landing_full_cycles[1], landing_full_cycles[2]);
    for (int k = 0; k < 3; k++) begin
      if (ready_short_stalls[k] == 0 || ready_long_stalls[k] == 0) begin
        fail($sformatf("%s: channel %0d saw no one-cycle or no long ready stall", what, k));
      end
    end
  endtask

  // Register port

  bit      reg_busy;
  realtime reg_issue_at;
  int      reg_limit;
  logic    reg_ack_last;

  always @(posedge reg_clk) begin
    if (reg_reset_edges == 0 && reg_release_edges >= 2) begin
      if (reg_ack === 1'b1 && reg_ack_last === 1'b1) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack === 1'b1 && !reg_busy) begin
        fail("reg_ack without a request");
      end
    end
    reg_ack_last = reg_ack;
  end

  // One access; acked is 0 when it was dropped by a register port reset
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit acked);
    int cycles;
    // Inputs change a little after the edge, because the bench drives them from
    // an initial block in which the simulator makes every assignment blocking
    @(posedge reg_clk);
    #0.2;
    reg_issue_at = $realtime;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_busy = 1'b1;
    acked = 1'b0;
    error = 1'b0;
    rdata = '0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        break;
      end
      if (reg_release_edges >= 1) begin
        cycles++;
      end
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        error = reg_error;
        break;
      end
      if (cycles > reg_limit) begin
        fail($sformatf("register access to %h not acknowledged within %0d reg_clk cycles", address, reg_limit));
        break;
      end
    end
    #0.2;
    reg_req = 1'b0;
    reg_busy = 1'b0;
    if (acked && write && rdata !== 32'd0) begin
      fail($sformatf("reg_rdata %h on a write to %h", rdata, address));
    end
    if (acked && $isunknown({error, rdata})) begin
      fail($sformatf("unknown reg_error or reg_rdata on an access to %h", address));
    end
    @(posedge reg_clk);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit acked;
    reg_access(1'b0, address, 32'd0, data, error, acked);
    if (acked && error) begin
      fail($sformatf("read of %h answered with reg_error", address));
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit acked;
    reg_access(1'b1, address, data, rdata, error, acked);
    if (acked && error) begin
      fail($sformatf("write of %h to %h answered with reg_error", data, address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] rdata;
    bit error;
    bit acked;
    reg_access(write, address, data, rdata, error, acked);
    if (!acked || !error) begin
      fail($sformatf("%s: access to %h not answered with reg_error", what, address));
    end
  endtask

  // Traffic sources

  int  gen_dut_left;
  int  gen_far_left;
  int  mix [CLASSES];
  int  gen_level;

  // Random source of the bench's own, seeded from +seed, so that steps which
  // need traffic to differ by seed do not depend on how a simulator seeds
  // $urandom in each process
  bit          own_random;
  int unsigned own_state;

  function automatic void own_seed(int round);
    own_state = 32'h9E37_79B9 * (32'(seed) * 32'd16 + 32'(round) + 32'd1);
    if (own_state == 0) begin
      own_state = 32'h1234_5678;
    end
    repeat (8) void'(own_draw(2));
  endfunction

  function automatic int own_draw(int count);
    own_state ^= own_state << 13;
    own_state ^= own_state >> 17;
    own_state ^= own_state << 5;
    return int'(own_state % 32'(count));
  endfunction

  function automatic int pick_class();
    int total;
    int draw;
    total = 0;
    for (int c = 0; c < CLASSES; c++) begin
      total += mix[c];
    end
    draw = own_random ? own_draw(total) : $urandom_range(0, total - 1);
    for (int c = 0; c < CLASSES; c++) begin
      if (draw < mix[c]) begin
        return c;
      end
      draw -= mix[c];
    end
    return CLASS_REQ;
  endfunction

  always @(posedge core_clk) begin
    isl_message message;
    while (gen_dut_left > 0 && fab_pending_slots() < gen_level) begin
      message = far.new_message(pick_class(), 1'b1);
      fab_pending[message.cls].push_back(message);
      gen_dut_left--;
    end
    while (gen_far_left > 0 && far.pending_slots() < gen_level) begin
      far.queue_message(far.new_message(pick_class(), 1'b0));
      gen_far_left--;
    end
  end

  // Steps shared by the runs

  task automatic set_mix(int request, int probe, int response, int data);
    mix[CLASS_REQ] = request;
    mix[CLASS_PRB] = probe;
    mix[CLASS_RSP] = response;
    mix[CLASS_DAT] = data;
  endtask

  task automatic phase(string title);
    $display("%t phase: %s", $realtime, title);
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  task automatic wait_link_up_quiet(realtime limit);
    realtime start;
    start = $realtime;
    while (!(far.active && far.seen_ordinary) && $realtime - start < limit) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_link_up(realtime limit);
    realtime start;
    start = $realtime;
    while (!(far.active && far.seen_ordinary)) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("link not up within %0t ns", limit));
        return;
      end
    end
  endtask

  // Wait until every message has arrived and no frame is outstanding
  task automatic drain(realtime limit);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge core_clk);
      if (gen_dut_left == 0 && gen_far_left == 0 && fab_pending_slots() == 0 && far.pending_slots() == 0 &&
          to_far.pending() == 0 && to_dut.pending() == 0 && far.outstanding_count() == 0 &&
          fab_tx_valid == 3'b000 && far.active) begin
        break;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("traffic not drained within %0t ns: %0d and %0d messages pending, %0d frames outstanding",
                       limit, to_far.pending(), to_dut.pending(), far.outstanding_count()));
        break;
      end
    end
    wait_ns(60);
  endtask

  // Errors on the way to the block: frames corrupted or lost by the far end
  task automatic corrupt_to_dut(int count);
    inject_corrupt = count;
    wait_injected();
  endtask

  task automatic drop_to_dut(int count);
    inject_drop = count;
    wait_injected();
  endtask

  // Frames from the block that the far end takes as lost, the next one or the
  // one with a given seq
  task automatic lose_from_dut(int seq);
    far_rx_corrupt = 1;
    far_rx_corrupt_seq = seq;
    wait_injected();
  endtask

  task automatic wait_injected();
    realtime start;
    start = $realtime;
    while (inject_corrupt > 0 || inject_drop > 0 || far_rx_corrupt > 0) begin
      @(posedge core_clk);
      if ($realtime - start > 1000.0) begin
        fail("an injected error found no frame to act on");
        inject_corrupt = 0;
        inject_drop = 0;
        far_rx_corrupt = 0;
        return;
      end
    end
  endtask

  task automatic traffic(int to_far_count, int to_dut_count);
    gen_dut_left += to_far_count;
    gen_far_left += to_dut_count;
  endtask

  // Resets at time 0 with the clocks running, then bring the link up
  task automatic start_link();
    release_resets();
    wait_link_up(3000);
  endtask

  task automatic release_resets();
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = '0;
    wait_ns(80);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_n = '1;
  endtask

  // While no class can be sent, the block grants each class its whole queue
  task automatic expect_whole_queue_granted(string what);
    for (int c = 0; c < CLASSES; c++) begin
      if (fab_granted[c] != QUEUE_SLOTS) begin
        fail($sformatf("%s: %0d %s credits granted since the core reset, not the whole 256-slot queue", what,
                       fab_granted[c], class_name(c)));
      end
    end
  endtask

  // A class that the far end has stopped, with no restart since the core
  // reset: every grant not yet sent on the link is a free slot of its queue
  task automatic expect_whole_queue_stalled();
    int stopped;
    stopped = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (far.credit_given[c] - far.slots_received[c] >= slots_of_class(c)) begin
        continue;
      end
      stopped++;
      if (fab_granted[c] - far.slots_received[c] != QUEUE_SLOTS) begin
        fail($sformatf("%s stopped by the far end: %0d credits granted and %0d slots sent, not the whole 256-slot queue",
                       class_name(c), fab_granted[c], far.slots_received[c]));
      end
    end
    $display("%t %0d classes stopped by the far end's credits", $realtime, stopped);
    if (stopped == 0) begin
      fail("no class stopped by the far end's credits");
    end
  endtask

  // An upshift starts the clocks of the lanes that join 16 cycles ahead
  task automatic far_set_width(int width);
    bit auto_stop;
    auto_stop = lane_auto_stop;
    if (width < far.tx_width) begin
      lane_auto_stop = 1'b0;
      for (int i = lanes_of(far.tx_width); i < lanes_of(width); i++) begin
        lane_wake(i);
      end
      wait_ns(16 * far_period);
    end
    far.request_width(width);
    wait_ns(8 * far_period);
    lane_auto_stop = auto_stop;
  endtask

  task automatic dut_set_width(int width);
    reg_write_word(ADDR_CONTROL, 32'(width));
  endtask

  task automatic expect_status(int tx_width, int rx_width, string what);
    reg_expect(ADDR_STATUS, {24'd0, 1'b0, 1'b0, 1'b0, 1'b1, 2'(rx_width), 2'(tx_width)}, 32'h7F, what);
  endtask

  task automatic clear_counters();
    for (logic [15:0] address = ADDR_CRC_ERRORS; address <= ADDR_DESKEW_LATE; address += 4) begin
      if (address == ADDR_EB_OVERFLOW || address == ADDR_FIFO_ERROR || address == ADDR_DESKEW_LATE) begin
        reg_write_word(address, 32'hFFFF);
      end else begin
        reg_write_word(address, 32'hFFFF_FFFF);
      end
    end
    far.clear_counters();
    wire_sequenced = 0;
  endtask

  // The block's receiver against the copy of it built from what the far end sent
  task automatic check_receiver_counters(string what);
    reg_expect(ADDR_CRC_ERRORS, 32'(far.mirror_crc_errors), '1, {what, ": CRC_ERRORS"});
    reg_expect(ADDR_SEQ_ERRORS, 32'(far.mirror_seq_errors), '1, {what, ": SEQ_ERRORS"});
    reg_expect(ADDR_NAKS_SENT, 32'(far.mirror_naks_sent), '1, {what, ": NAKS_SENT"});
    reg_expect(ADDR_RX_FRAMES, 32'(far.mirror_rx_frames), '1, {what, ": RX_FRAMES"});
  endtask

  // Every sequenced frame on the wire is counted once, as sent for the first
  // time or as replayed. A frame that the replay sends before its first
  // sending may count either way.
  task automatic check_transmit_counters(string what);
    int sent;
    int replayed;
    read_counter(ADDR_TX_FRAMES, sent);
    read_counter(ADDR_REPLAYED_FRAMES, replayed);
    if (longint'(sent) + longint'(replayed) != wire_sequenced || sent > far.rx_frames || sent + replayed < far.rx_frames) begin
      fail($sformatf("%s: TX_FRAMES %0d and REPLAYED_FRAMES %0d against %0d sequenced frames on the wire, %0d of them new",
                     what, sent, replayed, wire_sequenced, far.rx_frames));
    end
  endtask

  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // Core cycles of the block's own credit round trip, measured with one frame
  // from the far end on a quiet link, less 1 tx_clk cycle for the tx_data
  // register after the lane FIFO.
  realtime credit_round_trip_worst;

  task automatic credit_probe(int cls, int count);
    realtime pins;
    real cycles;
    probe_class = cls;
    probe_slots = count * slots_of_class(cls);
    probe_credit = 0;
    probe_result = 0;
    tagged_sent_at = 0;
    @(posedge core_clk);
    for (int n = 0; n < count; n++) begin
      far.queue_message(far.new_message(cls, 1'b0));
    end
    probe_armed = 1'b1;
    tag_next_frame = 1'b1;
    wait_ns(120);
    if (probe_armed) begin
      fail($sformatf("credit for the %s probe frame not returned", class_name(cls)));
      probe_armed = 1'b0;
      return;
    end
    pins = tagged_pin_time();
    cycles = (probe_result - tx_period - pins) / core_period;
    $display("%t credit round trip, %0d %s slot(s): %0.2f ns pin to pin, %0.1f core cycles to the lane FIFO write",
             $realtime, probe_slots, class_name(cls), probe_result - pins, cycles);
    if (cycles > credit_round_trip_worst) begin
      credit_round_trip_worst = cycles;
    end
    if (cycles > 40.0) begin
      fail($sformatf("credit round trip of %0.1f core cycles, above 40", cycles));
    end
  endtask

  // Nak to replay, at x16: from the edge that reads the nak frame's last word
  // out of the elastic buffers to the write of the replayed frame into the
  // lane FIFOs. Taken from the pins, less the longest path into the elastic
  // buffer read (2 rx_clk and 3 core cycles) and the shortest path out of the
  // lane FIFO (the tx_data register, 1 tx_clk cycle).
  real nak_cycles_worst;
  real nak_pin_cycles_worst;

  task automatic nak_measure();
    realtime pins;
    real pin_cycles;
    real cycles;
    tagged_sent_at = 0;
    nak_result = 0;
    nak_armed = 1'b1;
    far_rx_corrupt = 1;
    far_rx_corrupt_seq = -1;
    wait_ns(150);
    if (nak_armed || nak_result == 0) begin
      fail("no replay seen after a nak");
      nak_armed = 1'b0;
      tag_next_nak = 1'b0;
      return;
    end
    pins = tagged_pin_time();
    pin_cycles = (nak_result - pins) / core_period;
    cycles = (nak_result - pins - 2.0 * far_period - 3.0 * core_period - tx_period) / core_period;
    $display("%t nak to replay: %0.2f ns pin to pin (%0.1f core cycles), %0.1f core cycles estimated",
             $realtime, nak_result - pins, pin_cycles, cycles);
    if (cycles > nak_cycles_worst) begin
      nak_cycles_worst = cycles;
    end
    if (pin_cycles > nak_pin_cycles_worst) begin
      nak_pin_cycles_worst = pin_cycles;
    end
  endtask

  longint fab_tx_slots_start;
  longint fab_rx_slots_start;
  realtime window_start;

  task automatic open_windows();
    fab_tx_slots_start = fab_tx_slots;
    tx_window_idle = 0;
    for (int c = 0; c < CLASSES; c++) begin
      tx_window_low_credit[c] = 0;
      fab_window_no_credit[c] = 0;
    end
    fab_rx_slots_start = fab_rx_slots;
    window_start = $realtime;
    tx_window_open = 1'b1;
    tx_window_slots = 0;
    tx_window_frames = 0;
    tx_window_frames_full = 0;
    tx_window_edges_start = tx_edges;
    rx_window_open = 1'b1;
    rx_window_start = $realtime;
    fit_count = 0;
    fit_sum_t = 0;
    fit_sum_y = 0;
    fit_sum_tt = 0;
    fit_sum_ty = 0;
    fit_bits = 0;
  endtask

  task automatic close_windows(output real tx_gbps, output real rx_gbps);
    longint edges;
    real denominator;
    tx_window_open = 1'b0;
    rx_window_open = 1'b0;
    edges = tx_edges - tx_window_edges_start;
    tx_gbps = real'(tx_window_slots) * 112.0 / (real'(edges) * tx_period);
    denominator = fit_count * fit_sum_tt - fit_sum_t * fit_sum_t;
    rx_gbps = (denominator > 0) ? (fit_count * fit_sum_ty - fit_sum_t * fit_sum_y) / denominator : 0.0;
  endtask

  // Runs

  task automatic run_workload();
    real tx_gbps;
    real rx_gbps;
    string mix_text;
    int mix_request;
    int mix_probe;
    int mix_response;
    int mix_data;
    start_link();
    wait_ns(200);
    credit_probe(CLASS_REQ, 1);
    credit_probe(CLASS_RSP, 3);
    credit_probe(CLASS_PRB, 4);
    credit_probe(CLASS_DAT, 1);
    $display("FIGURE credit_round_trip_cycles %0.1f", credit_round_trip_worst);

    // Each class carries a quarter of the slots (a data message is five)
    set_mix(5, 5, 5, 1);
    if ($value$plusargs("mix=%s", mix_text)) begin
      void'($sscanf(mix_text, "%d,%d,%d,%d", mix_request, mix_probe, mix_response, mix_data));
      set_mix(mix_request, mix_probe, mix_response, mix_data);
    end
    gen_level = 96;
    traffic(100000, 100000);
    wait_ns(250);
    open_windows();
    wait_ns(3000);
    close_windows(tx_gbps, rx_gbps);
    gen_dut_left = 0;
    gen_far_left = 0;
    $display("%t payload window: %0d frames to the far end, %0d full; fab_tx %0.2f and fab_rx %0.2f slots/ns",
             $realtime, tx_window_frames, tx_window_frames_full,
             real'(fab_tx_slots - fab_tx_slots_start) / ($realtime - window_start),
             real'(fab_rx_slots - fab_rx_slots_start) / ($realtime - window_start));
    $display("%t idle frames %0d; frames with under 8 far-end credits: %0d %0d %0d %0d; fabric cycles without credit: %0d %0d %0d %0d",
             $realtime, tx_window_idle, tx_window_low_credit[0], tx_window_low_credit[1], tx_window_low_credit[2],
             tx_window_low_credit[3], fab_window_no_credit[0], fab_window_no_credit[1], fab_window_no_credit[2],
             fab_window_no_credit[3]);
    $display("FIGURE rx_payload_gbps %0.1f", rx_gbps);
    $display("FIGURE tx_payload_gbps %0.1f", tx_gbps);
    if (rx_gbps < 447.95 || tx_gbps < 447.95) begin
      fail($sformatf("payload below 448 Gb/s: receive %0.2f, transmit %0.2f", rx_gbps, tx_gbps));
    end
    drain(3000);
  endtask

  // After a change the block's receiver must take every frame of a steady stream
  task automatic expect_clean_receiver(string what);
    int crc_errors;
    int seq_errors;
    wait_ns(100);
    reg_write_word(ADDR_CRC_ERRORS, 32'd0);
    reg_write_word(ADDR_SEQ_ERRORS, 32'd0);
    wait_ns(200);
    read_counter(ADDR_CRC_ERRORS, crc_errors);
    read_counter(ADDR_SEQ_ERRORS, seq_errors);
    if (crc_errors != 0 || seq_errors != 0) begin
      fail($sformatf("%s: the block discarded frames of a steady stream (CRC_ERRORS %0d, SEQ_ERRORS %0d in 200 ns)",
                     what, crc_errors, seq_errors));
    end
  endtask

  task automatic run_widths();
    start_link();
    set_mix(30, 15, 25, 30);
    gen_level = 48;
    traffic(100000, 100000);
    wait_ns(150);

    // Downshift in mid-traffic, each direction on its own. The far end keeps
    // its idle lane clocks running here, so that they can be seen held in reset.
    phase("downshift to x8");
    lane_auto_stop = 1'b0;
    dut_set_width(1);
    wait_ns(100);
    far_set_width(1);
    wait_ns(100);
    wait_link_up(2000);
    expect_status(1, 1, "x8 both ways");
    reg_expect(ADDR_LANE_STATUS, 32'h00FF_00FF, 32'hFFFF_FFFF, "lanes at x8");
    expect_clean_receiver("steady x8");

    phase("downshift to x4");
    dut_set_width(2);
    far_set_width(2);
    wait_ns(100);
    wait_link_up(2000);
    expect_status(2, 2, "x4 both ways");
    reg_expect(ADDR_LANE_STATUS, 32'h000F_000F, 32'hFFFF_FFFF, "lanes at x4");
    expect_clean_receiver("steady x4");
    lane_auto_stop = 1'b1;

    // Upshift: the far end checks that lanes 4 to 15 rejoin in step
    phase("upshift to x16");
    dut_set_width(0);
    wait_ns(120);
    far_set_width(0);
    wait_ns(100);
    wait_link_up(2000);
    expect_status(0, 0, "back at x16");
    expect_clean_receiver("steady x16 after the upshift");

    // The far end alone goes from x16 to x4 while the link is up, so the
    // block's lanes 4 to 15 last carried ordinary frames, not markers
    phase("far end alone to x4 and back");
    far_set_width(2);
    wait_ns(100);
    wait_link_up(2000);
    expect_status(0, 2, "x4 receive after the far end's own downshift");
    expect_clean_receiver("steady x4 receive with x16 transmit");
    far_set_width(0);
    wait_ns(100);
    wait_link_up(2000);
    expect_status(0, 0, "x16 after the far end's own upshift");

    // Core reset at x8 with lanes 8 to 15 stopped, then upshift
    phase("core reset at x8 with lanes 8 to 15 stopped");
    far_set_width(1);
    wait_ns(100);
    wait_link_up(2000);
    if (lane_run[8] || lane_run[15]) begin
      fail("lanes 8 to 15 still running at x8");
    end
    core_reset_pulse(64.0);
    wait_link_up(3000);
    expect_clean_receiver("steady x8 after the core reset");
    phase("upshift after the core reset");
    far_set_width(0);
    wait_ns(100);
    wait_link_up(2000);
    expect_status(0, 0, "x16 after the upshift");
    expect_clean_receiver("steady x16 after the core reset and upshift");
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);
    reg_expect(ADDR_EB_OVERFLOW, 32'd0, 32'hFFFF, "no elastic buffer overflow after the upshift");
    reg_expect(ADDR_FIFO_ERROR, 32'd0, 32'hFFFF, "no lane FIFO error");

    // A lane rejoins an upshift late, the other lanes within one word
    phase("far end to x8 for the late lane");
    far_set_width(1);
    wait_ns(100);
    wait_link_up(2000);
    traffic(200, 200);
    late_lane_upshift(0, 12, 5, 0.45, LATE_EITHER);
    late_lane_upshift(0, 12, 7, 0.0, LATE_EITHER);
    phase("far end to x4 for the late lane");
    far_set_width(2);
    wait_ns(100);
    wait_link_up(2000);
    late_lane_upshift(1, 5, 9, 0.0, LATE_FAILS);
    late_lane_upshift(1, 5, 15, 0.4, LATE_FAILS);
    late_lane_upshift(1, 5, 5, 0.0, LATE_ABSORBED);
    far_set_width(1);
    wait_ns(100);
    wait_link_up(2000);
    late_lane_upshift(0, 12, 5, 0.0, LATE_ABSORBED);
    drain(4000);
    lane_clock_steps();
    width_at_exit();
  endtask

  // DESKEW_ERRORS increments that n training frames of the far end at the new
  // width allow: the first by frame 48, then one every 16 frames. The first
  // failed attempt is not counted, so none comes before frame 16.
  function automatic int deskew_errors_least(int frames);
    return frames < 48 ? 0 : 1 + (frames - 48) / 16;
  endfunction

  function automatic int deskew_errors_most(int frames);
    return frames < 16 ? 0 : 1 + (frames - 16) / 16;
  endfunction

  task automatic read_deskew_errors(output int value, output int frames_before, output int frames_after);
    frames_before = far_wide_training_frames;
    read_counter(ADDR_DESKEW_ERRORS, value);
    frames_after = far_wide_training_frames;
    if (value < deskew_errors_least(frames_before) || value > deskew_errors_most(frames_after)) begin
      fail($sformatf("DESKEW_ERRORS %0d between training frames %0d and %0d of the far end's upshift, not %0d to %0d",
                     value, frames_before, frames_after, deskew_errors_least(frames_before),
                     deskew_errors_most(frames_after)));
    end
  endtask

  // The far end upshifts by one step while one lane rejoins some words and a
  // fraction of a word behind lane 0, the earliest, with the other lanes
  // within one word of it. Up to 5 words are always absorbed, and 6 to 8 (9
  // at x16) may be. From 9 words at x8 the block stays in training, sends
  // aligned = 0, counts every failed attempt after the first and names the
  // late lane. The far end then goes back down, where the link comes up
  // without the lane.
  task automatic late_lane_upshift(int width, int lane, int words, real fraction, int outcome);
    realtime phase_before;
    int errors_first;
    int errors_last;
    int frames_before;
    int frames_after;
    int first_before;
    int first_after;
    int steps;
    string what;
    string outcome_text;
    logic [31:0] status;
    logic [31:0] late;
    logic [31:0] others;
    what = $sformatf("lane %0d %0.2f words late at x%0d", lane, real'(words) + fraction, lanes_of(width));
    phase($sformatf("upshift with %s", what));
    reg_write_word(ADDR_DESKEW_ERRORS, 32'd0);
    reg_write_word(ADDR_DESKEW_LATE, 32'hFFFF);
    for (int i = lanes_of(width + 1); i < lanes_of(width); i++) begin
      lane_skew[i] = 0;
    end
    lane_skew[lane] = words;
    phase_before = lane_phase[lane];
    lane_phase[lane] = lane_phase[0] + fraction * far_period;
    others = 32'(lane_mask(width)) & ~32'(1 << lane);
    far_wide_width = width;
    far_wide_training_frames = 0;
    far_set_width(width);
    if (outcome == LATE_ABSORBED) begin
      wait_link_up(2000);
      expect_status(0, width, what);
      reg_expect(ADDR_DESKEW_ERRORS, 32'd0, '1, {"DESKEW_ERRORS with ", what});
      reg_expect(ADDR_DESKEW_LATE, 32'd0, '1, {"DESKEW_LATE with ", what});
      lane_skew[lane] = 0;
      lane_phase[lane] = phase_before;
      return;
    end

    // A lane that may be absorbed has 600 ns to come up
    if (outcome == LATE_EITHER) begin
      wait_link_up_quiet(600.0);
    end
    wait_ns(30);
    aligned_zero_watch = outcome == LATE_FAILS;
    while (far_wide_training_frames < 40) begin
      @(posedge core_clk);
    end
    reg_read(ADDR_STATUS, status);
    if (outcome == LATE_EITHER) begin
      // A counted failure may fall between the two reads, so read again
      // until DESKEW_ERRORS holds still around DESKEW_LATE.
      steps = 0;
      do begin
        read_counter(ADDR_DESKEW_ERRORS, errors_first);
        reg_read(ADDR_DESKEW_LATE, late);
        read_counter(ADDR_DESKEW_ERRORS, errors_last);
        steps++;
      end while (errors_first != errors_last && steps < 8);
      outcome_text = far.active ? "absorbed" : "not absorbed in 600 ns";
      $display("%t %s: %s, %0d counted failures, DESKEW_LATE %h", $realtime, what, outcome_text, errors_last, late);
      if (errors_first != errors_last) begin
        fail($sformatf("DESKEW_ERRORS moved between every pair of reads with %s", what));
      end else if (errors_last == 0 && late !== 32'd0) begin
        fail($sformatf("DESKEW_LATE %h with %s and no counted failure", late, what));
      end else if (errors_last != 0 && late !== 32'(1 << lane) && late !== others
                   && late !== (others | 32'(1 << lane))) begin
        // Each failure flags the late lane or the others, and the bits stick
        fail($sformatf("DESKEW_LATE %h with %s after %0d counted failures, not that lane, the others or both",
                       late, what, errors_last));
      end
    end else begin
      if ((status & 32'h3C) != (32'h20 | 32'(width << 2))) begin
        fail($sformatf("STATUS %h with %s, not training at the new receive width", status, what));
      end
      read_deskew_errors(errors_first, first_before, first_after);
      wait_ns(200.0 * real'(words_of(width)));
      read_deskew_errors(errors_last, frames_before, frames_after);
      steps = errors_last - errors_first;
      if (steps < (frames_before - first_after) / 16 || steps > (frames_after - first_before) / 16 + 1) begin
        fail($sformatf("DESKEW_ERRORS rose by %0d over %0d to %0d training frames, not once every 16", steps,
                       frames_before - first_after, frames_after - first_before));
      end
      reg_read(ADDR_DESKEW_LATE, late);
      $display("%t %s: DESKEW_ERRORS %0d after %0d frames and %0d after %0d, DESKEW_LATE %h", $realtime, what,
               errors_first, first_after, errors_last, frames_after, late);
      if (late !== 32'(1 << lane)) begin
        fail($sformatf("DESKEW_LATE %h with %s, not that lane alone", late, what));
      end
      reg_expect(ADDR_STATUS, 32'h20 | 32'(width << 2), 32'h3C, {"STATUS with ", what});
    end
    aligned_zero_watch = 1'b0;

    // Back down, where the late lane is not used
    far_set_width(width + 1);
    wait_ns(100);
    wait_link_up(2000);
    if (outcome == LATE_FAILS) begin
      reg_read(ADDR_DESKEW_LATE, late);
      $display("%t DESKEW_LATE %h once the link is up at x%0d", $realtime, late, lanes_of(width + 1));
      if (!late[lane]) begin
        fail($sformatf("DESKEW_LATE %h lost lane %0d when the link came up", late, lane));
      end
      reg_write_word(ADDR_DESKEW_LATE, 32'(1 << lane));
      reg_expect(ADDR_DESKEW_LATE, late & ~32'(1 << lane), '1, "DESKEW_LATE after a write of the late lane's bit");
    end
    lane_skew[lane] = 0;
    lane_phase[lane] = phase_before;
  endtask

  task automatic run_skew();
    for (int i = 0; i < LANES; i++) begin
      lane_skew[i] = $urandom_range(0, 5);
      lane_phase[i] = far_period * real'($urandom_range(63, 999)) / 1000.0;
    end
    lane_skew[$urandom_range(0, 15)] = 0;
    lane_skew[$urandom_range(0, 15)] = 5;
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: skew %0d words, phase %0.3f ns", i, lane_skew[i], lane_phase[i]);
    end
    start_link();
    set_mix(25, 25, 25, 25);
    gen_level = 96;
    traffic(100000, 100000);
    wait_ns(100);
    expect_clean_receiver("steady x16 with lane skew and a ppm offset");
    far.retrain_request = 1'b1;
    wait_ns(60);
    wait_link_up(2000);
    expect_clean_receiver("after a retrain with lane skew");
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);
    reg_expect(ADDR_EB_OVERFLOW, 32'd0, 32'hFFFF, "no elastic buffer overflow with skew and ppm offset");
  endtask

  // Every bin of a nak coverage histogram must be hit
  task automatic expect_nak_bins(string what, int counts [4], int used);
    string text;
    text = "";
    for (int k = 0; k < used; k++) begin
      text = {text, $sformatf(" %0d", counts[k])};
    end
    $display("%t %s:%s", $realtime, what, text);
    for (int k = 0; k < used; k++) begin
      if (counts[k] == 0) begin
        fail($sformatf("%s: bin %0d never hit", what, k));
      end
    end
  endtask

  task automatic run_replay();
    int naks_received;
    int naks_ignored;
    int timeouts;
    int replayed;
    int received_before;
    int ignored_before;
    logic [7:0] lost_seq;
    start_link();
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    wait_ns(150);
    drain(1000);
    clear_counters();

    // Nak to replay on a busy link, no other replay under way
    traffic(100000, 100000);
    wait_ns(150);
    for (int n = 0; n < 4; n++) begin
      nak_measure();
      wait_ns(120 + 7 * n);
    end
    // Naks at every phase of the core clock while new frames are granted, with
    // the replay buffer wrapped, so that a lost write or a stale read shows
    if (far.frames_accepted < 300) begin
      fail($sformatf("only %0d frames sent before the naks against grants", far.frames_accepted));
    end
    clear_nak_bins();
    nak_bins_open = 1'b1;
    for (int n = 0; n < 16; n++) begin
      lose_from_dut(-1);
      wait_ns(29.0 + real'(n) * 0.37);
    end
    nak_bins_open = 1'b0;
    expect_nak_bins("naks against grants, by quarter of the core cycle", nak_core_quarter, 4);
    $display("FIGURE nak_replay_cycles %0d", int'($ceil(nak_cycles_worst)));
    $display("FIGURE nak_replay_pin_cycles %0.1f", nak_pin_cycles_worst);
    if (nak_cycles_worst > 12.0) begin
      fail($sformatf("nak to replay estimated at %0.1f core cycles, above 12", nak_cycles_worst));
    end

    // The far end naks the lost frame in every frame for 300 ns. One replay
    // starts and the rest are ignored, so the lost frame must get through.
    phase("nak repeated in every frame");
    read_counter(ADDR_NAKS_RECEIVED, received_before);
    read_counter(ADDR_NAKS_IGNORED, ignored_before);
    lose_from_dut(-1);
    lost_seq = far.expected_seq;
    far.held_ack_kind = ACK_NAK;
    far.held_ack_seq = 8'(lost_seq - 8'd1);
    far.hold_acks = 1'b1;
    wait_ns(300);
    far.hold_acks = 1'b0;
    if (far.expected_seq == lost_seq) begin
      fail($sformatf("frame %0d never arrived while the far end repeated its nak for 300 ns", lost_seq));
    end
    read_counter(ADDR_NAKS_RECEIVED, naks_received);
    read_counter(ADDR_NAKS_IGNORED, naks_ignored);
    $display("%t repeated nak of %0d: %0d replays started, %0d naks ignored", $realtime, 8'(lost_seq - 8'd1),
             naks_received - received_before, naks_ignored - ignored_before);
    if (naks_received - received_before != 1 || naks_ignored - ignored_before < 200) begin
      fail("a nak repeated for 300 ns did not start exactly one replay");
    end

    // Bad CRC and a lost frame on the way to the block
    phase("errors on the way to the block");
    corrupt_to_dut(1);
    wait_ns(60);
    drop_to_dut(1);
    wait_ns(60);
    corrupt_to_dut(2);
    wait_ns(80);

    // A second nak during a replay: the replayed copy of the frame after next is lost too
    lose_from_dut(-1);
    lose_from_dut(int'(8'(far.expected_seq + 8'd2)));
    wait_ns(80);

    // Naks in both directions at once
    inject_corrupt = 1;
    far_rx_corrupt = 1;
    far_rx_corrupt_seq = -1;
    wait_injected();
    wait_ns(100);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);
    check_receiver_counters("after naks");
    check_transmit_counters("after naks");
    read_counter(ADDR_NAKS_RECEIVED, naks_received);
    read_counter(ADDR_NAKS_IGNORED, naks_ignored);
    read_counter(ADDR_TIMEOUTS, timeouts);
    read_counter(ADDR_REPLAYED_FRAMES, replayed);
    $display("%t block: naks received %0d, ignored %0d, timeouts %0d, replayed frames %0d; far end sent %0d nak frames",
             $realtime, naks_received, naks_ignored, timeouts, replayed, far.mirror_nak_frames);
    if (naks_received + naks_ignored != far.mirror_nak_frames) begin
      fail($sformatf("NAKS_RECEIVED + NAKS_IGNORED = %0d, but the block accepted %0d frames carrying a nak",
                     naks_received + naks_ignored, far.mirror_nak_frames));
    end
    if (naks_received < 6 || naks_ignored == 0 || replayed == 0) begin
      fail("naks from the far end did not start replays, or repeated naks were not ignored");
    end
    if (timeouts != 0) begin
      fail($sformatf("%0d replay timeouts while acks flowed", timeouts));
    end

    // Lost acks: the far end holds its ack fields, the block must time out.
    // Then the replayed copy of a lost frame is lost too, which only the
    // timeout recovers.
    phase("lost acks and a second loss of one frame");
    clear_counters();
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'd40);
    far.allow_gaps = 1'b1;
    traffic(800, 800);
    wait_ns(100);
    far.held_ack_kind = far.ack_state;
    far.held_ack_seq = far.last_accepted;
    far.hold_acks = 1'b1;
    wait_ns(160);
    far.hold_acks = 1'b0;
    wait_ns(100);
    lose_from_dut(-1);
    lose_from_dut(int'(far.expected_seq));
    drain(3000);
    far.allow_gaps = 1'b0;
    read_counter(ADDR_TIMEOUTS, timeouts);
    if (timeouts < 3) begin
      fail($sformatf("%0d replay timeouts after acks held for 160 ns and a frame lost twice, with REPLAY_TIMEOUT 40",
                     timeouts));
    end
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'd1024);

    // Nak followed by advancing acks and a second nak, with many frames out
    phase("nak, advancing acks, second nak");
    traffic(1500, 1500);
    wait_ns(120);
    lose_from_dut(-1);
    wait_ns(40);
    lose_from_dut(-1);
    wait_ns(30);
    lose_from_dut(-1);
    wait_ns(150);

    // Naks while the block has no payload and sends only credit frames, whose
    // replays must still carry the current ack fields
    phase("naks with traffic to the block only");
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);
    traffic(0, 100000);
    wait_ns(100);
    for (int n = 0; n < 4; n++) begin
      lose_from_dut(-1);
      wait_ns(31.0 + real'(n) * 0.9);
    end
    gen_far_left = 0;
    drain(3000);
    traffic(100000, 100000);

    // Naks at x8 and x4 at every word position of a frame on the lanes. The
    // far end's frames are locked to tx_clk, so its nak is held back by 0 to 3
    // frames to move it across the block's frame.
    phase("naks at x8 and x4");
    dut_set_width(1);
    wait_ns(120);
    wait_link_up(2000);
    clear_nak_bins();
    nak_bins_open = 1'b1;
    for (int n = 0; n < 6; n++) begin
      nak_delay_frames = n % 4;
      lose_from_dut(-1);
      wait_ns(37.0 + real'(n) * 0.7);
    end
    nak_bins_open = 1'b0;
    expect_nak_bins("naks at x8, by word position on tx_data", nak_word_position, 2);
    dut_set_width(2);
    wait_ns(150);
    wait_link_up(2000);
    clear_nak_bins();
    nak_bins_open = 1'b1;
    for (int n = 0; n < 8; n++) begin
      nak_delay_frames = n % 4;
      lose_from_dut(-1);
      wait_ns(45.0 + real'(n) * 1.3);
    end
    nak_bins_open = 1'b0;
    nak_delay_frames = 0;
    expect_nak_bins("naks at x4, by word position on tx_data", nak_word_position, 4);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);
    dut_set_width(0);
    wait_ns(100);
    wait_link_up(2000);
    replay_count_steps();
  endtask

  task automatic run_credits();
    int blocked;
    longint start_slots;

    // A burst of requests while the far end keeps the block in training
    far.hold_training = 1'b1;
    set_mix(100, 0, 0, 0);
    gen_level = 320;
    traffic(300, 0);
    release_resets();
    wait_ns(400);
    reg_expect(ADDR_STATUS, 32'h20, 32'h30, "STATUS with the far end holding training");
    expect_whole_queue_granted("in training");
    if (fab_sent[CLASS_REQ] != QUEUE_SLOTS) begin
      fail($sformatf("%0d request slots taken in training, not a whole queue", fab_sent[CLASS_REQ]));
    end
    far.hold_training = 1'b0;
    wait_link_up(3000);
    drain(3000);
    gen_level = 64;

    // One direction only: credits must come back in frames of their own
    set_mix(100, 0, 0, 0);
    traffic(0, 700);
    drain(3000);
    set_mix(0, 0, 100, 0);
    traffic(700, 0);
    drain(3000);

    // One class alone at full rate in each direction
    requests_alone();

    // Starvation: the far end's fabric stops taking slots, then the bench's
    set_mix(30, 20, 25, 25);
    gen_level = 64;
    far.hold_fabric = 1'b1;
    traffic(1200, 300);
    wait_ns(600);
    start_slots = far.payload_slots_received;
    wait_ns(100);
    if (far.payload_slots_received != start_slots) begin
      fail("the block kept sending with no credit left");
    end
    expect_whole_queue_stalled();
    far.release_fabric();
    drain(4000);
    fab_rx_hold = 1'b1;
    traffic(300, 1200);
    wait_ns(700);
    fab_rx_release();
    drain(4000);

    // fab_rx_ready low for a while, then stalls of every length per channel
    phase("fab_rx_ready stalls");
    set_mix(25, 25, 25, 25);
    traffic(400, 1000);
    fab_rx_ready_mode = READY_LOW;
    wait_ns(200);
    clear_stall_counts();
    fab_rx_ready_mode = READY_STALLS;
    for (int k = 0; k < 3; k++) begin
      wait_ns(150);
      ready_stall[k] = 40 + 25 * k;
    end
    wait_ns(550);
    expect_ready_stalls("fab_rx stalls");
    drain(3000);
    fab_rx_ready_mode = READY_ALL;

    // A data message whose slots reach the block with a long gap
    fab_gap_armed = 3;
    fab_block_after = 2;
    fab_holes = 1'b1;
    traffic(300, 100);
    drain(3000);
    fab_holes = 1'b0;

    // One data message stalls for 20 cycles after two slots while the other
    // classes stream past it, then the whole fabric stalls inside one
    phase("data message stalled for 20 cycles");
    set_mix(1, 1, 1, 0);
    gen_level = 96;
    traffic(100000, 100000);
    wait_ns(100);
    stalled_data_message(20, 1'b0);
    if (stall_empty_run_worst > 2) begin
      fail($sformatf("%0d frames in a row without payload while one data message stalled and other classes waited",
                     stall_empty_run_worst));
    end
    stalled_data_message(20, 1'b1);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);

    data_alone("data alone");

    // The same step right after requests alone
    requests_alone();
    data_alone("data alone after requests alone");
    rate_steps();
  endtask

  task automatic requests_alone();
    int blocked;
    set_mix(100, 0, 0, 0);
    gen_level = 96;
    traffic(1600, 1600);
    wait_ns(120);
    open_windows();
    blocked = far.credit_blocked_frames;
    wait_ns(250);
    tx_window_open = 1'b0;
    rx_window_open = 1'b0;
    blocked = far.credit_blocked_frames - blocked;
    $display("%t requests alone: %0d of %0d frames to the far end full, far end short of credit in %0d frames",
             $realtime, tx_window_frames_full, tx_window_frames, blocked);
    if (tx_window_frames_full != tx_window_frames || tx_window_frames < 200) begin
      fail("a stream of requests alone does not fill four slots a frame");
    end
    if (blocked != 0) begin
      fail("requests alone to the block ran out of credit at the bench's round trip");
    end
    drain(3000);
  endtask

  // Data messages alone: every frame full, so a message starts in the frame
  // that ends the one before it
  task automatic data_alone(string what);
    int blocked;
    real tx_gbps;
    real rx_gbps;
    phase(what);
    set_mix(0, 0, 0, 100);
    gen_level = 96;
    traffic(500, 500);
    wait_ns(120);
    open_windows();
    blocked = far.credit_blocked_frames;
    wait_ns(250);
    close_windows(tx_gbps, rx_gbps);
    blocked = far.credit_blocked_frames - blocked;
    $display("%t %s: %0d of %0d frames to the far end full (%0.1f Gb/s), %0.1f Gb/s on fab_rx, far end short of credit in %0d frames, fabric short of credit in %0d cycles",
             $realtime, what, tx_window_frames_full, tx_window_frames, tx_gbps, rx_gbps, blocked,
             fab_window_no_credit[CLASS_DAT]);
    if (tx_window_frames_full != tx_window_frames || tx_window_frames < 200 || tx_gbps < 447.95) begin
      fail($sformatf("%s: a stream of data messages alone does not fill four slots a frame: %0.1f Gb/s", what,
                     tx_gbps));
    end
    if (blocked != 0) begin
      fail($sformatf("%s: data messages alone to the block ran out of credit at the bench's round trip", what));
    end
    drain(3000);
  endtask

  task automatic core_reset_pulse(realtime length);
    realtime start;
    logic [31:0] data;
    bit error;
    bit acked;
    to_far.allow_loss();
    allow_gaps_until_restart();
    start = $realtime;
    core_rst_n = 1'b0;

    // An access while the core alone is in reset is answered with an error
    wait_ns(20);
    reg_access(1'b0, ADDR_ID, 32'd0, data, error, acked);
    if (!acked || !error || data !== 32'd0) begin
      fail($sformatf("read during a core reset: acked %0d, reg_error %0d, reg_rdata %h", acked, error, data));
    end
    if ($realtime - start < length) begin
      wait_ns(length - ($realtime - start));
    end
    core_rst_n = 1'b1;

    // Access in the first reg_clk cycle after the release
    reg_access(1'b0, ADDR_ID, 32'd0, data, error, acked);
    if (acked && !error && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h just after the core reset", data));
    end
    if (acked && error && data !== 32'd0) begin
      fail($sformatf("reg_rdata %h with reg_error while the core is in reset", data));
    end
  endtask

  // Frames from the block stop short at a core reset, until the far end restarts
  bit gaps_until_restart;
  int gaps_restart_mark;

  task automatic allow_gaps_until_restart();
    gaps_restart_mark = far.restart_events;
    gaps_until_restart = 1'b1;
    far.allow_gaps = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (gaps_until_restart && far.restart_events != gaps_restart_mark) begin
      gaps_until_restart = 1'b0;
      far.allow_gaps = 1'b0;
    end
  end

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    bit acked;
    int lane_id;
    int echoes_before;
    realtime start;
    start_link();
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'h300);
    traffic(100000, 100000);
    wait_ns(150);

    // Lane receive reset of an active lane: retrain without restart, nothing lost
    lane_id = $urandom_range(0, 15);
    rx_rst_n[lane_id] = 1'b0;
    wait_ns(64);
    rx_rst_n[lane_id] = 1'b1;
    wait_ns(150);
    wait_link_up(2000);
    wait_ns(150);

    // Transmit reset: tx_active low, retrain without restart, nothing lost
    far.allow_gaps = 1'b1;
    tx_rst_n = 1'b0;
    wait_ns(64);
    tx_rst_n = 1'b1;
    wait_ns(150);
    wait_link_up(2000);
    wait_ns(300);
    far.allow_gaps = 1'b0;

    // Register port reset in the middle of an access
    fork
      begin
        reg_access(1'b0, ADDR_REPLAY_TIMEOUT, 32'd0, data, error, acked);
        if (acked) begin
          fail("access acknowledged although the register port was reset during it");
        end
      end
      begin
        repeat (2) @(posedge reg_clk);
        reg_rst_n = 1'b0;
        wait_ns(64);
        reg_rst_n = 1'b1;
      end
    join
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'h300, '1, "register kept through a register port reset");

    // Core reset while the far end holds data in its queues and frames in flight
    far.hold_fabric = 1'b1;
    wait_ns(100);
    core_reset_pulse(64.0);
    wait_link_up(3000);
    wait_ns(200);
    far.release_fabric();
    wait_ns(200);
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'd1024, '1, "REPLAY_TIMEOUT back at its reset value");

    // Core reset of the far end alone, while the block holds slots that the
    // bench's fabric does not take and part of a data message from the far end.
    // The block must drop the part, number from 0 and return only its free
    // space, or the far end's new messages overrun its queue.
    phase("far-end core reset");
    set_mix(10, 10, 10, 70);
    fab_rx_hold = 1'b1;
    wait_ns(40);
    start = $realtime;
    while (!(far.sending != null && far.sending.cls == CLASS_DAT) && $realtime - start < 200.0) begin
      @(posedge core_clk);
    end
    if (far.sending == null) begin
      fail("the far end was never inside a data message");
    end
    to_dut.allow_loss();
    echoes_before = far_rx_restart_frames;
    echo_watch = 1'b1;
    far.core_reset($realtime);

    // The block clears when it takes the far end's restart, which the bench
    // sees only by the echo in its training frames. What it took from the
    // fabric up to the first echo may be lost, and nothing after it.
    start = $realtime;
    while (far_rx_restart_frames == echoes_before && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    if (far_rx_restart_frames == echoes_before) begin
      fail("no training frame with restart = 1 from the block within 1000 ns of the far end's core reset");
    end
    to_far.allow_loss();
    wait_link_up(3000);
    wait_ns(300);
    fab_rx_release();
    set_mix(25, 25, 25, 25);
    wait_ns(200);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);

    // Core reset of the far end while the block streams data messages and
    // the far end has received part of one, so that the block's restart cuts
    // a data message that it has started to send
    phase("far-end core reset inside a data message from the block");
    set_mix(0, 0, 0, 100);
    traffic(400, 0);
    wait_ns(60);
    start = $realtime;
    while (far.receiving_left == 0 && $realtime - start < 200.0) begin
      @(posedge core_clk);
    end
    if (far.receiving_left == 0) begin
      fail("the far end never held part of a data message from the block");
    end
    to_dut.allow_loss();
    echoes_before = far_rx_restart_frames;
    echo_watch = 1'b1;
    far.core_reset($realtime);
    start = $realtime;
    while (far_rx_restart_frames == echoes_before && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    if (far_rx_restart_frames == echoes_before) begin
      fail("no training frame with restart = 1 from the block within 1000 ns of the far end's core reset");
    end
    to_far.allow_loss();
    wait_link_up(3000);
    wait_ns(200);
    gen_dut_left = 0;
    drain(4000);
    restart_credit_steps();
    tx_reset_count_steps();
  endtask

  // A core reset of the block while both ends train after a lane reset, once
  // the far end holds the block's aligned frames. The far end stays in
  // training until the block's first restart frame reaches it and then leaves,
  // so the block sees aligned frames without restart after its reset and the
  // far end takes the restart frames for the block's training tail.
  task automatic run_restart_in_training();
    int lane_id;
    realtime start;
    start_link();
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    traffic(100000, 100000);
    wait_ns(150);

    phase("core reset while both ends train after a lane reset");
    far.hold_exit = 1'b1;
    lane_id = $urandom_range(0, 15);
    rx_rst_n[lane_id] = 1'b0;
    wait_ns(64);
    rx_rst_n[lane_id] = 1'b1;
    start = $realtime;
    while (!(!far.active && far.rx_aligned && far.got_aligned && far.aligned_sent >= ALIGNED_FRAMES) &&
           $realtime - start < 2000.0) begin
      @(posedge core_clk);
    end
    if (far.active || !far.got_aligned) begin
      fail("the far end never received aligned frames after the lane reset");
      far.hold_exit = 1'b0;
      return;
    end
    clear_mark = far.restart_events;
    clear_watch = 1'b1;
    leave_before_restart = 1'b1;

    // The transmit side stays in reset after the core, so that the block
    // receives the far end's aligned frames before its restart frames reach
    // the far end. The reset starts off the clock edge, where the fabric
    // model samples it.
    wait_ns(0.2);
    phase("core reset of the block");
    to_far.allow_loss();
    allow_gaps_until_restart();
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    wait_ns(64);
    core_rst_n = 1'b1;
    wait_ns(200);
    tx_rst_n = 1'b1;

    // Both ends must clear before the link comes up again
    wait_link_up(3000);
    if (leave_before_restart) begin
      fail("no training frame with restart = 1 from the block after its core reset");
    end
    leave_before_restart = 1'b0;
    far.hold_exit = 1'b0;
    wait_ns(300);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);

    // With no traffic after the restart, the block must still return every
    // credit, in frames without payload
    wait_ns(200);
    for (int c = 0; c < CLASSES; c++) begin
      if (far.remote_credit[c] != QUEUE_SLOTS) begin
        fail($sformatf("%s: the far end holds %0d credits on a quiet link after the restart, not %0d",
                       class_name(c), far.remote_credit[c], QUEUE_SLOTS));
      end
    end
    lost_training_frame();
    marker_error();
  endtask

  // A retrain in which the block's last training frame is lost on the way.
  // The far end holds its exit until the block has left, and then cannot
  // align again on ordinary frames, so it sends training frames for ever.
  // The block hears no ordinary frame, and only the rule of 1024 core cycles
  // up takes it back into training, where both ends come up.
  task automatic lost_training_frame();
    realtime start;
    real up_cycles;
    phase("last training frame of the block lost");
    traffic(300, 300);
    wait_ns(100);
    far.hold_exit = 1'b1;
    lose_last_training = 1'b1;
    training_lost_at = 0;
    training_back_at = 0;
    reg_write_word(ADDR_CONTROL, 32'h10);
    start = $realtime;
    while (training_lost_at == 0 && $realtime - start < 2000.0) begin
      @(posedge core_clk);
    end
    far.hold_exit = 1'b0;
    if (training_lost_at == 0) begin
      fail("the block never left training after a retrain");
      lose_last_training = 1'b0;
      return;
    end
    reg_expect(ADDR_STATUS, 32'h10, 32'h30, "STATUS while the far end trains without the block's frames");
    while (training_back_at == 0 && $realtime - start < 4000.0) begin
      @(posedge core_clk);
    end
    if (training_back_at == 0) begin
      fail("the block stayed up for ever on the far end's training frames");
      return;
    end
    up_cycles = (training_back_at - training_lost_at) / core_period;
    $display("%t the block went back into training %0.1f core cycles after its first ordinary frame", $realtime,
             up_cycles);
    if (up_cycles < real'(UP_GUARD_CYCLES) - 2.0 || up_cycles > real'(UP_GUARD_CYCLES) + 16.0) begin
      fail($sformatf("the block acted on training frames %0.1f core cycles after it came up, not %0d", up_cycles,
                     UP_GUARD_CYCLES));
    end
    wait_link_up(2000);
    drain(4000);
  endtask

  // Naks while a frame waits in T3 behind full lane FIFOs, at x16 and x8. A
  // tx_clk of 3 ns drains the lane FIFOs at a third of the core's rate, so
  // they stay full, the stages ahead of them wait and T3 holds a granted
  // frame whenever the fabric offers slots. The bench cannot see T3 itself.
  task automatic run_replay_wait();
    int received;
    int timeouts;
    int received_before;
    int timeouts_before;
    int replays;
    start_link();
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'hFFFF);
    traffic(100000, 100000);
    wait_ns(150);

    for (int width = 0; width < 2; width++) begin
      if (width == 1) begin
        dut_set_width(1);
        wait_link_up(2000);
        wait_ns(150);
      end
      phase($sformatf("naks behind full lane FIFOs, transmit width %0d", width));
      read_counter(ADDR_NAKS_RECEIVED, received_before);
      read_counter(ADDR_TIMEOUTS, timeouts_before);
      seq_jumps = 0;
      wire_seq_valid = 1'b0;
      jump_watch = 1'b1;
      tx_period = 3.0;
      wait_ns(60);
      for (int n = 0; n < 6; n++) begin
        lose_from_dut(-1);
        wait_ns(40.0 + 7.0 * real'(n));
      end
      tx_period = 1.0;
      wait_ns(200);
      jump_watch = 1'b0;
      read_counter(ADDR_NAKS_RECEIVED, received);
      read_counter(ADDR_TIMEOUTS, timeouts);
      replays = (received - received_before) + (timeouts - timeouts_before);
      if (seq_jumps == 0) begin
        fail($sformatf("no replay seen at transmit width %0d", width));
      end
      if (seq_jumps > replays) begin
        fail($sformatf("frame sent twice other than as a replay: %0d steps back in the sequence, %0d naks and timeouts taken (width %0d)",
                       seq_jumps, replays, width));
      end
    end
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);

    // Full lane FIFOs only hold the core back, so no lane reports an error
    reg_expect(ADDR_FIFO_ERROR, 32'd0, 32'hFFFF, "no lane FIFO error after full lane FIFOs at a slow tx_clk");
  endtask

  task automatic run_reset_cycles();
    logic [31:0] data;
    bit error;
    bit acked;
    int length;
    realtime start;
    start_link();
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    traffic(100000, 100000);
    wait_ns(200);

    // Every reset at once, at the minimum length
    to_far.allow_loss();
    to_dut.allow_loss();
    allow_gaps_until_restart();
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = '0;
    wait_ns(64);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_n = '1;
    reg_access(1'b0, ADDR_ID, 32'd0, data, error, acked);
    if (!acked || (!error && data !== ID_VALUE)) begin
      fail($sformatf("first access after every reset: acked %0d error %0d data %h", acked, error, data));
    end
    wait_link_up(3000);
    wait_ns(200);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);

    // Length of one register transfer, in reg_clk cycles
    start = $realtime;
    reg_access(1'b0, ADDR_ID, 32'd0, data, error, acked);
    length = int'(($realtime - start) / reg_period);
    $display("%t register read takes %0d reg_clk cycles with the bench's handshake", $realtime, length);

    // Core reset and register port reset in each cycle of a transfer
    far.allow_gaps = 1'b1;
    for (int which = 0; which < 2; which++) begin
      for (int cycle = 0; cycle < length; cycle++) begin
        fork
          begin
            reg_access(1'b1, ADDR_REPLAY_TIMEOUT, 32'(100 + cycle), data, error, acked);
            if (which == 1 && acked && cycle >= 1) begin
              // The acknowledge may already have been on its way
              if (error) begin
                fail("write answered with reg_error around a register port reset");
              end
            end
          end
          begin
            repeat (cycle + 1) @(posedge reg_clk);
            if (which == 0) begin
              core_rst_n = 1'b0;
            end else begin
              reg_rst_n = 1'b0;
            end
            wait_ns(64);
            core_rst_n = 1'b1;
            reg_rst_n = 1'b1;
          end
        join
        reg_access(1'b0, ADDR_ID, 32'd0, data, error, acked);
        if (!acked || (!error && data !== ID_VALUE) || (error && data !== 0)) begin
          fail($sformatf("access after a reset in cycle %0d of a transfer: acked %0d error %0d data %h", cycle,
                         acked, error, data));
        end
        wait_ns(30);
        reg_access(1'b0, ADDR_REPLAY_TIMEOUT, 32'd0, data, error, acked);
        // A core reset leaves the reset value, whatever became of the write. A
        // register port reset leaves the old or the new value.
        if (which == 0 && (!acked || error || data !== 32'd1024)) begin
          fail($sformatf("REPLAY_TIMEOUT %h after a core reset in cycle %0d of a write", data, cycle));
        end
        if (which == 1 && (!acked || error || (data !== 32'(100 + cycle) && data !== 32'd1024 &&
                                                data !== 32'(99 + cycle)))) begin
          fail($sformatf("REPLAY_TIMEOUT %h after a register port reset in cycle %0d of a write", data, cycle));
        end
      end
    end
    to_far.allow_loss();
    to_dut.allow_loss();
    wait_link_up(3000);
    far.allow_gaps = 1'b0;
    traffic(400, 400);
    drain(4000);
    credit_edge_step();
  endtask

  // A core reset of a quiet link, released half a cycle from an edge, with
  // one request credit returned in the cycle after edge 2 of the release, two
  // in the cycle after edge 3 and none later. The block may then pass exactly
  // two of the far end's requests to the fabric.
  task automatic credit_edge_step();
    longint first;
    int received;
    realtime start;
    phase("request credit returned in the cycles after edges 2 and 3 of a core release");
    to_far.allow_loss();
    allow_gaps_until_restart();
    @(posedge core_clk);
    #(core_period / 2.0);
    core_rst_n = 1'b0;
    wait_ns(64);
    credit_edge_armed = 1'b1;
    @(posedge core_clk);
    #(core_period / 2.0);
    core_rst_n = 1'b1;
    start = $realtime;
    while (gaps_until_restart && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    wait_link_up(3000);

    first = fab_rx_class_slots[CLASS_REQ];
    for (int n = 0; n < 8; n++) begin
      far.queue_message(far.new_message(CLASS_REQ, 1'b0));
    end
    wait_ns(300);
    received = int'(fab_rx_class_slots[CLASS_REQ] - first);
    $display("%t %0d requests on fab_rx after returns of %0d and %0d in the cycles after edges %0d and %0d of the release",
             $realtime, received, CREDIT_EARLY_RETURN, CREDIT_FIRST_RETURN, CREDIT_FIRST_CYCLE - 1, CREDIT_FIRST_CYCLE);
    if (far.pending_slots() != 0) begin
      fail($sformatf("the far end still holds %0d slots for the block", far.pending_slots()));
    end
    if (received != CREDIT_FIRST_RETURN) begin
      fail($sformatf("%0d requests on fab_rx with credit returned in the cycles after edges %0d and %0d of the release, expected %0d",
                     received, CREDIT_FIRST_CYCLE - 1, CREDIT_FIRST_CYCLE, CREDIT_FIRST_RETURN));
    end

    credit_edge_armed = 1'b0;
    drain(3000);
  endtask

  task automatic run_registers();
    int value;
    start_link();

    // Values after reset
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL after reset");
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'd1024, '1, "REPLAY_TIMEOUT after reset");
    for (logic [15:0] address = ADDR_CRC_ERRORS; address <= ADDR_PROTOCOL_ERRORS; address += 4) begin
      reg_expect(address, 32'd0, '1, "error counter after reset");
    end
    reg_expect(ADDR_DESKEW_ERRORS, 32'd0, '1, "DESKEW_ERRORS after reset");
    reg_expect(ADDR_DESKEW_LATE, 32'd0, '1, "DESKEW_LATE after reset");
    expect_status(0, 0, "STATUS with the link up");
    reg_expect(ADDR_LANE_STATUS, 32'hFFFF_FFFF, '1, "LANE_STATUS at x16");

    // Read-only registers and bad addresses
    reg_expect_error(1'b1, ADDR_ID, 32'h0, "write to ID");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_expect_error(1'b1, ADDR_STATUS, 32'hFF, "write to STATUS");
    reg_expect_error(1'b1, ADDR_LANE_STATUS, 32'h0, "write to LANE_STATUS");
    reg_expect_error(1'b0, 16'h04C, 32'h0, "read of 0x04C");
    reg_expect_error(1'b1, 16'h050, 32'h0, "write to 0x050");
    reg_expect_error(1'b0, 16'h100, 32'h0, "read of 0x100");
    reg_expect_error(1'b0, 16'hFFFC, 32'h0, "read of 0xFFFC");
    reg_expect_error(1'b0, 16'h005, 32'h0, "read of 0x005");
    reg_expect_error(1'b1, 16'h012, 32'h40, "write to 0x012");
    reg_expect_error(1'b0, 16'h003, 32'h0, "read of 0x003");

    // Read-write registers
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'hABCD_1234);
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'h0000_1234, '1, "REPLAY_TIMEOUT upper bits ignored");
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'd20);
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'd20, '1, "REPLAY_TIMEOUT below 64");
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'd1024);
    reg_expect_error(1'b1, ADDR_CONTROL, 32'd3, "reserved WIDTH");
    reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL after a reserved WIDTH");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFE0);
    reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL unused bits");

    // Counters against the far end's copy of the receiver
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    traffic(400, 400);
    wait_ns(100);
    corrupt_to_dut(2);
    wait_ns(50);
    drop_to_dut(1);
    wait_ns(50);
    lose_from_dut(-1);
    drain(3000);
    check_receiver_counters("counters after traffic");
    check_transmit_counters("counters after traffic");
    reg_expect(ADDR_PROTOCOL_ERRORS, 32'd0, '1, "PROTOCOL_ERRORS");
    read_counter(ADDR_NAKS_RECEIVED, value);
    if (value != 1) begin
      fail($sformatf("NAKS_RECEIVED %0d after one nak", value));
    end
    read_counter(ADDR_REPLAYED_FRAMES, value);
    if (value == 0) begin
      fail("REPLAYED_FRAMES still 0 after a nak");
    end
    for (logic [15:0] address = ADDR_CRC_ERRORS; address <= ADDR_DESKEW_ERRORS; address += 4) begin
      if (address == ADDR_EB_OVERFLOW || address == ADDR_FIFO_ERROR) begin
        continue;
      end
      reg_write_word(address, 32'h5A5A_0001);
      reg_expect(address, 32'd0, '1, "counter cleared by a write");
    end

    // Receiver nak state in STATUS: the far end ignores naks until its timeout
    far.deaf_to_naks = 1'b1;
    traffic(300, 300);
    wait_ns(60);
    drop_to_dut(1);
    wait_ns(10);
    reg_expect(ADDR_STATUS, 32'h90, 32'hF0, "STATUS in the nak state");
    far.deaf_to_naks = 1'b0;
    drain(3000);
    reg_expect(ADDR_STATUS, 32'h10, 32'hF0, "STATUS after the nak state");

    // Elastic buffer overflow on one lane: its clock runs fast for a while
    clear_counters();
    traffic(300, 300);
    wait_ns(40);
    far.allow_bad_rx = 1'b1;
    lane_fast[6] = 1'b1;
    wait_ns(60);
    lane_fast[6] = 1'b0;
    wait_ns(100);
    reg_expect(ADDR_EB_OVERFLOW, 32'h0040, 32'hFFFF, "EB_OVERFLOW after lane 6 ran fast");
    reg_write_word(ADDR_EB_OVERFLOW, 32'h0000);
    reg_expect(ADDR_EB_OVERFLOW, 32'h0040, 32'hFFFF, "EB_OVERFLOW after writing 0");
    reg_write_word(ADDR_CONTROL, 32'h10);
    reg_expect(ADDR_CONTROL, 32'd0, '1, "RETRAIN reads 0");
    wait_ns(200);
    wait_link_up(2000);
    reg_write_word(ADDR_EB_OVERFLOW, 32'h0040);
    reg_expect(ADDR_EB_OVERFLOW, 32'h0000, 32'hFFFF, "EB_OVERFLOW cleared");
    read_counter(ADDR_CRC_ERRORS, value);
    if (value == 0) begin
      fail("no CRC error counted for frames hit by the overflow");
    end

    // Lane FIFO underflow: tx_clk runs fast for a while
    traffic(300, 300);
    wait_ns(40);
    far.allow_gaps = 1'b1;
    tx_period = 0.5;
    wait_ns(40);
    tx_period = 1.0;
    wait_ns(100);
    reg_expect(ADDR_FIFO_ERROR, 32'hFFFF, 32'hFFFF, "FIFO_ERROR after tx_clk ran fast");
    reg_write_word(ADDR_FIFO_ERROR, 32'h00FF);
    reg_expect(ADDR_FIFO_ERROR, 32'hFF00, 32'hFFFF, "FIFO_ERROR after clearing lanes 0 to 7");

    // Overflow on a lane that has not been stressed before
    phase("elastic buffer overflow on lane 8");
    traffic(300, 300);
    wait_ns(40);
    lane_fast[8] = 1'b1;
    wait_ns(60);
    lane_fast[8] = 1'b0;
    wait_ns(100);
    reg_expect(ADDR_EB_OVERFLOW, 32'h0100, 32'hFFFF, "EB_OVERFLOW after lane 8 ran fast");
    wait_link_up(2000);

    // A replay timeout and a reserved type code, so that no counter is 0
    // for the write check
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'd64);
    traffic(200, 200);
    wait_ns(60);
    far.held_ack_kind = far.ack_state;
    far.held_ack_seq = far.last_accepted;
    far.hold_acks = 1'b1;
    wait_ns(120);
    far.hold_acks = 1'b0;
    far.raw_slots.push_back({96'h5A5A_0F0F_C3C3_9696_A5A5_F0F0, 13'h0, 3'd5});
    drain(3000);
    wait_ns(200);
    cross_write_check();
    reg_write_word(ADDR_REPLAY_TIMEOUT, 32'd1024);
    reg_write_word(ADDR_EB_OVERFLOW, 32'hFFFF);
    reg_write_word(ADDR_FIFO_ERROR, 32'hFFFF);
    traffic(200, 200);
    drain(3000);
    far.allow_bad_rx = 1'b0;
    far.allow_gaps = 1'b0;
    reg_expect(ADDR_FIFO_ERROR, 32'h0000, 32'hFFFF, "FIFO_ERROR cleared");
    reg_expect(ADDR_EB_OVERFLOW, 32'h0000, 32'hFFFF, "EB_OVERFLOW cleared");
  endtask

  // A write reaches its own register alone. With every counter and sticky
  // bit nonzero, a write to REPLAY_TIMEOUT must leave every other register
  // as it was, and so must a write to CRC_ERRORS. The data written would set
  // WIDTH and RETRAIN and clear every sticky bit if it reached the wrong
  // register.
  task automatic cross_write_check();
    logic [31:0] kept [REGISTERS];
    logic [31:0] value;
    logic [15:0] address;
    for (int k = 0; k < REGISTERS; k++) begin
      reg_read(16'(4 * k), kept[k]);
    end
    for (int k = 5; k < 17; k++) begin
      if (kept[k] == 32'd0) begin
        fail($sformatf("register %h is 0 before the write check", 16'(4 * k)));
      end
    end
    for (int step = 0; step < 2; step++) begin
      if (step == 0) begin
        address = ADDR_REPLAY_TIMEOUT;
        reg_write_word(address, 32'h0000_FFFD);
        kept[4] = 32'h0000_FFFD;
      end else begin
        address = ADDR_CRC_ERRORS;
        reg_write_word(address, 32'h0000_0003);
        kept[5] = 32'd0;
      end
      for (int k = 0; k < REGISTERS; k++) begin
        reg_read(16'(4 * k), value);
        if (value !== kept[k]) begin
          fail($sformatf("register %h reads %h after a write to %h, %h before it", 16'(4 * k), value, address,
                         kept[k]));
        end
      end
    end
  endtask

  task automatic run_classes();
    isl_message request;
    isl_message response;
    isl_message probe;
    isl_message line;
    isl_raw_frame raw;
    slot_t body;
    int value;
    race_setup();
    start_link();
    body = {$urandom(), $urandom(), $urandom(), 16'($urandom())};

    // Equal bodies, different classes, far end to block
    request = new(CLASS_REQ, 9000);
    response = new(CLASS_RSP, 9001);
    request.slots.push_back({body[111:3], 3'd1});
    response.slots.push_back({body[111:3], 3'd3});
    far.queue_message(request);
    far.queue_message(response);

    // And block to far end, with first and last flags that the block must not read
    request = new(CLASS_REQ, 9002);
    response = new(CLASS_RSP, 9003);
    request.slots.push_back({body[111:3], 3'd0});
    response.slots.push_back({body[111:3], 3'd0});
    fab_pending[CLASS_REQ].push_back(request);
    fab_pending[CLASS_RSP].push_back(response);
    wait_ns(100);
    if (to_dut.delivered[CLASS_REQ] != 1 || to_dut.delivered[CLASS_RSP] != 1 ||
        to_far.delivered[CLASS_REQ] != 1 || to_far.delivered[CLASS_RSP] != 1) begin
      fail("request and response with equal bodies did not reach their own classes");
    end

    // Empty slots with nonzero bodies between messages, and a data message
    // whose continuation slots carry the codes of empty, request, response and
    // a reserved type in their low bits
    raw = new();
    request = new(CLASS_REQ, 9004);
    response = new(CLASS_RSP, 9005);
    request.slots.push_back({body[111:3], 3'd1});
    response.slots.push_back({body[111:3], 3'd3});
    raw.slots[0] = request.slots[0];
    raw.slots[1] = {~body[111:3], 3'd0};
    raw.slots[2] = response.slots[0];
    raw.slots[3] = {body[111:3], 3'd0};
    raw.messages.push_back(request);
    raw.messages.push_back(response);
    far.raw_frames.push_back(raw);
    line = new(CLASS_DAT, 9006);
    line.slots.push_back({body[111:3], 3'd4});
    line.slots.push_back({~body[111:3], 3'd0});
    line.slots.push_back({body[111:3], 3'd1});
    line.slots.push_back({~body[111:3], 3'd3});
    line.slots.push_back({body[111:3], 3'd5});
    raw = new();
    for (int k = 0; k < 4; k++) begin
      raw.slots[k] = line.slots[k];
    end
    raw.messages.push_back(line);
    far.raw_frames.push_back(raw);
    probe = new(CLASS_PRB, 9007);
    probe.slots.push_back({~body[111:3], 3'd2});
    raw = new();
    raw.slots[0] = line.slots[4];
    raw.slots[1] = probe.slots[0];
    raw.slots[2] = {body[111:3], 3'd0};
    raw.slots[3] = '0;
    raw.messages.push_back(probe);
    far.raw_frames.push_back(raw);
    wait_ns(100);
    if (to_dut.delivered[CLASS_REQ] != 2 || to_dut.delivered[CLASS_RSP] != 2 || to_dut.delivered[CLASS_DAT] != 1 ||
        to_dut.delivered[CLASS_PRB] != 1) begin
      fail("messages around empty slots, or a data message with type codes in its continuation, went astray");
    end
    read_counter(ADDR_PROTOCOL_ERRORS, value);
    if (value != 0) begin
      fail($sformatf("PROTOCOL_ERRORS %0d after a continuation slot that ends in a reserved code", value));
    end

    set_mix(25, 25, 25, 25);
    gen_level = 48;
    fab_flags_wrong = 1'b1;
    traffic(600, 600);
    wait_ns(100);

    // Reserved type codes, one a frame
    for (int code = 5; code <= 7; code++) begin
      far.raw_slots.push_back({body[111:3], 3'(code)});
      wait_ns(20);
    end
    drain(3000);
    fab_flags_wrong = 1'b0;
    read_counter(ADDR_PROTOCOL_ERRORS, value);
    if (value != 3) begin
      fail($sformatf("PROTOCOL_ERRORS %0d after three slots with reserved type codes", value));
    end

    // RETRAIN just after the link comes up, on the lane skews set above
    retrain_race();
  endtask

  // RETRAIN just after the link comes up from a lane reset, with lane skews
  // of up to 4 words. The far end stays in training until the block's first
  // ordinary frame reaches it, so that its last aligned training frames are
  // still on the way when the RETRAIN lands. Each step releases rx_rst_n[3]
  // on a fixed phase of the far end's frames and marker count, and writes
  // RETRAIN a little later than the step before. Where the write landed is
  // read on tx_data as the number of ordinary frames that the block sent
  // before its next training frame.
  // Lane skews and the far end's receive delay, set before the link first
  // comes up. The far end reads tx_data 8 cycles late, as a receive path of
  // its own would, so that its reactions mirror the block's.
  task automatic race_setup();
    int skews [LANES] = '{4, 4, 4, 0, 0, 2, 2, 0, 2, 3, 3, 4, 3, 2, 2, 1};
    for (int i = 0; i < LANES; i++) begin
      lane_skew[i] = skews[i];
    end
    far_rx_delay = 8;
  endtask

  task automatic retrain_race();
    int trainings;
    int far_trainings;
    int landed;
    realtime released;
    realtime write_latency;
    realtime up_after;
    realtime target;
    realtime pulse;
    exit_watch = 1'b1;
    block_restart_watch = 1'b1;
    wait_ns(300);

    // Latency from a RETRAIN write to the block's first training frame
    trainings = block_trainings;
    reg_write_word(ADDR_CONTROL, 32'h10);
    wait_block_up(trainings, 2000.0);
    write_latency = block_train_at - reg_issue_at;
    wait_link_up(2000);
    wait_ns(300);

    landed = 0;
    for (int k = -1; k < 10; k++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        trainings = block_trainings;
        far_trainings = far.trainings;
        pulse = 64.0 + 13.0 * real'(k + 1) + 3.0 * real'(attempt);
        far.hold_exit = 1'b1;
        exit_on_block_up = 1'b1;
        rx_rst_n[3] = 1'b0;
        wait_ns(pulse);
        wait_ns($ceil($realtime) + 0.3 - $realtime);
        far.train_count = 0;
        rx_rst_n[3] = 1'b1;
        released = $realtime;

        // The first pulse measures when the block comes up
        if (k < 0) begin
          wait_block_up(trainings, 2000.0);
          up_after = block_up_at - released;
          $display("%t RETRAIN write to training frame %0.1f ns, first ordinary frame %0.1f ns after the lane release",
                   $realtime, write_latency, up_after);
          wait_link_up(2000);
          wait_ns(300);
          break;
        end
        phase($sformatf("lane 3 reset, then RETRAIN about %0.1f ns after the block comes up", 4.0 + real'(k)));

        // The access starts 0.2 ns after the first reg_clk edge from here
        target = released + up_after - write_latency + 4.0 + real'(k) - reg_period;
        if (target > $realtime) begin
          wait_ns(target - $realtime);
        end
        reg_write_word(ADDR_CONTROL, 32'h10);
        wait_block_up(trainings + 1, 300.0);

        // The block comes up one marker period later in some steps, and the
        // RETRAIN then lands in its training, so such a step is tried again
        if (block_trainings - trainings < 2) begin
          $display("%t rx_rst_n[3] low %0.1f ns: RETRAIN landed while the block trained, up %0.1f ns after the release",
                   $realtime, pulse, block_up_at - released);
          wait_link_up(2000);
          wait_ns(200);
          continue;
        end
        $display("%t rx_rst_n[3] low %0.1f ns: RETRAIN after %0d ordinary frames", $realtime, pulse,
                 block_last_window);
        if (block_last_window >= 4 && block_last_window <= 13) begin
          landed++;
        end
        trainings = block_trainings;
        wait_link_up(2000);
        wait_ns(1000);
        $display("%t far end trained %0d times since the lane reset", $realtime, far.trainings - far_trainings);

        // Only a core reset ends a training loop, so the next step starts clean
        if (block_trainings != trainings) begin
          fail($sformatf("the block trained %0d more times in 1 us after it came up from a RETRAIN",
                         block_trainings - trainings));
          block_restart_watch = 1'b0;
          core_reset_pulse(64.0);
          wait_link_up(3000);
          wait_ns(300);
          block_restart_watch = 1'b1;
        end
        break;
      end
    end
    if (landed < 5) begin
      fail($sformatf("only %0d RETRAIN writes landed 4 to 13 frames after the block came up", landed));
    end

    // The last training holds for 5 us, and traffic arrives exactly once
    phase("traffic after the last RETRAIN");
    trainings = block_trainings;
    far_trainings = far.trainings;
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    traffic(300, 300);
    wait_ns(5000);
    drain(3000);
    expect_status(0, 0, "link up after the RETRAIN steps");
    if (block_trainings != trainings || far.trainings != far_trainings) begin
      fail($sformatf("%0d trainings of the block and %0d of the far end in the last 5 us", block_trainings - trainings,
                     far.trainings - far_trainings));
    end
  endtask

  // Wait until the block has entered a new training and left it
  task automatic wait_block_up(int trainings, realtime limit);
    realtime start;
    start = $realtime;
    while ((block_trainings == trainings || block_in_training) && $realtime - start < limit) begin
      @(posedge core_clk);
    end
  endtask

  // One bit error in one marker of a far-end training frame, on a link in
  // traffic with no reset anywhere. A flipped restart bit must not restart
  // the block, and a flipped aligned bit must not take it out of training.
  task automatic marker_error();
    realtime start;
    int trainings;
    exit_watch = 1'b1;
    block_restart_watch = 1'b1;
    set_mix(25, 25, 25, 25);
    gen_level = 64;

    // Restart bit of lane 0, early in the far end's training and once the
    // block's receiver is aligned
    for (int step = 0; step < 3; step++) begin
      phase($sformatf("far-end retrain with the restart bit of one marker flipped (%0d)", step));
      traffic(150, 150);
      wait_ns(60);
      retrain_with_flip(32'h0000_8000, step == 0 ? 1 : 2 * step, step > 0);
      wait_ns(200);
    end

    // Aligned bit of lane 0 while the far end reports its receiver not
    // aligned: the block must stay in training
    phase("aligned bit of one marker flipped while the far end is not aligned");
    traffic(150, 150);
    wait_ns(60);
    far.hold_training = 1'b1;
    trainings = block_trainings;
    far.retrain_request = 1'b1;
    start = $realtime;
    while (!(block_trainings != trainings && block_aligned_run >= 1) && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    if (block_aligned_run < 1) begin
      fail("the block never reported its receiver aligned in the far end's training");
    end
    flip_lane = 0;
    flip_bits = 32'h0000_4000;
    flip_skip = 0;
    flip_armed = 1'b1;
    start = $realtime;
    while ($realtime - start < 150.0) begin
      @(posedge core_clk);
      if (!block_in_training) begin
        fail("the block left training on one marker with aligned = 1 while the far end was not aligned");
        break;
      end
    end
    if (flip_armed) begin
      fail("no far-end training frame took the flipped aligned bit");
      flip_armed = 1'b0;
    end
    far.hold_training = 1'b0;
    wait_link_up(2000);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);
  endtask

  // The far end retrains without restart and flips bits of lane 0's marker
  // in one of its training frames, after skip frames, or after skip frames
  // counted from the block's first aligned training frame
  task automatic retrain_with_flip(word_t bits, int skip, bit when_aligned);
    realtime start;
    int trainings;
    trainings = block_trainings;
    far.hold_exit = 1'b1;
    far.retrain_request = 1'b1;
    start = $realtime;
    if (when_aligned) begin
      while (!(block_trainings != trainings && block_aligned_run >= 1) && $realtime - start < 1000.0) begin
        @(posedge core_clk);
      end
    end
    flip_lane = 0;
    flip_bits = bits;
    flip_skip = skip;
    flip_armed = 1'b1;
    start = $realtime;
    while (flip_armed && $realtime - start < 500.0) begin
      @(posedge core_clk);
    end
    if (flip_armed) begin
      fail("no far-end training frame took the flipped marker bits");
      flip_armed = 1'b0;
    end
    wait_ns(20);
    far.hold_exit = 1'b0;
    wait_link_up(2000);
  endtask

  // A width written so that it lands as the block leaves its restart
  // training. The far end's marker count starts at 0 at each release. A
  // first release measures when the block comes up, and each step then
  // moves its write later after a write that took effect before any
  // ordinary x16 frame (1 ns, or 0.4 ns once a write has come after the
  // exit), or 0.5 ns earlier after one that came later, so that the writes
  // gather at the exit. The release is placed against reg_clk so
  // that the write starts on time.
  task automatic width_at_exit();
    realtime released;
    realtime write_latency;
    realtime up_after;
    realtime delay;
    realtime write_edge;
    int trainings;
    int before_exit;
    int after_exit;
    phase("x8 written as the restart training ends");
    before_exit = 0;
    after_exit = 0;
    exit_watch = 1'b1;
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    wait_ns(200);

    // Latency from a width write to the block's first training frame
    trainings = block_trainings;
    dut_set_width(1);
    wait_block_up(trainings, 1000.0);
    write_latency = block_train_at - reg_issue_at;
    wait_link_up(2000);
    dut_set_width(0);
    wait_block_up(trainings + 1, 1000.0);
    wait_link_up(2000);
    wait_ns(200);

    for (int k = -1; k < 12; k++) begin
      traffic(100, 100);
      wait_ns(80);
      trainings = block_trainings;
      core_reset_start();
      wait_ns(64);
      if (k < 0) begin
        far.train_count = 0;
        core_rst_n = 1'b1;
        released = $realtime;
        wait_block_up(trainings, 1000.0);
        up_after = block_up_at - released;
        $display("%t width write to training frame %0.1f ns, first ordinary frame %0.1f ns after the core release",
                 $realtime, write_latency, up_after);
        wait_link_up(2000);
        drain(3000);
        continue;
      end

      // The write starts 0.2 ns after a reg_clk edge, delay after the release
      if (k == 0) begin
        delay = up_after - write_latency - 2.0;
      end
      @(posedge reg_clk);
      write_edge = $realtime + 10.0 * reg_period;
      wait_ns(write_edge + 0.2 - delay - $realtime);
      far.train_count = 0;
      core_rst_n = 1'b1;
      released = $realtime;
      wait_ns(write_edge - reg_period + 0.1 - $realtime);
      trainings = block_trainings;
      dut_set_width(1);
      wait_ns(100);
      if (block_trainings == trainings) begin
        $display("%t x8 written %0.1f ns after the core release: no x16 ordinary frame before it took effect",
                 $realtime, reg_issue_at - released);
        delay += (after_exit == 0) ? 1.0 : 0.4;
        before_exit++;
      end else begin
        $display("%t x8 written %0.1f ns after the core release: x8 training after %0d ordinary x16 frames",
                 $realtime, reg_issue_at - released, block_last_window);
        delay -= 0.5;
        after_exit++;
      end
      wait_link_up(2000);
      reg_expect(ADDR_STATUS, 32'h11, 32'h33, "x8 transmit after a width written at the exit");
      drain(3000);
      dut_set_width(0);
      wait_ns(200);
      wait_link_up(2000);
    end
    $display("%t %0d exits from training checked", $realtime, exit_checked);
    if (before_exit == 0 || after_exit == 0) begin
      fail($sformatf("x8 writes did not reach the exit: %0d took effect in training, %0d after ordinary frames",
                     before_exit, after_exit));
    end
  endtask

  // Core reset of the block in the middle of traffic, with the register
  // checks of core_reset_pulse left out so that the release can be timed
  task automatic core_reset_start();
    to_far.allow_loss();
    allow_gaps_until_restart();
    core_rst_n = 1'b0;
  endtask

  // Transmit payload at x16 in windows of 1 us. The bench's fabric uses a
  // credit shown after edge n for a slot that the block samples at edge n+2,
  // and offers a slot on each channel whenever it holds a credit of a class
  // with messages waiting. The far end returns credits and acks in its next
  // frame and its fabric takes every slot as it arrives.
  localparam real RATE_FULL_SHARE = 0.995;
  localparam int  RANDOM_MIX_ROUNDS = 5;

  bit     rate_window_open;
  longint rate_credit_sum [CLASSES];
  longint rate_cycles;

  always @(posedge core_clk) begin
    if (rate_window_open) begin
      rate_cycles++;
      for (int c = 0; c < CLASSES; c++) begin
        rate_credit_sum[c] += longint'(fab_credit[c]);
      end
    end
  end

  task automatic rate_window(string what, realtime ramp, int cls);
    real    tx_gbps;
    real    rx_gbps;
    real    full;
    real    credit_mean;
    string  no_credit;
    int     low_credit;
    longint edges;
    wait_ns(ramp);
    open_windows();
    rate_cycles = 0;
    for (int c = 0; c < CLASSES; c++) begin
      rate_credit_sum[c] = 0;
    end
    rate_window_open = 1'b1;
    wait_ns(1000);
    rate_window_open = 1'b0;
    edges = tx_edges - tx_window_edges_start;
    close_windows(tx_gbps, rx_gbps);
    full = real'(tx_window_frames_full) / real'(edges);
    credit_mean = 0;
    no_credit = "";
    low_credit = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (cls == CLASSES || cls == c) begin
        credit_mean += real'(rate_credit_sum[c]) / real'(rate_cycles);
        no_credit = $sformatf("%s %0.1f%%", no_credit, 100.0 * real'(fab_window_no_credit[c]) / real'(rate_cycles));
        low_credit += tx_window_low_credit[c];
      end
    end
    $display("%t %s: transmit %0.1f Gb/s, %0d of %0d frame times full (%0.4f), receive %0.1f Gb/s", $realtime, what,
             tx_gbps, tx_window_frames_full, edges, full, rx_gbps);
    $display("%t %s: fabric holding messages without credit in%s of cycles, %0.1f credits held on average, block under 8 far-end credits in %0d frames",
             $realtime, what, no_credit, credit_mean, low_credit);
    if (full < RATE_FULL_SHARE) begin
      fail($sformatf("%s: transmit payload %0.1f Gb/s, %0.4f of frame times full, below 448 Gb/s", what, tx_gbps,
                     full));
    end
  endtask

  task automatic rate_steps();
    wait_ns(100);
    gen_level = 96;

    phase("requests alone");
    set_mix(100, 0, 0, 0);
    traffic(100000, 100000);
    rate_window("requests alone", 300, CLASS_REQ);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);

    phase("data alone after requests alone");
    set_mix(0, 0, 0, 100);
    traffic(100000, 100000);
    rate_window("data alone after requests alone", 300, CLASS_DAT);
    rate_window("data alone, second window", 0, CLASS_DAT);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);

    // Each class a quarter of the slots, then a quarter of the messages
    phase("four classes mixed");
    set_mix(5, 5, 5, 1);
    traffic(100000, 100000);
    rate_window("classes mixed by slots", 300, CLASSES);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);
    set_mix(25, 25, 25, 25);
    traffic(100000, 100000);
    rate_window("classes mixed by messages", 300, CLASSES);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(3000);

    // A quarter of the messages each, and on every channel the class drawn
    // at random among those with credit. A short window depends on the draw,
    // so the step runs in rounds, each from an idle link with its own seed.
    for (int round = 1; round <= RANDOM_MIX_ROUNDS; round++) begin
      phase($sformatf("classes drawn at random, round %0d", round));
      own_seed(round);
      own_random = 1'b1;
      traffic(100000, 100000);
      rate_window($sformatf("classes at random, round %0d, first window", round), 600, CLASSES);
      rate_window($sformatf("classes at random, round %0d, second window", round), 0, CLASSES);
      gen_dut_left = 0;
      gen_far_left = 0;
      drain(3000);
      own_random = 1'b0;
    end
    burst_steps();
  endtask

  // Data messages always waiting, and every burst_period a burst of
  // single-slot messages of the other three classes
  localparam int BURST_ROUNDS = 3;
  localparam int BURST_DATA_MESSAGES = 200;

  bit      burst_on;
  int      burst_size;
  realtime burst_period;
  realtime burst_next;

  always @(posedge core_clk) begin
    isl_message message;
    if (burst_on) begin
      while (fab_pending[CLASS_DAT].size() < BURST_DATA_MESSAGES) begin
        fab_pending[CLASS_DAT].push_back(far.new_message(CLASS_DAT, 1'b1));
      end
      if ($realtime >= burst_next) begin
        burst_next += burst_period;
        repeat (burst_size) begin
          message = far.new_message(own_draw(3), 1'b1);
          fab_pending[message.cls].push_back(message);
        end
      end
    end
  end

  task automatic burst_steps();
    string what;
    gen_level = 96;
    set_mix(25, 25, 25, 25);
    for (int round = 1; round <= BURST_ROUNDS; round++) begin
      own_seed(RANDOM_MIX_ROUNDS + round);
      burst_period = real'(15 + own_draw(26));
      burst_size = 8 + own_draw(17);
      what = $sformatf("bursts of %0d every %0.0f ns, round %0d", burst_size, burst_period, round);
      phase(what);
      own_random = 1'b1;
      burst_next = $realtime;
      burst_on = 1'b1;
      traffic(0, 100000);
      rate_window({what, ", first window"}, 600, CLASSES);
      rate_window({what, ", second window"}, 0, CLASSES);
      burst_on = 1'b0;
      gen_far_left = 0;
      drain(3000);
      own_random = 1'b0;
    end
  endtask

  // Core resets of the far end with slots in the block's receive path. At
  // the clear the block must return exactly the free slots of each queue,
  // so on a quiet link after the drain the far end holds 256 of each class.
  int far_restart_echoes;

  task automatic far_restart();
    to_dut.allow_loss();
    far_restart_echoes = far_rx_restart_frames;
    far.core_reset($realtime);
  endtask

  // The block clears when it takes the far end's restart, seen here only by
  // its echo, so what it took from the fabric up to the echo may be lost
  task automatic far_restart_echo();
    realtime start;
    start = $realtime;
    while (far_rx_restart_frames == far_restart_echoes && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    if (far_rx_restart_frames == far_restart_echoes) begin
      fail("no training frame with restart = 1 from the block within 1000 ns of the far end's core reset");
    end
    to_far.allow_loss();
    wait_link_up(3000);
  endtask

  task automatic expect_far_credits(string what);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);
    wait_ns(200);
    $display("%t %s: the far end holds %0d %0d %0d %0d credits", $realtime, what, far.remote_credit[CLASS_REQ],
             far.remote_credit[CLASS_PRB], far.remote_credit[CLASS_RSP], far.remote_credit[CLASS_DAT]);
    for (int c = 0; c < CLASSES; c++) begin
      if (far.remote_credit[c] != QUEUE_SLOTS) begin
        fail($sformatf("%s: the far end holds %0d %s credits on a quiet link, not %0d", what, far.remote_credit[c],
                       class_name(c), QUEUE_SLOTS));
      end
    end
  endtask

  // Forty responses wait in the block's receive queue with fab_rx_ready low,
  // and ready rises at an offset from the far end's core reset, so that the
  // queue drains in the cycles around the block's clear
  task automatic held_responses_restart(realtime ready_offset);
    realtime start;
    fab_rx_ready_mode = READY_LOW;
    wait_ns(10);
    set_mix(0, 0, 100, 0);
    traffic(0, 40);
    start = $realtime;
    while ((gen_far_left > 0 || far.pending_slots() > 0 || far.outstanding_count() > 0) && $realtime - start < 500.0) begin
      @(posedge core_clk);
    end
    wait_ns(20);
    if (ready_offset < 0) begin
      fab_rx_ready_mode = READY_ALL;
      wait_ns(-ready_offset);
      far_restart();
    end else begin
      far_restart();
      wait_ns(ready_offset);
      fab_rx_ready_mode = READY_ALL;
    end
    far_restart_echo();
    expect_far_credits($sformatf("40 responses held, fab_rx_ready %0.1f ns from the far end's reset", ready_offset));
  endtask

  // Traffic both ways and a far-end reset at a given moment, or once the
  // block holds part of a data message
  task automatic traffic_restart(realtime delay, bit inside_data, bit stalls);
    realtime start;
    string what;
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    if (stalls) begin
      clear_stall_counts();
      fab_rx_ready_mode = READY_STALLS;
    end
    traffic(200, 200);
    start = $realtime;
    wait_ns(delay);
    if (inside_data) begin
      while (!(far.sending != null && far.sending.cls == CLASS_DAT && far.sending_next > 0) &&
             $realtime - start < 300.0) begin
        @(posedge core_clk);
      end
      if (far.sending == null || far.sending.cls != CLASS_DAT) begin
        fail("the far end was never inside a data message");
      end
    end
    what = $sformatf("200 messages each way, far end reset after %0.1f ns%s%s", $realtime - start,
                     inside_data ? " inside a data message" : "", stalls ? " with fab_rx stalls" : "");
    far_restart();
    far_restart_echo();
    fab_rx_ready_mode = READY_ALL;
    expect_far_credits(what);
  endtask

  task automatic restart_credit_steps();
    realtime offsets [12] = '{-9.0, -7.6, -6.1, -4.7, -3.2, -1.8, -0.3, 1.1, 2.6, 4.0, 5.5, 7.0};
    fab_rx_ready_mode = READY_ALL;
    expect_far_credits("before the restart credit steps");

    phase("responses held in the receive queue at the far end's reset");
    foreach (offsets[k]) begin
      held_responses_restart(offsets[k]);
    end

    phase("far end reset in traffic");
    traffic_restart(25.0, 1'b0, 1'b0);
    traffic_restart(52.3, 1'b0, 1'b1);
    traffic_restart(81.6, 1'b0, 1'b0);
    traffic_restart(10.0, 1'b1, 1'b0);
    traffic_restart(33.0, 1'b1, 1'b1);

    // Restarts in a row, each soon after the link comes up again
    phase("far end resets in a row");
    set_mix(25, 25, 25, 25);
    traffic(100000, 100000);
    wait_ns(60);
    for (int n = 0; n < 3; n++) begin
      far_restart();
      far_restart_echo();
      wait_ns(40.0 + 17.3 * n);
    end
    expect_far_credits("three far-end resets in a row");
  endtask

  // A nak of a new frame of a burst from the fabric. Frames that the block
  // dropped before the lanes and then sends by the replay count as new, so
  // TX_FRAMES and REPLAYED_FRAMES must match the lanes exactly.
  task automatic nak_count_case(int position, realtime delay);
    int sent_before;
    int replayed_before;
    int sent;
    int replayed;
    drain(2000);
    read_counter(ADDR_TX_FRAMES, sent_before);
    read_counter(ADDR_REPLAYED_FRAMES, replayed_before);
    for (int s = 0; s < 256; s++) begin
      wire_seen[s] = 1'b0;
    end
    wire_new = 0;
    wire_again = 0;
    wire_count_open = 1'b1;
    far_rx_corrupt = 1;
    far_rx_corrupt_seq = int'(8'(far.expected_seq + 8'(position)));
    wait_ns(delay);
    traffic(30, 0);
    wait_injected();
    drain(2000);
    wire_count_open = 1'b0;
    read_counter(ADDR_TX_FRAMES, sent);
    read_counter(ADDR_REPLAYED_FRAMES, replayed);
    sent -= sent_before;
    replayed -= replayed_before;
    $display("%t nak of new frame %0d of 30 messages: TX_FRAMES +%0d, REPLAYED_FRAMES +%0d; on the lanes %0d new, %0d again",
             $realtime, position, sent, replayed, wire_new, wire_again);
    if (sent != wire_new || replayed != wire_again) begin
      fail($sformatf("nak of new frame %0d: TX_FRAMES +%0d and REPLAYED_FRAMES +%0d, but %0d frames went on the lanes for the first time and %0d again",
                     position, sent, replayed, wire_new, wire_again));
    end
  endtask

  localparam int TX_RESET_CASES = 2;
  localparam int TX_RESET_SEED_BASE = 8;

  // A transmit reset while sequenced frames stream. Frames that the reset
  // empties from the lane FIFOs never reached tx_data, so the replay that
  // brings them is their first sending. A frame cut inside its words may count
  // either way, and is seen on the lanes as an ordinary frame that
  // tx_active ends early.
  task automatic tx_reset_count_case(realtime delay, realtime length);
    int sent_before;
    int replayed_before;
    int sent;
    int replayed;
    drain(3000);
    read_counter(ADDR_TX_FRAMES, sent_before);
    read_counter(ADDR_REPLAYED_FRAMES, replayed_before);
    for (int s = 0; s < 256; s++) begin
      wire_seen[s] = 1'b0;
    end
    wire_new = 0;
    wire_again = 0;
    wire_cut = 0;
    wire_count_open = 1'b1;
    set_mix(25, 25, 25, 25);
    traffic(400, 20);
    wait_ns(delay);
    if (to_far.pending() == 0) begin
      fail($sformatf("traffic already over at a transmit reset %0.0f ns after the fabric started", delay));
    end
    far.allow_gaps = 1'b1;
    tx_rst_n = 1'b0;
    wait_ns(length);
    tx_rst_n = 1'b1;
    wait_ns(150);
    wait_link_up(2000);
    drain(4000);
    far.allow_gaps = 1'b0;
    wire_count_open = 1'b0;
    read_counter(ADDR_TX_FRAMES, sent);
    read_counter(ADDR_REPLAYED_FRAMES, replayed);
    sent -= sent_before;
    replayed -= replayed_before;
    $display("%t transmit reset of %0.0f ns at %0.0f ns into traffic: TX_FRAMES +%0d, REPLAYED_FRAMES +%0d; on the lanes %0d new, %0d again, %0d cut",
             $realtime, length, delay, sent, replayed, wire_new, wire_again, wire_cut);
    if (sent != wire_new || replayed < wire_again || replayed > wire_again + wire_cut) begin
      fail($sformatf("transmit reset in traffic: TX_FRAMES +%0d and REPLAYED_FRAMES +%0d, but %0d frames went on the lanes for the first time, %0d again and %0d were cut",
                     sent, replayed, wire_new, wire_again, wire_cut));
    end
  endtask

  task automatic tx_reset_count_steps();
    realtime delay;
    realtime length;
    phase("transmit resets in traffic, frames counted on the lanes");
    own_seed(TX_RESET_SEED_BASE);
    for (int k = 0; k < TX_RESET_CASES; k++) begin
      delay = real'(30 + own_draw(171));
      length = real'(64 + own_draw(137));
      tx_reset_count_case(delay, length);
    end
  endtask

  task automatic replay_count_steps();
    phase("naks of new frames, frames counted on the lanes");
    set_mix(25, 25, 25, 25);
    gen_level = 64;
    wait_ns(100);
    for (int position = 0; position < 5; position++) begin
      nak_count_case(position, 0.3 + 0.29 * position);
      nak_count_case(position, 0.9 + 0.23 * position);
    end
    nak_count_case(8, 0.5);
  endtask

  // The far end drops to a lower width and the PHY stops the clocks of the
  // lanes above it some ns after their last word, before the link is up at
  // the new width. Those lanes must read as held in reset once it is up.
  task automatic stopped_lanes_case(int width, int stop_ticks);
    realtime start;
    realtime stopped;
    logic [31:0] expected;
    lane_stop_ticks = stop_ticks;
    far.request_width(width);
    start = $realtime;
    while (far_tx_width != width && $realtime - start < 100.0) begin
      #0.1;
    end
    start = $realtime;
    while (lane_run[LANES - 1] && $realtime - start < 100.0) begin
      #0.1;
    end
    stopped = $realtime - start;
    wait_link_up(2000);
    $display("%t far end at %0d lanes, clocks of lanes %0d to 15 stopped %0.1f ns after the far end left them", $realtime,
             lanes_of(width), lanes_of(width), stopped);
    if (lane_run[LANES - 1] || stopped > 11.0) begin
      fail($sformatf("clocks of lanes above %0d not stopped within 11 ns", lanes_of(width)));
    end
    expect_status(0, width, $sformatf("far end at %0d lanes", lanes_of(width)));
    expected = {lane_mask(width), lane_mask(width)};
    reg_expect(ADDR_LANE_STATUS, expected, '1, $sformatf("lanes above %0d stopped before the link was up",
                                                         lanes_of(width)));
    expect_clean_receiver($sformatf("steady at %0d lanes", lanes_of(width)));

    // Upshift: the clocks return and each lane shows a word on its first edge
    phase("upshift with a word on the first edge");
    lane_wake_word = 1'b1;
    far_set_width(0);
    lane_wake_word = 1'b0;
    wait_ns(100);
    wait_link_up(2000);
    expect_status(0, 0, "x16 after the stopped lanes returned");
    reg_expect(ADDR_LANE_STATUS, 32'hFFFF_FFFF, '1, "every lane aligned and out of reset at x16");
    expect_clean_receiver("steady x16 after the stopped lanes returned");
    lane_stop_ticks = 8;
  endtask

  task automatic lane_clock_steps();
    far_set_width(0);
    wait_ns(100);
    wait_link_up(2000);
    set_mix(25, 25, 25, 25);
    gen_level = 48;
    traffic(100000, 100000);
    wait_ns(150);
    phase("far end to x8, clocks stopped early");
    stopped_lanes_case(1, 2);
    phase("far end to x4, clocks stopped early");
    stopped_lanes_case(2, 5);
    phase("far end to x8, clocks stopped late");
    stopped_lanes_case(1, 9);
    gen_dut_left = 0;
    gen_far_left = 0;
    drain(4000);
    reg_expect(ADDR_EB_OVERFLOW, 32'd0, 32'hFFFF, "no elastic buffer overflow");
    reg_expect(ADDR_FIFO_ERROR, 32'd0, 32'hFFFF, "no lane FIFO error");
  endtask

  // Watchdog and end of run. A run that has failed stops 1 us after its first
  // error, so that a broken block does not run every step to its time-out.
  // +keep_going runs every step all the same.

  realtime time_limit;
  realtime first_error_at;
  bit      keep_going;

  function automatic int error_count();
    return errors + far.violations + to_far.errors + to_dut.errors;
  endfunction

  always @(posedge reg_clk) begin
    if (error_count() > 0 && first_error_at == 0) begin
      first_error_at = $realtime;
    end
    if (first_error_at > 0 && !keep_going && ($realtime - first_error_at > 1000.0 || error_count() > 50)) begin
      finish_run();
    end
  end

  initial begin
    #0.001;
    #(time_limit);
    fail($sformatf("watchdog: run %s still going after %0t ns", test_name, time_limit));
    finish_run();
  end

  function automatic void finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    // Messages still in flight when a failed run is cut short are not reported
    if (first_error_at == 0 || keep_going) begin
      to_far.final_check();
      to_dut.final_check();
    end
    total = error_count();
    $display("%t run %s: %0d slots to the far end, %0d slots to the fabric, %0d replays by the far end",
             $realtime, test_name, to_far.delivered_slots, to_dut.delivered_slots, far.replayed_frames);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endfunction

  // Run selection

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6779;
    end
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = (test_name == "skew") ? 300 : 0;
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 14);
    errors = 0;
    finished = 1'b0;
    core_period = period_ns;
    tx_period = 1.0;
    reg_period = 5.0;
    far_period = 1.0 / (1.0 + real'(ppm) * 1.0e-6);
    far_origin = 0.0;
    time_limit = 40000.0;
    first_error_at = 0;
    keep_going = $test$plusargs("keep_going");

    // Signals and bench state
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = '0;
    rx_valid = '0;
    rx_data = '0;
    rx_clk = '0;
    fab_tx_valid = 3'b000;
    fab_tx_data = '0;
    fab_rx_ready = 3'b111;
    fab_rx_credit_req = 2'd0;
    fab_rx_credit_prb = 2'd0;
    fab_rx_credit_rsp = 2'd0;
    fab_rx_credit_dat = 2'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    far = new("far end");
    to_far = new("to far end");
    to_dut = new("to fabric");
    for (int i = 0; i < LANES; i++) begin
      lane_skew[i] = 0;
      lane_phase[i] = far_period * real'(1 + (i * 5) % 8) / 9.0;
      lane_fast[i] = 1'b0;
      lane_fast_toggle[i] = 1'b0;
      lane_last[i] = '0;
      lane_idle_ticks[i] = 0;
      lane_tag_time[i] = 0;
      lane_run[i] = 1'b0;
    end
    lane_auto_stop = 1'b1;
    lane_stop_ticks = 8;
    lane_wake_word = 1'b0;
    far_tick_count = 0;
    far_tx_phase = 0;
    far_tx_width = 0;
    far_tx_enable = 1'b1;
    far_tx_tag = 1'b0;
    inject_corrupt = 0;
    inject_drop = 0;
    tag_next_frame = 1'b0;
    tag_next_nak = 1'b0;
    tagged_sent_at = 0;
    far_rx_enable = 1'b0;
    far_rx_delay = 0;
    far_rx_sync = 1'b0;
    far_rx_phase = 0;
    far_rx_width = 0;
    far_rx_counting = 1'b0;
    far_rx_last_count = 0;
    far_rx_corrupt = 0;
    far_rx_corrupt_seq = -1;
    lost_copy_valid = 1'b0;
    seq_zero_mark = 0;
    far_rx_restart_frames = 0;
    echo_watch = 1'b0;
    echo_seen = 1'b0;
    leave_before_restart = 1'b0;
    clear_watch = 1'b0;
    clear_mark = 0;
    jump_watch = 1'b0;
    seq_jumps = 0;
    wire_seq_valid = 1'b0;
    wire_seq_last = 8'd0;
    nak_delay_frames = 0;
    nak_delay_left = 0;
    far_tx_nak_last = 1'b0;
    nak_bins_open = 1'b0;
    clear_nak_bins();
    tx_edges = 0;
    wire_sequenced = 0;
    tx_hold_check = 1'b1;
    tx_rx_started = 1'b0;
    tx_data_last = '0;
    tx_active_last = '0;
    probe_armed = 1'b0;
    nak_armed = 1'b0;
    nak_seq = 8'd0;
    nak_result = 0;
    credit_round_trip_worst = 0;
    nak_cycles_worst = 0;
    nak_pin_cycles_worst = 0;
    tx_window_open = 1'b0;
    rx_window_open = 1'b0;
    rate_window_open = 1'b0;
    wire_count_open = 1'b0;
    core_reset_edges = 0;
    tx_reset_edges = 0;
    tx_core_reset_edges = 0;
    tx_release_edges = 0;
    tx_rise_edges = 0;
    tx_edge_at = 0;
    tx_change_at = -1.0;
    tx_change_on_edge = 1'b0;
    tx_reset_judged = 1'b0;
    tx_active_at_reset = '0;
    tx_lane_waking = '0;
    tx_lane_errors = 0;
    reg_reset_edges = 0;
    core_release_edges = 0;
    reg_release_edges = 0;
    core_reset_length = 0;
    core_run_length = 0;
    gaps_until_restart = 1'b0;
    gaps_restart_mark = 0;
    fab_holes = 1'b0;
    fab_flags_wrong = 1'b0;
    fab_block_class = 0;
    fab_block_cycles = 0;
    fab_block_after = 0;
    fab_gap_cycles = 80;
    fab_gap_all = 1'b0;
    stall_watch = 1'b0;
    fab_gap_armed = 0;
    fab_tx_slots = 0;
    fab_rx_slots = 0;
    for (int c = 0; c < CLASSES; c++) begin
      fab_rx_class_slots[c] = 0;
    end
    credit_edge_armed = 1'b0;
    fab_rx_space = 48;
    fab_rx_hold = 1'b0;
    fab_rx_ready_mode = READY_ALL;
    ready_before_1 = 3'b111;
    ready_before_2 = 3'b111;
    ready_rule_errors = 0;
    lose_last_training = 1'b0;
    aligned_zero_watch = 1'b0;
    exit_watch = 1'b0;
    exit_checked = 0;
    block_trainings = 0;
    block_in_training = 1'b1;
    block_train_at = 0;
    block_up_at = 0;
    block_up_frames = 0;
    block_last_window = 0;
    block_aligned_run = 0;
    block_aligned_width = 0;
    block_restart_watch = 1'b0;
    exit_on_block_up = 1'b0;
    block_entry = 1'b0;
    block_epoch = 1'b0;
    block_epoch_valid = 1'b0;
    block_epoch_reset = 1'b0;
    block_echo = 1'b0;
    core_reset_pending = 1'b0;
    echo_errors = 0;
    far_epoch_valid = 1'b0;
    far_epoch_sent = 1'b0;
    far_epoch_sent_at = 0;
    flip_armed = 1'b0;
    flip_skip = 0;
    flip_lane = 0;
    flip_bits = '0;
    far_tx_flip = '0;
    flip_sent_at = 0;
    reg_issue_at = 0;
    far_wide_width = 0;
    far_wide_training_frames = 0;
    training_held = 1'b0;
    training_lost_at = 0;
    training_back_at = 0;
    clear_stall_counts();
    core_edge_at = 0;
    core_change_at = -1.0;
    core_change_on_edge = 1'b0;
    first_grant_edge = -1;
    port_edge_errors = 0;
    fab_tx_reset();
    fab_rx_reset();
    reg_busy = 1'b0;
    reg_limit = 16;
    reg_ack_last = 1'b0;
    gen_dut_left = 0;
    gen_far_left = 0;
    gen_level = 64;
    set_mix(25, 25, 25, 25);
    own_random = 1'b0;
    own_seed(0);
    burst_on = 1'b0;
    far.replay_timeout = 300.0;
    far.restart_guard = 1024.0 * core_period;

    // The block's outputs are judged only after its resets have acted
    #10;
    far_rx_enable = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "widths":      run_widths();
      "skew":        run_skew();
      "replay":      run_replay();
      "credits":     run_credits();
      "resets":      run_resets();
      "restart_in_training": run_restart_in_training();
      "replay_wait": run_replay_wait();
      "reset_cycles": run_reset_cycles();
      "registers":   run_registers();
      "classes":     run_classes();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
