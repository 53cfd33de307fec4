`timescale 1ns/1ps

module scan_shift_tb #(
    parameter int CHAINS = 9,
    parameter int MAX_BITS = 4096
);

    logic clk = 0;
    logic ring_clk = 0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [63:0] result_data;
    logic seed_ready;
    logic result_valid;
    logic ring_out;

    isolation_unit dut (
        .clk               (clk),
        .rst_n             (1'b1),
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
        .ring_rst_n        (1'b1),
        .ring_in           (1'b0),
        .ring_shift        (1'b0),
        .ring_load         (1'b0),
        .ring_out          (ring_out),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // settings
    int length [CHAINS];
    bit inverting [CHAINS];
    bit on_ring [CHAINS];
    int bits = 200;
    real period = 10.0;
    bit running = 0;
    bit done [CHAINS];

    always #(period / 2) clk = ~clk;
    always #(period / 2) ring_clk = ~ring_clk;

    // each chain takes a new bit at every falling edge of its clock and
    // compares the bit that left it, its length in clocks earlier
    bit pattern [CHAINS][MAX_BITS];
    int cycle [CHAINS];
    int checked [CHAINS];
    int misses [CHAINS];
    int first [CHAINS];
    logic [CHAINS-1:0] data_in = '0;

    assign scan_in = data_in;

    for (genvar i = 0; i < CHAINS; i++) begin : chain
        logic chain_clock;

        assign chain_clock = on_ring[i] ? ring_clk : clk;

        always @(negedge chain_clock) begin
            if (running && !done[i]) begin
                if (cycle[i] >= length[i] && cycle[i] < length[i] + bits) begin
                    checked[i]++;
                    if (scan_out[i] !== (pattern[i][cycle[i] - length[i]] ^ inverting[i])) begin
                        misses[i]++;
                        if (first[i] < 0) begin
                            first[i] = cycle[i];
                        end
                    end
                end
                if (cycle[i] < bits) begin
                    pattern[i][cycle[i]] = 1'($urandom);
                    data_in[i] <= pattern[i][cycle[i]];
                end else begin
                    data_in[i] <= 1'($urandom);
                end
                cycle[i]++;
                if (cycle[i] >= length[i] + bits) begin
                    done[i] = 1;
                end
            end
        end
    end

    initial begin
        string file_name;
        int file;
        int longest = 0;
        int seed = 1;
        bit all_done;

        if (!$value$plusargs("chains=%s", file_name)) begin
            $display("SCAN ERROR no +chains file");
            $finish;
        end
        void'($value$plusargs("bits=%d", bits));
        void'($value$plusargs("period=%f", period));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        if (bits > MAX_BITS) begin
            $display("SCAN ERROR +bits above %0d", MAX_BITS);
            $finish;
        end

        file = $fopen(file_name, "r");
        if (file == 0) begin
            $display("SCAN ERROR cannot open %s", file_name);
            $finish;
        end
        for (int i = 0; i < CHAINS; i++) begin
            int clock;
            if ($fscanf(file, "%d %d %d", length[i], inverting[i], clock) != 3) begin
                $display("SCAN ERROR %s has no line for chain %0d", file_name, i);
                $finish;
            end
            on_ring[i] = clock[0];
            cycle[i] = 0;
            checked[i] = 0;
            misses[i] = 0;
            first[i] = -1;
            if (length[i] > longest) begin
                longest = length[i];
            end
        end
        $fclose(file);

        #(period);
        running = 1;
        fork
            begin
                do begin
                    #(period);
                    all_done = 1;
                    for (int i = 0; i < CHAINS; i++) begin
                        all_done &= done[i];
                    end
                end while (!all_done);
            end
            begin
                #(period * (longest + bits + 20));
                $display("SCAN ERROR watchdog");
            end
        join_any

        foreach (done[i]) begin
            $display("CHAIN %0d checked %0d misses %0d first %0d", i, checked[i], misses[i], first[i]);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
