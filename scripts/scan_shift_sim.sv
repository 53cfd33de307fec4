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

    // the two clocks run one after the other, never together, so that a flop
    // on the wrong clock stops its chain while the chain's own clock runs
    int phase = -1;

    // each chain takes a new bit at every falling edge of its clock and
    // compares the bit that left it, its length in clocks earlier
    bit pattern [CHAINS][MAX_BITS];
    int cycle [CHAINS];
    int checked [CHAINS];
    int misses [CHAINS];
    int first [CHAINS];
    int moved [CHAINS];
    logic [CHAINS-1:0] data_in = '0;

    assign scan_in = data_in;

    for (genvar i = 0; i < CHAINS; i++) begin : chain
        logic chain_clock;

        assign chain_clock = on_ring[i] ? ring_clk : clk;

        // scan_out while its clock is held
        always @(scan_out[i]) begin
            if (phase >= 0 && phase != int'(on_ring[i])) begin
                moved[i]++;
            end
        end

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
            moved[i] = 0;
            if (length[i] > longest) begin
                longest = length[i];
            end
        end
        $fclose(file);

        #(period);
        running = 1;

        // clk alone, then ring_clk alone
        for (int ring = 0; ring < 2; ring++) begin
            int pulses;
            string name;
            pulses = 0;
            name = ring ? "ring_clk" : "clk";
            phase = ring;
            forever begin
                #(period / 2);
                all_done = 1;
                for (int i = 0; i < CHAINS; i++) begin
                    if (on_ring[i] == ring[0]) begin
                        all_done &= done[i];
                    end
                end
                if (all_done) begin
                    break;
                end
                if (pulses == longest + bits + 20) begin
                    $display("SCAN ERROR watchdog on %s", name);
                    break;
                end
                if (ring) ring_clk = 1; else clk = 1;
                #(period / 2);
                if (ring) ring_clk = 0; else clk = 0;
                pulses++;
            end
            #(period);
            $display("CLOCK %s pulses %0d", name, pulses);
        end
        phase = -1;

        foreach (done[i]) begin
            $display("CHAIN %0d checked %0d misses %0d first %0d moved %0d", i, checked[i], misses[i], first[i],
                     moved[i]);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
