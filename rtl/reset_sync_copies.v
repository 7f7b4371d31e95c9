// Reset synchronizer with copies of its last stage for far loads
//
// Works as reset_sync, and every copy is loaded from the first stage like
// the last stage itself, so each copy equals rst_n_out in every cycle. The
// copies serve the port gating, which must reach the pins within the output
// budget and cannot wait on the wire from the synchronizer's own tree.
module reset_sync_copies #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_n_in,
    output wire              rst_n_out,
    output wire [COPIES-1:0] rst_n_copy
);

    reg              stage_0;
    reg              stage_1;
    reg [COPIES-1:0] stage_1_copy;

    always @(posedge clk) begin
        stage_0 <= rst_n_in;
        stage_1 <= stage_0;
        stage_1_copy <= {COPIES{stage_0}};
    end

    assign rst_n_out = stage_1;
    assign rst_n_copy = stage_1_copy;

endmodule
