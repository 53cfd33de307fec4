// no scan flop of the kit has an asynchronous reset, so the reset is
// synchronized on both edges and every register resets synchronously
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    assign reset_n_out = stage2;

endmodule
