// Reset synchronizer: both edges of the raw reset are taken on this clock
//
// Assertion is synchronized too, so no register of the domain sees the raw
// reset. The domain therefore clears only while its clock runs.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage_0;
    reg stage_1;

    always @(posedge clk) begin
        stage_0 <= rst_n_in;
        stage_1 <= stage_0;
    end

    assign rst_n_out = stage_1;

endmodule
