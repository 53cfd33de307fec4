module sram_128x64_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    logic read_clk;
    logic write_clk;

    // each clock pin passes only the edges that read or write; the gates drive
    // the 25 fF pins as the leaf drivers of the tree, so they are ICGx4
    clock_gate #(
        .DRIVE (4)
    ) u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate #(
        .DRIVE (4)
    ) u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
