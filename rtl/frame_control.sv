module frame_control (
    input  logic       clk,
    input  logic       reset,
    input  logic       front_first,
    input  logic       back_first,
    input  logic [7:0] front_number,
    input  logic [7:0] back_number,
    output logic       frame_active,
    output logic       frame_start,
    output logic       frame_end,
    output logic       parity,
    output logic       frame_load,
    output logic       round_load,
    output logic       load_round,
    output logic       step_valid,
    output logic       step_first,
    output logic [2:0] step_group,
    output logic [1:0] step_word,
    output logic [2:0] step_ring,
    output logic       drain_start,
    output logic       drain_round,
    output logic       results_enabled,
    output logic [7:0] event_number,
    output logic       number_error
);

    localparam int FRAME_CYCLES = 504;
    localparam int LOAD_CYCLE = 16;
    localparam int ROUND_STEPS = 168;
    localparam int ENGINE_STAGES = 7;
    // the result stage captures the engine sums in its third stage, in the
    // only cycle in which the last accumulate of a round is held
    localparam int DRAIN_CYCLE = LOAD_CYCLE + ROUND_STEPS + ENGINE_STAGES - 3;

    logic       locked;
    logic [8:0] frame_cycle;
    logic       first_frame;
    logic [7:0] current_number;
    logic       current_mismatch;
    logic       step_round;
    logic       round_end;

    // frame counter
    assign frame_active = locked | front_first | back_first;
    assign frame_start = frame_active & (frame_cycle == 9'd0);
    assign frame_end = locked & (frame_cycle == 9'(FRAME_CYCLES - 1));

    always_ff @(posedge clk) begin
        if (reset) begin
            locked <= 1'b0;
            frame_cycle <= 9'd0;
            parity <= 1'b0;
        end else if (frame_active) begin
            locked <= 1'b1;
            frame_cycle <= frame_end ? 9'd0 : frame_cycle + 9'd1;
            parity <= parity ^ frame_end;
        end
    end

    // event number and results of the first event
    always_ff @(posedge clk) begin
        if (reset) begin
            current_number <= 8'd0;
            current_mismatch <= 1'b0;
        end else if (frame_start) begin
            if (front_first) begin
                current_number <= front_number;
            end else if (back_first) begin
                current_number <= back_number;
            end else begin
                current_number <= current_number + 8'd1;
            end
            current_mismatch <= front_first & back_first & (front_number != back_number);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            first_frame <= 1'b1;
            results_enabled <= 1'b0;
            event_number <= 8'd0;
            number_error <= 1'b0;
        end else if (frame_end) begin
            first_frame <= 1'b0;
            results_enabled <= ~first_frame;
            event_number <= current_number;
            number_error <= current_mismatch;
        end
    end

    // schedule pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            frame_load <= 1'b0;
            round_load <= 1'b0;
            load_round <= 1'b0;
            drain_start <= 1'b0;
            drain_round <= 1'b0;
        end else begin
            frame_load <= locked & (frame_cycle == 9'(LOAD_CYCLE - 1));
            round_load <= locked & ((frame_cycle == 9'(LOAD_CYCLE - 1)) | (frame_cycle == 9'(LOAD_CYCLE + ROUND_STEPS - 1)));
            load_round <= frame_cycle == 9'(LOAD_CYCLE + ROUND_STEPS - 1);
            drain_start <= locked & ((frame_cycle == 9'(DRAIN_CYCLE - 1)) | (frame_cycle == 9'(DRAIN_CYCLE + ROUND_STEPS - 1)));
            drain_round <= frame_cycle == 9'(DRAIN_CYCLE + ROUND_STEPS - 1);
        end
    end

    // step counter
    assign round_end = (step_group == 3'd7) & (step_word == 2'd2) & (step_ring == 3'd6);

    always_ff @(posedge clk) begin
        if (reset) begin
            step_valid <= 1'b0;
            step_round <= 1'b0;
            step_first <= 1'b0;
            step_group <= 3'd0;
            step_word <= 2'd0;
            step_ring <= 3'd0;
        end else if (frame_load) begin
            step_valid <= 1'b1;
            step_round <= 1'b0;
            step_first <= 1'b1;
            step_group <= 3'd0;
            step_word <= 2'd0;
            step_ring <= 3'd0;
        end else if (step_valid) begin
            step_group <= step_group + 3'd1;
            step_first <= round_end;
            if (step_group == 3'd7) begin
                step_word <= (step_word == 2'd2) ? 2'd0 : step_word + 2'd1;
            end
            if ((step_group == 3'd7) & (step_word == 2'd2)) begin
                step_ring <= (step_ring == 3'd6) ? 3'd0 : step_ring + 3'd1;
            end
            if (round_end) begin
                step_round <= 1'b1;
                step_valid <= ~step_round;
            end
        end
    end

endmodule
