`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_PERIOD = 0.891;
    localparam real RING_PERIOD = 20.0;

    reg clk = 0;
    reg ring_clk = 0;
    reg rst_n = 0;
    reg ring_rst_n = 0;
    wire seed_ready;
    wire result_valid;
    wire [63:0] result_data;
    wire ring_out;
    wire [8:0] scan_out;

    isolation_unit dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .cell_front_tvalid (1'b0),
        .cell_front_tdata  (64'd0),
        .cell_front_tuser  (9'd0),
        .cell_front_tlast  (1'b0),
        .cell_back_tvalid  (1'b0),
        .cell_back_tdata   (64'd0),
        .cell_back_tuser   (9'd0),
        .cell_back_tlast   (1'b0),
        .seed_valid        (1'b0),
        .seed_data         (32'd0),
        .seed_ready        (seed_ready),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in           (1'b0),
        .ring_shift        (1'b0),
        .ring_load         (1'b0),
        .ring_out          (ring_out),
        .scan_en           (1'b0),
        .scan_in           (9'd0),
        .scan_out          (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // checks run from the fourth rising edge after each reset ends, when
    // seed_ready is due high, until that reset is asserted again
    localparam int SIGNALS = 13;
    reg core_check = 0;
    reg ring_check = 0;
    integer core_samples = 0;
    integer ring_samples = 0;
    integer unknowns = 0;
    integer unknown_count [SIGNALS];
    real unknown_first [SIGNALS];
    reg [8*16-1:0] unknown_phase [SIGNALS];
    reg [8*16-1:0] phase = "both resets";

    function automatic string signal_name(input integer index);
        if (index == 0) return "seed_ready";
        if (index == 1) return "result_valid";
        if (index == 2) return "result_data";
        if (index == 12) return "ring_out";
        return $sformatf("scan_out[%0d]", index - 3);
    endfunction

    task automatic sample(input integer index, input reg unknown);
        if (unknown) begin
            unknowns = unknowns + 1;
            if (unknown_count[index] == 0) begin
                unknown_first[index] = $realtime;
                unknown_phase[index] = phase;
            end
            unknown_count[index] = unknown_count[index] + 1;
        end
    endtask

    initial begin
        for (int i = 0; i < SIGNALS; i++) begin
            unknown_count[i] = 0;
        end
    end

    always @(negedge clk) begin
        if (core_check) begin
            core_samples = core_samples + 1;
            sample(0, ^seed_ready === 1'bx);
            sample(1, ^result_valid === 1'bx);
            sample(2, ^result_data === 1'bx);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_check) begin
            ring_samples = ring_samples + 1;
            sample(12, ^ring_out === 1'bx);
        end
    end

    task core_reset(input integer cycles);
        begin
            @(posedge clk) #(CLK_PERIOD / 4);
            core_check = 0;
            rst_n = 0;
            repeat (cycles) @(posedge clk);
            #(CLK_PERIOD / 4) rst_n = 1;
            repeat (4) @(posedge clk);
            #(CLK_PERIOD / 4) core_check = 1;
        end
    endtask

    task ring_reset(input integer cycles);
        begin
            @(posedge ring_clk) #(RING_PERIOD / 4);
            ring_check = 0;
            ring_rst_n = 0;
            repeat (cycles) @(posedge ring_clk);
            #(RING_PERIOD / 4) ring_rst_n = 1;
            repeat (4) @(posedge ring_clk);
            #(RING_PERIOD / 4) ring_check = 1;
        end
    endtask

    // both resets from power-up, then each alone
    initial begin
        fork
            core_reset(8);
            ring_reset(4);
        join
        repeat (300) @(negedge clk);
        phase = "core reset";
        core_reset(3);
        repeat (300) @(negedge clk);
        phase = "ring reset";
        ring_reset(3);
        repeat (8) @(negedge ring_clk);
        for (int i = 0; i < SIGNALS; i++) begin
            if (unknown_count[i] > 0) begin
                $display("X %0s in %0d samples, first at %0.3f ns after %0s", signal_name(i), unknown_count[i],
                         unknown_first[i], unknown_phase[i]);
            end
        end
        $display("FOUR STATE samples %0d clk %0d ring_clk unknown %0d", core_samples, ring_samples, unknowns);
        $display("FOUR STATE DONE");
        $finish;
    end

endmodule
