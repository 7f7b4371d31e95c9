// Reset synchronizer with copies of its output for far loads
//
// A two-flop synchronizer (stage_0, stage_1) whose settled output is taken
// once more by an output register and by each copy, all loaded from stage_1,
// so that every copy equals rst_n_out in every cycle. The first stage feeds
// the second alone: loaded from the first stage, the copies could settle
// differently from the output after a release that meets the clock edge. The
// reset takes effect three edges after the pin. rst_n_next is stage_1 itself,
// for port registers that must clear on the same edge as the output.
module reset_sync_copies #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_n_in,
    output wire              rst_n_out,
    output wire              rst_n_next,
    output wire [COPIES-1:0] rst_n_copy
);

    reg              stage_0;
    reg              stage_1;
    reg              stage_2;
    reg [COPIES-1:0] stage_2_copy;

    always @(posedge clk) begin
        stage_0 <= rst_n_in;
        stage_1 <= stage_0;
        stage_2 <= stage_1;
        stage_2_copy <= {COPIES{stage_1}};
    end

    assign rst_n_out = stage_2;
    assign rst_n_next = stage_1;
    assign rst_n_copy = stage_2_copy;

endmodule
