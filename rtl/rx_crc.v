// CRC-32 partial remainder of one slice of frame bits [479:0]
//
// Frame bit b contributes x^(b+32) mod G to the CRC, so each slice reduces to
// a fixed XOR network of its own bits, and the partial remainders of all
// slices XOR to the CRC of the whole frame. INCLUDE_INIT adds the share of
// the initial value 0xFFFFFFFF.
module rx_crc #(
    parameter FIRST_BIT = 0,
    parameter BITS = 60,
    parameter INCLUDE_INIT = 0
) (
    input  wire [BITS-1:0] data,
    output wire [31:0]     remainder
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    function [31:0] times_x;
        input [31:0] value;
        begin
            times_x = {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'd0);
        end
    endfunction

    // Bits of this slice that feed remainder bit bit_index
    function [BITS-1:0] slice_mask;
        input integer first_bit;
        input [4:0] bit_index;
        integer step;
        reg [31:0] power;
        begin
            power = 32'd1;
            for (step = 0; step < first_bit + 32; step = step + 1) begin
                power = times_x(power);
            end
            for (step = 0; step < BITS; step = step + 1) begin
                slice_mask[step] = power[bit_index];
                power = times_x(power);
            end
        end
    endfunction

    // The initial value shifted through the frame bits
    function [31:0] init_share;
        input integer bits;
        integer step;
        begin
            init_share = 32'hFFFFFFFF;
            for (step = 0; step < bits; step = step + 1) begin
                init_share = times_x(init_share);
            end
        end
    endfunction

    localparam [31:0] INIT = (INCLUDE_INIT != 0) ? init_share(480) : 32'd0;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : remainder_bit
            localparam [BITS-1:0] MASK = slice_mask(FIRST_BIT, bit_index);
            assign remainder[bit_index] = ^(data & MASK) ^ INIT[bit_index];
        end
    endgenerate

endmodule
