// Scan shift check of the isl_link netlist
//
// With scan_en high and every reset inactive, all clocks pulse together at the
// shift rate and each scan_in gets the same pattern: zeros, a single 1, zeros,
// then 0011 repeated. Each scan_out must give the pattern back after exactly
// its chain's length from the placement report, inverted once for every flop
// because the chains run through QN. Results are printed as "scan_shift:"
// lines for the check script.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      LANES  = 16;
  localparam int      CHAINS = 96;
  localparam realtime PERIOD = 10.0;
  localparam int      MARKER = 8;
  localparam int      LEAD   = 16;
  localparam int      WINDOW = 80;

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

  // Chain lengths
  // The placement report has a header line, then "chain flops first last".
  int lengths [CHAINS];
  bit listed [CHAINS];
  int longest;

  task automatic read_chains(string path);
    int    handle;
    string line;
    int    chain;
    int    flops;
    string first;
    string last;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    void'($fgets(line, handle));
    while ($fgets(line, handle) > 0) begin
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "%d %d %s %s", chain, flops, first, last) != 4) begin
        $fatal(1, "scan_shift: cannot parse chain line '%s'", line);
      end
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1) begin
        $fatal(1, "scan_shift: bad chain line '%s'", line);
      end
      lengths[chain] = flops;
      listed[chain] = 1'b1;
      if (flops > longest) longest = flops;
    end
    $fclose(handle);
  endtask

  // Pattern bit for shift cycle t
  function automatic logic pattern(int t);
    if (t < LEAD) return t == MARKER;
    return ((t - LEAD) / 2) % 2;
  endfunction

  // Shift
  // Every clock is the same wave. Inputs change on the falling edge, and
  // scan_out is read just before it, half a period after the rising edge.
  logic shift_clk;
  int   edges;
  int   checked [CHAINS];
  int   mismatches [CHAINS];

  assign core_clk = shift_clk;
  assign tx_clk = shift_clk;
  assign reg_clk = shift_clk;
  assign rx_clk = {LANES{shift_clk}};

  initial begin
    string path;
    int    total;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    read_chains(path);

    scan_en = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_n = '1;
    rx_valid = '0;
    rx_data = '0;
    fab_tx_valid = '0;
    fab_tx_data = '0;
    fab_rx_ready = '1;
    fab_rx_credit_req = '0;
    fab_rx_credit_prb = '0;
    fab_rx_credit_rsp = '0;
    fab_rx_credit_dat = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    shift_clk = 1'b0;
    scan_in = {CHAINS{pattern(0)}};

    total = longest + WINDOW;
    for (edges = 1; edges <= total; edges++) begin
      #(PERIOD / 2.0);
      shift_clk = 1'b1;
      #(PERIOD / 2.0 - 0.1);
      compare();
      #0.1;
      shift_clk = 1'b0;
      scan_in = {CHAINS{pattern(edges)}};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d listed %0d checked %0d mismatches %0d", chain,
               lengths[chain], listed[chain], checked[chain], mismatches[chain]);
    end
    $display("scan_shift: END %0d cycles", total);
    $finish;
  end

  // After n edges a chain of length L shows the bit shifted in at cycle n - L.
  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   offset;
      logic expected;
      if (!listed[chain]) continue;
      offset = edges - lengths[chain];
      if (offset < 0 || offset >= WINDOW) continue;
      expected = pattern(offset) ^ lengths[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          $display("scan_shift: first mismatch chain %0d cycle %0d got %b expected %b", chain, edges,
                   scan_out[chain], expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

endmodule
