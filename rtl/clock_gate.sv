module clock_gate #(
    parameter int DRIVE = 1
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    if (DRIVE == 4) begin : x4
        ICGx4_ASAP7_75t_SL u_icg (
            .CLK  (clk),
            .ENA  (enable),
            .SE   (test_enable),
            .GCLK (gated_clk)
        );
    end else if (DRIVE == 1) begin : x1
        ICGx1_ASAP7_75t_SL u_icg (
            .CLK  (clk),
            .ENA  (enable),
            .SE   (test_enable),
            .GCLK (gated_clk)
        );
    end else begin : unsupported
        $error("clock_gate: DRIVE must be 1 or 4");
    end

endmodule
