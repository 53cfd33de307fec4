module result_stage #(
    parameter int ENGINES = 8
) (
    input  logic                           clk,
    input  logic                           reset,
    input  logic                           scan_en,
    input  logic                           drain_start,
    input  logic                           drain_round,
    input  logic [20*ENGINES-1:0]          engine_sum,
    output logic [$clog2(2*ENGINES)-1:0]   result_slot,
    input  logic [27:0]                    seed,
    input  logic                           seed_error,
    input  logic [$clog2(2*ENGINES+1)-1:0] read_count,
    input  logic                           read_overflow,
    input  logic [7:0]                     event_number,
    input  logic                           stream_error,
    input  logic [19:0]                    absolute_threshold,
    input  logic [7:0]                     relative_threshold,
    input  logic                           configuration_valid,
    output logic                           result_valid,
    output logic [63:0]                    result_data
);

    localparam int SLOT_BITS = $clog2(2 * ENGINES);
    localparam int COUNT_BITS = $clog2(2 * ENGINES + 1);
    localparam int INDEX_BITS = $clog2(ENGINES);

    logic                  result_clk;
    logic                  busy [5];
    logic                  valid [1:4];
    logic [INDEX_BITS-1:0] index [4];
    logic [27:0]           seed_field [1:4];
    logic                  error [1:4];
    logic                  round_0;
    logic [17:0]           partial_2 [4];
    logic [19:0]           partial_3 [2];
    logic [23:0]           product_4;
    logic [19:0]           sums [ENGINES];
    logic [19:0]           sum_4;
    logic                  saturated;
    logic                  absolute_pass;
    logic                  relative_pass;
    logic                  energy_zero_4;
    logic                  passes;
    logic [63:0]           word;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (drain_start | busy[0] | busy[1] | busy[2] | busy[3] | busy[4] | result_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // slot sequence, one seed per cycle
    always_ff @(posedge result_clk) begin
        if (reset) begin
            busy[0] <= 1'b0;
            round_0 <= 1'b0;
            index[0] <= '0;
        end else if (drain_start) begin
            busy[0] <= 1'b1;
            round_0 <= drain_round;
            index[0] <= '0;
        end else if (busy[0]) begin
            busy[0] <= index[0] != INDEX_BITS'(ENGINES - 1);
            index[0] <= index[0] + 1'b1;
        end
    end

    assign result_slot = round_0 ? SLOT_BITS'(index[0]) + SLOT_BITS'(ENGINES) : SLOT_BITS'(index[0]);

    always_ff @(posedge result_clk) begin
        if (reset) begin
            for (int i = 1; i < 5; i++) begin
                busy[i] <= 1'b0;
                valid[i] <= 1'b0;
            end
        end else begin
            busy[1] <= busy[0];
            valid[1] <= busy[0] & (COUNT_BITS'(result_slot) < read_count);
            for (int i = 2; i < 5; i++) begin
                busy[i] <= busy[i-1];
                valid[i] <= valid[i-1];
            end
        end
    end

    always_ff @(posedge result_clk) begin
        seed_field[1] <= seed;
        error[1] <= seed_error;
        for (int i = 1; i < 4; i++) begin
            index[i] <= index[i-1];
        end
        for (int i = 2; i < 5; i++) begin
            seed_field[i] <= seed_field[i-1];
            error[i] <= error[i-1];
        end
    end

    // from release 2.1 a seed of zero cluster energy fails the relative test;
    // the zero detect is registered beside seed_field[4], off the compare path
    always_ff @(posedge result_clk) begin
        energy_zero_4 <= seed_field[3][15:0] == 16'd0;
    end

    // relative limit, one adder per stage
    always_ff @(posedge result_clk) begin
        for (int i = 0; i < 4; i++) begin
            partial_2[i] <= 18'(relative_threshold[2*i +: 2] * seed_field[1][15:0]);
        end
    end

    always_ff @(posedge result_clk) begin
        partial_3[0] <= 20'(partial_2[0]) + {partial_2[1], 2'b00};
        partial_3[1] <= 20'(partial_2[2]) + {partial_2[3], 2'b00};
    end

    always_ff @(posedge result_clk) begin
        product_4 <= 24'(partial_3[0]) + {partial_3[1], 4'd0};
    end

    // engine sums are held only in the cycle after the last accumulate
    for (genvar e = 0; e < ENGINES; e++) begin : capture
        logic [19:0] held;

        always_ff @(posedge result_clk) begin
            if (busy[2] & (index[2] == INDEX_BITS'(0))) begin
                held <= engine_sum[20*e +: 20];
            end
        end

        assign sums[e] = held;
    end

    always_ff @(posedge result_clk) begin
        sum_4 <= error[3] ? 20'd0 : sums[index[3]];
    end

    // tests and result word
    assign saturated = sum_4 == 20'hfffff;
    assign passes = ~error[4] & ~stream_error & configuration_valid;
    assign absolute_pass = passes & ~saturated & (sum_4 <= absolute_threshold);
    assign relative_pass = passes & ~energy_zero_4 & ({sum_4, 8'd0} <= {4'd0, product_4});

    assign word = {~configuration_valid, error[4], stream_error, read_overflow, event_number, seed_field[4][15:0], seed_field[4][19:16], seed_field[4][23:20], seed_field[4][27:24], saturated, absolute_pass & relative_pass, relative_pass, absolute_pass, sum_4};

    always_ff @(posedge result_clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_data <= 64'd0;
        end else begin
            result_valid <= valid[4];
            result_data <= valid[4] ? word : 64'd0;
        end
    end

endmodule
