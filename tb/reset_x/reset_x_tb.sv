// Four-state reset check of isl_link
//
// The block starts from X with every input known and every clock at its rate,
// then goes through a power-on reset and each domain's reset alone. From the
// third edge after the power-on reset is asserted, every output is sampled on
// each falling edge of its clock and must be known, a data output only where
// its valid is high. The transmit lanes are looped back to the receive lanes,
// so the link trains with itself, and a small fabric and register master keep
// the ports busy. Results are printed as "reset_x:" lines for the check script.
`timescale 1ns/1fs

module reset_x_tb;

  localparam int LANES  = 16;
  localparam int CHAINS = 96;

  localparam realtime CORE_PERIOD = 0.6779;
  localparam realtime TX_PERIOD   = 1.0;
  localparam realtime REG_PERIOD  = 5.0;
  localparam realtime RESET_TIME  = 100.0;
  localparam realtime RUN_TIME    = 1500.0;
  localparam realtime LAUNCH      = 0.05;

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

  string phase = "power_on";
  bit    loopback;
  bit    finished;

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tx_clk = 1'b0;
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Each lane clock follows tx_clk with a phase of its own, so every word
  // crosses exactly once and the lanes arrive up to one word apart.
  for (genvar lane = 0; lane < LANES; lane++) begin : rx_lane
    localparam realtime PHASE = 0.05 + 0.055 * lane;

    initial rx_clk[lane] = 1'b0;
    always @(tx_clk) rx_clk[lane] <= #(PHASE) tx_clk;

    logic [31:0] sent_word;
    logic        sent_known;

    always @(posedge tx_clk) begin
      sent_word <= tx_data[32*lane +: 32];
      sent_known <= !$isunknown(tx_data[32*lane +: 32]);
    end

    // A word with unknown bits is not passed on, so every input stays known.
    // The tx_data check reports it.
    always @(posedge rx_clk[lane]) begin
      if (loopback && sent_known === 1'b1) begin
        rx_valid[lane] <= #(LAUNCH) 1'b1;
        rx_data[32*lane +: 32] <= #(LAUNCH) sent_word;
      end else begin
        rx_valid[lane] <= #(LAUNCH) 1'b0;
        rx_data[32*lane +: 32] <= #(LAUNCH) 32'd0;
      end
    end
  end

  // Phases
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_data = '0;
    loopback = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = '0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_n = '1;
    loopback = 1'b1;
    #(RUN_TIME);

    phase = "core_reset";
    core_rst_n = 1'b0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    #(RUN_TIME);

    phase = "tx_reset";
    tx_rst_n = 1'b0;
    #(RESET_TIME);
    tx_rst_n = 1'b1;
    #(RUN_TIME);

    // Timed so that an access is in flight when the reset comes
    phase = "reg_reset";
    wait (reg_req && !reg_ack);
    #(REG_PERIOD * 1.5);
    reg_rst_n = 1'b0;
    #(RESET_TIME);
    reg_rst_n = 1'b1;
    #(RUN_TIME);

    phase = "rx_reset_lane";
    rx_rst_n[5] = 1'b0;
    #(RESET_TIME);
    rx_rst_n[5] = 1'b1;
    #(RUN_TIME);

    phase = "rx_reset_all";
    rx_rst_n = '0;
    #(RESET_TIME);
    rx_rst_n = '1;
    #(RUN_TIME);

    finished = 1'b1;
    report();
    $display("reset_x: END %0.1f ns", $realtime);
    $finish;
  end

  // Fabric to link: single-slot requests and responses on channel 0 and 1
  // while a credit of the class is held
  int        tx_credits [4];
  int        tx_sent;

  always @(posedge core_clk) begin
    logic [127:0] word;
    logic [2:0]   valid;
    logic [383:0] data;
    valid = 3'b000;
    data = '0;
    if (!core_rst_n) begin
      foreach (tx_credits[class_index]) tx_credits[class_index] = 0;
    end else begin
      tx_credits[0] += fab_tx_credit_req;
      tx_credits[1] += fab_tx_credit_prb;
      tx_credits[2] += fab_tx_credit_rsp;
      tx_credits[3] += fab_tx_credit_dat;
      for (int channel = 0; channel < 2; channel++) begin
        if (fab_tx_valid[channel] && fab_tx_ready[channel]) begin
          tx_sent++;
        end
      end
      for (int channel = 0; channel < 2; channel++) begin
        int class_index;
        class_index = channel == 0 ? 0 : 2;
        if (tx_credits[class_index] > 0 && fab_tx_ready[channel]) begin
          tx_credits[class_index]--;
          word = '0;
          word[111:3] = {4{28'(tx_sent + channel)}};
          word[113:112] = 2'(class_index);
          word[114] = 1'b1;
          word[115] = 1'b1;
          valid[channel] = 1'b1;
          data[128*channel +: 128] = word;
        end
      end
    end
    fab_tx_valid <= #(LAUNCH) valid;
    fab_tx_data <= #(LAUNCH) data;
  end

  // Link to fabric: always ready, the whole free space returned after reset
  // and one credit back for every slot taken
  int rx_free [4];
  int rx_taken;

  always @(posedge core_clk) begin
    int give [4];
    if (!core_rst_n) begin
      foreach (rx_free[class_index]) rx_free[class_index] = 256;
      foreach (give[class_index]) give[class_index] = 0;
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        if (fab_rx_valid[channel] === 1'b1 && fab_rx_ready[channel]) begin
          rx_free[fab_rx_data[128*channel + 112 +: 2]]++;
          rx_taken++;
        end
      end
      foreach (give[class_index]) begin
        give[class_index] = rx_free[class_index] < 3 ? rx_free[class_index] : 3;
        rx_free[class_index] -= give[class_index];
      end
    end
    fab_rx_ready <= #(LAUNCH) 3'b111;
    fab_rx_credit_req <= #(LAUNCH) 2'(give[0]);
    fab_rx_credit_prb <= #(LAUNCH) 2'(give[1]);
    fab_rx_credit_rsp <= #(LAUNCH) 2'(give[2]);
    fab_rx_credit_dat <= #(LAUNCH) 2'(give[3]);
  end

  // Register master: a fixed round of accesses, errors included
  localparam int ACCESSES = 8;
  logic [15:0] access_address [ACCESSES] = '{16'h000, 16'h008, 16'h00C, 16'h010, 16'h010, 16'h014,
                                             16'h006, 16'h100};
  logic        access_write   [ACCESSES] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
  int          access_index;
  int          access_gap;
  int          acks;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_req <= #(LAUNCH) 1'b0;
      access_gap <= 2;
    end else if (reg_req) begin
      if (reg_ack === 1'b1) begin
        acks++;
        reg_req <= #(LAUNCH) 1'b0;
        access_gap <= 2;
        access_index <= (access_index + 1) % ACCESSES;
      end
    end else if (access_gap > 0) begin
      access_gap <= access_gap - 1;
    end else begin
      reg_req <= #(LAUNCH) 1'b1;
      reg_write <= #(LAUNCH) access_write[access_index];
      reg_addr <= #(LAUNCH) access_address[access_index];
      reg_wdata <= #(LAUNCH) 32'd2048;
    end
  end

  // Output checks
  // Each port has a count of samples, of unknown samples and the time and
  // phase of the first unknown one.
  typedef struct {
    string   name;
    longint  samples;
    longint  unknown;
    realtime first_time;
    string   first_phase;
  } port_record_t;

  localparam int PORT_COUNT = 13;
  port_record_t ports [PORT_COUNT];

  localparam int P_FAB_TX_READY      = 0;
  localparam int P_FAB_TX_CREDIT_REQ = 1;
  localparam int P_FAB_TX_CREDIT_PRB = 2;
  localparam int P_FAB_TX_CREDIT_RSP = 3;
  localparam int P_FAB_TX_CREDIT_DAT = 4;
  localparam int P_FAB_RX_VALID      = 5;
  localparam int P_FAB_RX_DATA       = 6;
  localparam int P_SCAN_OUT          = 7;
  localparam int P_TX_ACTIVE         = 8;
  localparam int P_TX_DATA           = 9;
  localparam int P_REG_ACK           = 10;
  localparam int P_REG_ERROR         = 11;
  localparam int P_REG_RDATA         = 12;

  string port_names [PORT_COUNT] = '{"fab_tx_ready", "fab_tx_credit_req", "fab_tx_credit_prb",
                                     "fab_tx_credit_rsp", "fab_tx_credit_dat", "fab_rx_valid",
                                     "fab_rx_data", "scan_out", "tx_active", "tx_data", "reg_ack",
                                     "reg_error", "reg_rdata"};

  initial begin
    foreach (ports[index]) begin
      ports[index].name = port_names[index];
      ports[index].first_phase = "";
    end
  end

  function automatic void sample(int index, bit unknown);
    ports[index].samples++;
    if (unknown) begin
      if (ports[index].unknown == 0) begin
        ports[index].first_time = $realtime;
        ports[index].first_phase = phase;
        $display("reset_x: first unknown %s at %0.3f ns in %s", ports[index].name, $realtime, phase);
      end
      ports[index].unknown++;
    end
  endfunction

  // A reset acts on the second edge of its clock and the core reset on the
  // third, so ports are judged from the third edge after the power-on reset is
  // asserted. The fabric ports are thus judged from the first falling edge
  // after the core reset has acted, with no edge to spare.
  int core_edges;
  int tx_edges;
  int reg_edges;

  always @(posedge core_clk) if (core_edges < 3) core_edges++;
  always @(posedge tx_clk) if (tx_edges < 3) tx_edges++;
  always @(posedge reg_clk) if (reg_edges < 3) reg_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= 3 && !finished) begin
      sample(P_FAB_TX_READY, $isunknown(fab_tx_ready));
      sample(P_FAB_TX_CREDIT_REQ, $isunknown(fab_tx_credit_req));
      sample(P_FAB_TX_CREDIT_PRB, $isunknown(fab_tx_credit_prb));
      sample(P_FAB_TX_CREDIT_RSP, $isunknown(fab_tx_credit_rsp));
      sample(P_FAB_TX_CREDIT_DAT, $isunknown(fab_tx_credit_dat));
      sample(P_FAB_RX_VALID, $isunknown(fab_rx_valid));
      for (int channel = 0; channel < 3; channel++) begin
        if (fab_rx_valid[channel] === 1'b1) begin
          sample(P_FAB_RX_DATA, $isunknown(fab_rx_data[128*channel +: 128]));
        end
      end
      sample(P_SCAN_OUT, $isunknown(scan_out));
    end
  end

  always @(negedge tx_clk) begin
    if (tx_edges >= 3 && !finished) begin
      sample(P_TX_ACTIVE, $isunknown(tx_active));
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_active[lane] === 1'b1) begin
          sample(P_TX_DATA, $isunknown(tx_data[32*lane +: 32]));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 3 && !finished) begin
      sample(P_REG_ACK, $isunknown(reg_ack));
      sample(P_REG_ERROR, $isunknown(reg_error));
      if (reg_ack === 1'b1) begin
        sample(P_REG_RDATA, $isunknown(reg_rdata));
      end
    end
  end

  // The traffic line shows whether the loopback carried slots. It is
  // printed, not judged.
  task automatic report();
    foreach (ports[index]) begin
      $display("reset_x: port %s samples %0d unknown %0d first %0.3f %s", ports[index].name,
               ports[index].samples, ports[index].unknown,
               ports[index].unknown > 0 ? ports[index].first_time : 0.0,
               ports[index].unknown > 0 ? ports[index].first_phase : "-");
    end
    $display("reset_x: traffic fabric_sent %0d fabric_received %0d register_acks %0d", tx_sent, rx_taken,
             acks);
  endtask

endmodule
