// Two-flop synchronizer for one bit
module sync_2ff (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg stage_0;
    reg stage_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_0 <= 1'b0;
            stage_1 <= 1'b0;
        end else begin
            stage_0 <= d;
            stage_1 <= stage_0;
        end
    end

    assign q = stage_1;

endmodule
