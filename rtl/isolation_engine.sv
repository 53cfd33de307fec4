module isolation_engine #(
    parameter int ENGINE = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         round_load,
    input  logic         seed_present,
    input  logic [3:0]   seed_ring,
    input  logic [3:0]   seed_phi,
    input  logic         step_valid,
    input  logic         step_first,
    input  logic [2:0]   step_group,
    input  logic [1:0]   step_word,
    input  logic [2:0]   step_ring,
    input  logic         read_parity,
    input  logic [31:0]  radii,
    output logic         read_valid,
    output logic [6:0]   read_address,
    output logic [2:0]   density_group,
    output logic [3:0]   density_ring,
    input  logic [511:0] spine,
    input  logic [9:0]   density,
    output logic [19:0]  sum
);

    logic       engine_clk;
    logic       active;
    logic [3:0] ring_base;
    logic [1:0] word_base;
    logic [1:0] phase;
    logic [3:0] phi_offset;

    // stage 1
    logic        valid_1;
    logic [2:0]  group_1;
    logic [4:0]  ring_sum;
    logic [3:0]  ring_1;
    logic [2:0]  word_sum;
    logic        request_1;
    logic [1:0]  cone;
    logic [1:0]  core;
    logic [3:0]  cone_square;
    logic [3:0]  core_square;
    logic [3:0]  ring_square;
    logic signed [4:0] column_delta [4];
    logic [6:0]  distance [4];
    logic [3:0]  mask_1;

    // pipeline registers, named by the stage that uses them
    logic        valid_2;
    logic        valid_3;
    logic        valid_4;
    logic        valid_5;
    logic        valid_6;
    logic        valid_7;
    logic        first_2;
    logic        first_3;
    logic        first_4;
    logic        first_5;
    logic        first_6;
    logic        first_7;
    logic [2:0]  group_2;
    logic [2:0]  group_3;
    logic [2:0]  group_4;
    logic [3:0]  mask_2;
    logic [3:0]  mask_3;
    logic [3:0]  mask_4;
    logic [3:0]  mask_5;
    logic [63:0] cells_5;
    logic [15:0] excess_6 [4];
    logic [17:0] partial_7;
    logic [20:0] total;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (round_load | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6 | valid_7 | reset),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // seed of the round
    assign phi_offset = seed_phi - 4'd3;

    always_ff @(posedge engine_clk) begin
        if (reset) begin
            active <= 1'b0;
        end else if (round_load) begin
            active <= seed_present;
        end
    end

    always_ff @(posedge engine_clk) begin
        if (round_load) begin
            ring_base <= seed_ring;
            word_base <= phi_offset[3:2];
            phase <= phi_offset[1:0];
        end
    end

    // stage 1: address and annulus mask
    assign valid_1 = step_valid & active;
    assign group_1 = 3'(ENGINE) + step_group;
    assign ring_sum = {1'b0, ring_base} + {2'b00, step_ring};
    assign ring_1 = 4'(ring_sum - 5'd3);
    assign word_sum = {1'b0, word_base} + {1'b0, step_word};
    assign request_1 = valid_1 & (ring_sum >= 5'd3) & (ring_sum <= 5'd14) & (word_sum <= 3'd3);
    assign cone = radii[4*group_1 +: 2];
    assign core = radii[4*group_1 + 2 +: 2];
    assign cone_square = {2'b00, cone} * {2'b00, cone};
    assign core_square = {2'b00, core} * {2'b00, core};

    always_comb begin
        case (step_ring)
            3'd0: ring_square = 4'd9;
            3'd1: ring_square = 4'd4;
            3'd2: ring_square = 4'd1;
            3'd3: ring_square = 4'd0;
            3'd4: ring_square = 4'd1;
            3'd5: ring_square = 4'd4;
            default: ring_square = 4'd9;
        endcase
    end

    for (genvar j = 0; j < 4; j++) begin : cell_mask
        assign column_delta[j] = $signed({1'b0, step_word, 2'(j)}) - 5'sd3 - $signed({3'b000, phase});
        assign distance[j] = 7'(column_delta[j] * column_delta[j]) + {3'b000, ring_square};
        assign mask_1[j] = request_1 & (distance[j] > {3'b000, core_square}) & (distance[j] <= {3'b000, cone_square});
    end

    always_ff @(posedge engine_clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else begin
            read_valid <= request_1;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    always_ff @(posedge engine_clk) begin
        read_address <= {read_parity, ring_1, 2'(word_sum)};
        density_group <= group_1;
        density_ring <= ring_1;
        group_2 <= group_1;
        mask_2 <= mask_1;
        first_2 <= step_first;
    end

    // stages 2 and 3: sram address and read
    always_ff @(posedge engine_clk) begin
        group_3 <= group_2;
        group_4 <= group_3;
        mask_3 <= mask_2;
        mask_4 <= mask_3;
        first_3 <= first_2;
        first_4 <= first_3;
    end

    // stage 4: word from the spine
    always_ff @(posedge engine_clk) begin
        cells_5 <= spine[64*group_4 +: 64];
        mask_5 <= mask_4;
        first_5 <= first_4;
    end

    // stage 5: energy above density
    for (genvar j = 0; j < 4; j++) begin : cell_excess
        logic [16:0] difference;

        assign difference = {1'b0, cells_5[16*j +: 16]} - {7'd0, density};

        always_ff @(posedge engine_clk) begin
            excess_6[j] <= (mask_5[j] & ~difference[16]) ? difference[15:0] : 16'd0;
        end
    end

    always_ff @(posedge engine_clk) begin
        first_6 <= first_5;
    end

    // stage 6: adder tree
    always_ff @(posedge engine_clk) begin
        partial_7 <= (18'(excess_6[0]) + 18'(excess_6[1])) + (18'(excess_6[2]) + 18'(excess_6[3]));
        first_7 <= first_6;
    end

    // stage 7: saturating accumulator
    assign total = {1'b0, sum} + {3'b000, partial_7};

    always_ff @(posedge engine_clk) begin
        if (reset) begin
            sum <= 20'd0;
        end else if (valid_7) begin
            if (first_7) begin
                sum <= {2'b00, partial_7};
            end else if (total[20]) begin
                sum <= 20'hfffff;
            end else begin
                sum <= total[19:0];
            end
        end
    end

endmodule
