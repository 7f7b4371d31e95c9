// Scan netlist with two flops a chain, in which the second flop of chain 7
// takes scan_in instead of the first flop's output
module isl_link (rx_clk, rx_rst_n, rx_valid, rx_data, tx_clk, tx_rst_n, tx_data, tx_active,
    fab_tx_valid, fab_tx_ready, fab_tx_data, fab_tx_credit_req, fab_tx_credit_prb,
    fab_tx_credit_rsp, fab_tx_credit_dat, fab_rx_valid, fab_rx_ready, fab_rx_data,
    fab_rx_credit_req, fab_rx_credit_prb, fab_rx_credit_rsp, fab_rx_credit_dat, core_clk,
    core_rst_n, reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_error,
    reg_rdata, scan_en, scan_in, scan_out);
 input [15:0] rx_clk;
 input [15:0] rx_rst_n;
 input [15:0] rx_valid;
 input [511:0] rx_data;
 input tx_clk;
 input tx_rst_n;
 output [511:0] tx_data;
 output [15:0] tx_active;
 input [2:0] fab_tx_valid;
 output [2:0] fab_tx_ready;
 input [383:0] fab_tx_data;
 output [2:0] fab_tx_credit_req;
 output [2:0] fab_tx_credit_prb;
 output [2:0] fab_tx_credit_rsp;
 output [2:0] fab_tx_credit_dat;
 output [2:0] fab_rx_valid;
 input [2:0] fab_rx_ready;
 output [383:0] fab_rx_data;
 input [1:0] fab_rx_credit_req;
 input [1:0] fab_rx_credit_prb;
 input [1:0] fab_rx_credit_rsp;
 input [1:0] fab_rx_credit_dat;
 input core_clk;
 input core_rst_n;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_write;
 input [15:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output reg_error;
 output [31:0] reg_rdata;
 input scan_en;
 input [95:0] scan_in;
 output [95:0] scan_out;

 wire [95:0] middle;

 genvar chain;
 generate
  for (chain = 0; chain < 96; chain = chain + 1) begin : link
   wire clock = chain < 16 ? rx_clk[chain] : core_clk;
   SDFHx1_ASAP7_75t_L first (.QN(middle[chain]), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]),
       .CLK(clock));
   if (chain == 7) begin : broken
    SDFHx1_ASAP7_75t_R second (.QN(scan_out[chain]), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]),
        .CLK(clock));
   end else begin : linked
    SDFHx1_ASAP7_75t_R second (.QN(scan_out[chain]), .D(1'b0), .SE(scan_en), .SI(middle[chain]),
        .CLK(clock));
   end
  end
 endgenerate

 assign tx_data = 512'd0;
 assign tx_active = 16'd0;
 assign fab_tx_ready = 3'd0;
 assign fab_tx_credit_req = 3'd0;
 assign fab_tx_credit_prb = 3'd0;
 assign fab_tx_credit_rsp = 3'd0;
 assign fab_tx_credit_dat = 3'd0;
 assign fab_rx_valid = 3'd0;
 assign fab_rx_data = 384'd0;
 assign reg_ack = 1'b0;
 assign reg_error = 1'b0;
 assign reg_rdata = 32'd0;
endmodule
