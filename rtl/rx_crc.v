// CRC-32 partial remainder of one 32-bit word of frame bits [479:0]
//
// Frame bit b contributes x^(b+32) mod G to the CRC, so each word reduces to
// a fixed XOR network of its own bits, and the partial remainders of all
// words XOR to the CRC of the whole frame. INCLUDE_INIT adds the share of
// the initial value 0xFFFFFFFF.
module rx_crc #(
    parameter FIRST_BIT = 0,
    parameter INCLUDE_INIT = 0
) (
    input  wire [31:0] data,
    output wire [31:0] remainder
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    function [31:0] times_x;
        input [31:0] value;
        begin
            times_x = {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'd0);
        end
    endfunction

    // Bits of this word that feed remainder bit bit_index
    function [31:0] word_mask;
        input integer first_bit;
        input [4:0] bit_index;
        integer step;
        reg [31:0] power;
        begin
            power = 32'd1;
            for (step = 0; step < first_bit + 32; step = step + 1) begin
                power = times_x(power);
            end
            for (step = 0; step < 32; step = step + 1) begin
                word_mask[step] = power[bit_index];
                power = times_x(power);
            end
        end
    endfunction

    // Position of the n-th set bit of a mask, or 32 past the last one
    function integer set_bit;
        input [31:0] mask;
        input integer n;
        integer step;
        integer seen;
        begin
            set_bit = 32;
            seen = 0;
            for (step = 0; step < 32; step = step + 1) begin
                if (mask[step]) begin
                    if (seen == n) begin
                        set_bit = step;
                    end
                    seen = seen + 1;
                end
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

    // Each remainder bit is a balanced tree of two-input XORs over the bits
    // its mask selects. The tree levels are kept, because synthesis would
    // otherwise build it from full adders, which are far slower here.
    wire [32:0] data_padded = {1'b0, data};

    genvar bit_index;
    genvar leaf;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : remainder_bit
            localparam [31:0] MASK = word_mask(FIRST_BIT, bit_index);

            wire [31:0] terms;

            for (leaf = 0; leaf < 32; leaf = leaf + 1) begin : term
                assign terms[leaf] = data_padded[set_bit(MASK, leaf)];
            end

            (* keep *) wire [15:0] level_1;
            (* keep *) wire [7:0]  level_2;
            (* keep *) wire [3:0]  level_3;
            (* keep *) wire [1:0]  level_4;

            for (leaf = 0; leaf < 16; leaf = leaf + 1) begin : xor_1
                assign level_1[leaf] = terms[2 * leaf] ^ terms[2 * leaf + 1];
            end
            for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : xor_2
                assign level_2[leaf] = level_1[2 * leaf] ^ level_1[2 * leaf + 1];
            end
            for (leaf = 0; leaf < 4; leaf = leaf + 1) begin : xor_3
                assign level_3[leaf] = level_2[2 * leaf] ^ level_2[2 * leaf + 1];
            end
            for (leaf = 0; leaf < 2; leaf = leaf + 1) begin : xor_4
                assign level_4[leaf] = level_3[2 * leaf] ^ level_3[2 * leaf + 1];
            end

            assign remainder[bit_index] = level_4[0] ^ level_4[1] ^ INIT[bit_index];
        end
    endgenerate

endmodule
