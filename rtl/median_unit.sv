module median_unit (
    input  logic        clk,
    input  logic        reset,
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic [1:0]  beat_word,
    input  logic [5:0]  beat_entry,
    output logic        median_valid,
    output logic [5:0]  median_entry,
    output logic [9:0]  median_value
);

    // the select register and the delay line behind it are the last 13 of the 16 stages
    localparam int OUTPUT_STAGES = 13;

    // input register and saturation
    logic       input_valid;
    logic [1:0] input_word;
    logic [5:0] input_entry;
    logic [9:0] input_energy [4];

    always_ff @(posedge clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= beat_valid;
    end

    always_ff @(posedge clk) begin
        input_word <= beat_word;
        input_entry <= beat_entry;
        for (int k = 0; k < 4; k++) begin
            if (beat_data[16 * k + 10 +: 6] != 6'd0)
                input_energy[k] <= 10'd1023;
            else
                input_energy[k] <= beat_data[16 * k +: 10];
        end
    end

    // held words 0 to 2 of the ring in progress
    logic [9:0] held_energy [12];
    logic [2:0] held_present;
    logic [2:0] group_mask;

    always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++) begin
            if (input_valid && input_word == 2'(g)) begin
                for (int k = 0; k < 4; k++)
                    held_energy[4 * g + k] <= input_energy[k];
            end
        end
    end

    // a word compares only with lower groups written since the last word 3, so
    // that after a stream error no group left unwritten since power-up reaches
    // the result
    always_ff @(posedge clk) begin
        if (reset)
            held_present <= 3'b000;
        else if (input_valid) begin
            if (input_word == 2'd3)
                held_present <= 3'b000;
            else
                held_present[input_word] <= 1'b1;
        end
    end

    always_comb begin
        for (int g = 0; g < 3; g++)
            group_mask[g] = held_present[g] && 2'(g) < input_word;
    end

    // compare stage
    logic        order_valid;
    logic [1:0]  order_word;
    logic [5:0]  order_entry;
    logic [9:0]  order_energy [4];
    logic [2:0]  order_mask;
    logic [11:0] order_held [4];
    logic [3:0]  order_pair [4];

    always_ff @(posedge clk) begin
        if (reset)
            order_valid <= 1'b0;
        else
            order_valid <= input_valid;
    end

    // order_held[k][j] is set when held value j ranks below new value k, and
    // order_pair[a][b] (a < b) when value a of the beat ranks below value b
    always_ff @(posedge clk) begin
        order_word <= input_word;
        order_entry <= input_entry;
        order_mask <= group_mask;
        for (int k = 0; k < 4; k++) begin
            order_energy[k] <= input_energy[k];
            for (int j = 0; j < 12; j++)
                order_held[k][j] <= group_mask[j / 4] && !(input_energy[k] < held_energy[j]);
            for (int b = 0; b < 4; b++)
                order_pair[k][b] <= k < b && !(input_energy[b] < input_energy[k]);
        end
    end

    // rank stage
    logic [3:0] held_rank [12];
    logic [3:0] held_rank_next [12];
    logic [3:0] beat_rank [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            beat_rank[k] = 4'd0;
            for (int j = 0; j < 12; j++)
                beat_rank[k] = beat_rank[k] + 4'(order_held[k][j]);
            for (int a = 0; a < 4; a++) begin
                if (a < k)
                    beat_rank[k] = beat_rank[k] + 4'(order_pair[a][k]);
                else if (a > k)
                    beat_rank[k] = beat_rank[k] + 4'(!order_pair[k][a]);
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 12; j++) begin
            held_rank_next[j] = held_rank[j];
            for (int k = 0; k < 4; k++)
                held_rank_next[j] = held_rank_next[j] + 4'(order_mask[j / 4] && !order_held[k][j]);
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++) begin
            for (int k = 0; k < 4; k++) begin
                if (order_valid && order_word == 2'(g))
                    held_rank[4 * g + k] <= beat_rank[k];
                else if (order_valid)
                    held_rank[4 * g + k] <= held_rank_next[4 * g + k];
            end
        end
    end

    // rank 7 flags and snapshot at the last word
    logic        select_valid;
    logic [5:0]  select_entry;
    logic [15:0] select_flag;
    logic [9:0]  select_low [4];
    logic [9:0]  select_high [4];

    always_ff @(posedge clk) begin
        if (reset)
            select_valid <= 1'b0;
        else
            select_valid <= order_valid && order_word == 2'd3;
    end

    // the next ring's word 0 overwrites held values 0 to 3 at this edge, and
    // words 1 and 2 come no earlier than the select edge, so only word 0 and
    // the last word are copied here
    always_ff @(posedge clk) begin
        select_entry <= order_entry;
        for (int j = 0; j < 12; j++)
            select_flag[j] <= order_mask[j / 4] && held_rank_next[j] == 4'd7;
        for (int k = 0; k < 4; k++) begin
            select_flag[12 + k] <= beat_rank[k] == 4'd7;
            select_low[k] <= held_energy[k];
            select_high[k] <= order_energy[k];
        end
    end

    // select and output delay
    logic [9:0] candidate [16];
    logic [9:0] selected;
    logic       valid_delay [OUTPUT_STAGES];
    logic [5:0] entry_delay [OUTPUT_STAGES];
    logic [9:0] value_delay [OUTPUT_STAGES];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            candidate[k] = select_low[k];
            candidate[12 + k] = select_high[k];
        end
        for (int j = 4; j < 12; j++)
            candidate[j] = held_energy[j];
    end

    always_comb begin
        selected = 10'd0;
        for (int j = 0; j < 16; j++)
            selected = selected | (candidate[j] & {10{select_flag[j]}});
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < OUTPUT_STAGES; s++)
                valid_delay[s] <= 1'b0;
        end else begin
            valid_delay[0] <= select_valid;
            for (int s = 1; s < OUTPUT_STAGES; s++)
                valid_delay[s] <= valid_delay[s - 1];
        end
    end

    always_ff @(posedge clk) begin
        entry_delay[0] <= select_entry;
        value_delay[0] <= selected;
        for (int s = 1; s < OUTPUT_STAGES; s++) begin
            entry_delay[s] <= entry_delay[s - 1];
            value_delay[s] <= value_delay[s - 1];
        end
    end

    assign median_valid = valid_delay[OUTPUT_STAGES - 1];
    assign median_entry = entry_delay[OUTPUT_STAGES - 1];
    assign median_value = value_delay[OUTPUT_STAGES - 1];

endmodule
