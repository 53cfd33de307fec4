module layer_crossbar #(
    parameter int ENGINES = 8
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic [2:0]           step_group,
    input  logic [7*ENGINES-1:0] engine_address,
    input  logic [ENGINES-1:0]   engine_read,
    output logic [7:0]           sram_read_enable,
    output logic [8*7-1:0]       sram_read_address,
    input  logic [8*64-1:0]      sram_read_data,
    output logic [8*64-1:0]      spine
);

    // sram g serves engine (g - step) mod 8. the address goes to the macro
    // without a flop, because the macro samples raddr_in itself and one more
    // stage would hand every sram the address of the neighbouring engine
    for (genvar g = 0; g < 8; g++) begin : layer_group
        logic [2:0] rotation;
        logic [2:0] served;
        logic [7:0] request [8];
        logic [7:0] selected;
        logic [63:0] output_data;

        always_ff @(posedge clk) begin
            rotation <= step_group;
        end

        for (genvar e = 0; e < 8; e++) begin : request_port
            if (e < ENGINES) begin : present
                assign request[e] = {engine_read[e], engine_address[7*e +: 7]};
            end else begin : absent
                assign request[e] = 8'd0;
            end
        end

        assign served = 3'(g) - rotation;
        assign selected = request[served];
        assign sram_read_enable[g] = selected[7];
        assign sram_read_address[7*g +: 7] = selected[6:0];

        // the macro's output changes only after a read, so the output register
        // is clocked only in the cycle after one
        logic read_done;
        logic output_clk;

        always_ff @(posedge clk) begin
            if (reset) begin
                read_done <= 1'b0;
            end else begin
                read_done <= sram_read_enable[g];
            end
        end

        clock_gate u_output_gate (
            .clk         (clk),
            .enable      (read_done),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always_ff @(posedge output_clk) begin
            output_data <= sram_read_data[64*g +: 64];
        end

        assign spine[64*g +: 64] = output_data;
    end

endmodule
