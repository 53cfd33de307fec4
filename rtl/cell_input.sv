module cell_input (
    input  logic        clk,
    input  logic        reset,
    input  logic        tvalid,
    input  logic [63:0] tdata,
    input  logic [8:0]  tuser,
    input  logic        tlast,
    input  logic        frame_active,
    input  logic        frame_start,
    input  logic        frame_end,
    input  logic        parity,
    output logic        first_beat,
    output logic [7:0]  event_number,
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic [1:0]  beat_word,
    output logic [5:0]  beat_entry,
    output logic [3:0]  write_enable,
    output logic [6:0]  write_address,
    output logic [63:0] write_data,
    output logic        event_error
);

    logic        present;
    logic [63:0] data;
    logic [8:0]  user;
    logic        last;

    logic [1:0]  word;
    logic [3:0]  ring;
    logic [1:0]  group;
    logic        done;
    logic [1:0]  word_now;
    logic [3:0]  ring_now;
    logic [1:0]  group_now;
    logic        done_now;
    logic        take;
    logic        final_beat;
    logic        done_next;
    logic        missing_first;
    logic        stray_first;
    logic        extra_beat;
    logic        bad_last;
    logic        error_now;
    logic        error_sticky;

    // port registers
    always_ff @(posedge clk) begin
        if (reset) begin
            present <= 1'b0;
        end else begin
            present <= tvalid;
        end
    end

    always_ff @(posedge clk) begin
        data <= tdata;
        user <= tuser;
        last <= tlast;
    end

    assign first_beat = present & user[0];
    assign event_number = user[8:1];

    // beat position in the frame
    assign word_now = frame_start ? 2'd0 : word;
    assign ring_now = frame_start ? 4'd0 : ring;
    assign group_now = frame_start ? 2'd0 : group;
    assign done_now = frame_start ? 1'b0 : done;
    assign take = present & frame_active & ~done_now;
    assign final_beat = (group_now == 2'd3) & (ring_now == 4'd11) & (word_now == 2'd3);
    assign done_next = done_now | (take & final_beat);

    always_ff @(posedge clk) begin
        if (reset) begin
            word <= 2'd0;
            ring <= 4'd0;
            group <= 2'd0;
            done <= 1'b0;
        end else if (take) begin
            word <= word_now + 2'd1;
            if (word_now == 2'd3) begin
                ring <= (ring_now == 4'd11) ? 4'd0 : ring_now + 4'd1;
                group <= (ring_now == 4'd11) ? group_now + 2'd1 : group_now;
            end else begin
                ring <= ring_now;
                group <= group_now;
            end
            done <= done_next;
        end else if (frame_start) begin
            word <= 2'd0;
            ring <= 4'd0;
            group <= 2'd0;
            done <= 1'b0;
        end
    end

    // median feed
    assign beat_valid = take;
    assign beat_data = data;
    assign beat_word = word_now;
    assign beat_entry = {group_now, 2'b00} * 6'd3 + {2'b00, ring_now};

    // sram write request
    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable <= 4'd0;
        end else begin
            write_enable <= take ? (4'd1 << group_now) : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= {parity, ring_now, word_now};
        write_data <= data;
    end

    // stream checks
    assign missing_first = frame_start & ~first_beat;
    assign stray_first = frame_active & first_beat & ~frame_start;
    assign extra_beat = present & frame_active & done_now;
    assign bad_last = take & (last != final_beat);
    assign error_now = missing_first | stray_first | extra_beat | bad_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            error_sticky <= 1'b0;
            event_error <= 1'b0;
        end else if (frame_end) begin
            error_sticky <= 1'b0;
            event_error <= error_sticky | error_now | ~done_next;
        end else begin
            error_sticky <= error_sticky | error_now;
        end
    end

endmodule
