// 64 x 256 single-port SRAM
//
// One access a cycle. A read returns data one cycle after the address. A write
// cycle leaves the read data as it was, so callers never read in a write cycle.
module sram_64x256 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
