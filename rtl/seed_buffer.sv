module seed_buffer #(
    parameter int ENGINES = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,
    input  logic                        seed_valid,
    input  logic [31:0]                 seed_data,
    output logic                        seed_ready,
    input  logic                        frame_active,
    input  logic                        frame_start,
    input  logic                        parity,
    input  logic                        read_enable,
    input  logic                        load_round,
    output logic [ENGINES-1:0]          engine_present,
    output logic [4*ENGINES-1:0]        engine_ring,
    output logic [4*ENGINES-1:0]        engine_phi,
    input  logic [$clog2(2*ENGINES)-1:0] result_slot,
    output logic [27:0]                 result_seed,
    output logic                        result_seed_error,
    output logic [$clog2(2*ENGINES+1)-1:0] read_count,
    output logic                        read_overflow
);

    localparam int SLOTS = 2 * ENGINES;
    localparam int SLOT_BITS = $clog2(SLOTS);
    localparam int COUNT_BITS = $clog2(SLOTS + 1);

    logic                  ready;
    logic                  taken;
    logic [31:0]           data;
    logic                  field_error;
    logic [COUNT_BITS-1:0] count [2];
    logic                  overflow [2];
    logic [COUNT_BITS-1:0] count_now;
    logic                  overflow_now;
    logic                  write;
    logic                  store;
    logic                  store_valid;
    logic                  store_bank;
    logic [SLOT_BITS-1:0]  store_slot;
    logic [28:0]           store_seed;
    logic                  read_bank;
    logic [28:0]           slots [2][SLOTS];
    logic [28:0]           result_entry;

    // port registers; the ready register is cleared only at the first edge at which the
    // reset acts, so the synchronized reset also holds seed_ready low at that edge
    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
            taken <= 1'b0;
        end else begin
            ready <= 1'b1;
            taken <= seed_valid & seed_ready;
        end
    end

    assign seed_ready = ready & ~reset;

    always_ff @(posedge clk) begin
        data <= seed_data;
    end

    assign field_error = (data[31:28] != 4'd0) | (data[19:16] < 4'd3) | (data[19:16] > 4'd12) | (data[23:20] > 4'd11);

    // write side
    assign count_now = frame_start ? '0 : count[parity];
    assign overflow_now = frame_start ? 1'b0 : overflow[parity];
    assign write = taken & frame_active;
    assign store = write & (count_now != COUNT_BITS'(SLOTS));

    always_ff @(posedge clk) begin
        if (reset) begin
            count[0] <= '0;
            count[1] <= '0;
            overflow[0] <= 1'b0;
            overflow[1] <= 1'b0;
        end else if (frame_active) begin
            count[parity] <= count_now + COUNT_BITS'(store);
            overflow[parity] <= overflow_now | (write & ~store);
        end
    end

    // the store is registered once, so that the frame decision does not fan out to every slot
    always_ff @(posedge clk) begin
        if (reset) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= store;
        end
    end

    always_ff @(posedge clk) begin
        store_bank <= parity;
        store_slot <= SLOT_BITS'(count_now);
        store_seed <= {field_error, data[27:0]};
    end

    for (genvar b = 0; b < 2; b++) begin : bank
        logic bank_clk;
        logic bank_write;

        assign bank_write = store_valid & (store_bank == 1'(b));

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_write),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        for (genvar s = 0; s < SLOTS; s++) begin : slot
            logic [28:0] entry;

            always_ff @(posedge bank_clk) begin
                if (store_slot == SLOT_BITS'(s)) begin
                    entry <= store_seed;
                end
            end

            assign slots[b][s] = entry;
        end
    end

    // read side, the bank of the previous frame
    assign read_bank = ~parity;
    assign read_count = read_enable ? count[read_bank] : '0;
    assign read_overflow = overflow[read_bank];

    for (genvar e = 0; e < ENGINES; e++) begin : engine_port
        logic [8:0] seed;

        assign seed = load_round ? {slots[read_bank][e + ENGINES][28], slots[read_bank][e + ENGINES][23:16]} : {slots[read_bank][e][28], slots[read_bank][e][23:16]};
        assign engine_present[e] = (read_count > COUNT_BITS'(load_round ? e + ENGINES : e)) & ~seed[8];
        assign engine_ring[4*e +: 4] = seed[7:4];
        assign engine_phi[4*e +: 4] = seed[3:0];
    end

    assign result_entry = slots[read_bank][result_slot];
    assign result_seed = result_entry[27:0];
    assign result_seed_error = result_entry[28];

endmodule
