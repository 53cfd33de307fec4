module isolation_unit #(
    parameter int ENGINES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cell_front_tvalid,
    input  logic [63:0] cell_front_tdata,
    input  logic [8:0]  cell_front_tuser,
    input  logic        cell_front_tlast,
    input  logic        cell_back_tvalid,
    input  logic [63:0] cell_back_tdata,
    input  logic [8:0]  cell_back_tuser,
    input  logic        cell_back_tlast,
    input  logic        seed_valid,
    input  logic [31:0] seed_data,
    output logic        seed_ready,
    output logic        result_valid,
    output logic [63:0] result_data,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_load,
    output logic        ring_out,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    localparam int SLOT_BITS = $clog2(2 * ENGINES);
    localparam int COUNT_BITS = $clog2(2 * ENGINES + 1);

    // resets
    logic core_reset_n;
    logic ring_reset_n;
    logic core_reset;
    logic ring_reset;

    reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (core_reset_n)
    );

    reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_n_in  (ring_rst_n),
        .reset_n_out (ring_reset_n)
    );

    assign core_reset = ~core_reset_n;
    assign ring_reset = ~ring_reset_n;

    // frame timing
    logic       frame_active;
    logic       frame_start;
    logic       frame_end;
    logic       parity;
    logic       frame_load;
    logic       round_load;
    logic       load_round;
    logic       step_valid;
    logic       step_first;
    logic [2:0] step_group;
    logic [1:0] step_word;
    logic [2:0] step_ring;
    logic       drain_start;
    logic       drain_round;
    logic       results_enabled;
    logic [7:0] event_number;
    logic       number_error;
    logic       front_first;
    logic       back_first;
    logic [7:0] front_number;
    logic [7:0] back_number;

    frame_control u_frame_control (
        .clk             (clk),
        .reset           (core_reset),
        .front_first     (front_first),
        .back_first      (back_first),
        .front_number    (front_number),
        .back_number     (back_number),
        .frame_active    (frame_active),
        .frame_start     (frame_start),
        .frame_end       (frame_end),
        .parity          (parity),
        .frame_load      (frame_load),
        .round_load      (round_load),
        .load_round      (load_round),
        .step_valid      (step_valid),
        .step_first      (step_first),
        .step_group      (step_group),
        .step_word       (step_word),
        .step_ring       (step_ring),
        .drain_start     (drain_start),
        .drain_round     (drain_round),
        .results_enabled (results_enabled),
        .event_number    (event_number),
        .number_error    (number_error)
    );

    // cell streams
    logic        front_beat_valid;
    logic [63:0] front_beat_data;
    logic [1:0]  front_beat_word;
    logic [5:0]  front_beat_entry;
    logic [3:0]  front_write_enable;
    logic [6:0]  front_write_address;
    logic [63:0] front_write_data;
    logic        front_error;
    logic        back_beat_valid;
    logic [63:0] back_beat_data;
    logic [1:0]  back_beat_word;
    logic [5:0]  back_beat_entry;
    logic [3:0]  back_write_enable;
    logic [6:0]  back_write_address;
    logic [63:0] back_write_data;
    logic        back_error;

    cell_input u_cell_input_front (
        .clk           (clk),
        .reset         (core_reset),
        .tvalid        (cell_front_tvalid),
        .tdata         (cell_front_tdata),
        .tuser         (cell_front_tuser),
        .tlast         (cell_front_tlast),
        .frame_active  (frame_active),
        .frame_start   (frame_start),
        .frame_end     (frame_end),
        .parity        (parity),
        .first_beat    (front_first),
        .event_number  (front_number),
        .beat_valid    (front_beat_valid),
        .beat_data     (front_beat_data),
        .beat_word     (front_beat_word),
        .beat_entry    (front_beat_entry),
        .write_enable  (front_write_enable),
        .write_address (front_write_address),
        .write_data    (front_write_data),
        .event_error   (front_error)
    );

    cell_input u_cell_input_back (
        .clk           (clk),
        .reset         (core_reset),
        .tvalid        (cell_back_tvalid),
        .tdata         (cell_back_tdata),
        .tuser         (cell_back_tuser),
        .tlast         (cell_back_tlast),
        .frame_active  (frame_active),
        .frame_start   (frame_start),
        .frame_end     (frame_end),
        .parity        (parity),
        .first_beat    (back_first),
        .event_number  (back_number),
        .beat_valid    (back_beat_valid),
        .beat_data     (back_beat_data),
        .beat_word     (back_beat_word),
        .beat_entry    (back_beat_entry),
        .write_enable  (back_write_enable),
        .write_address (back_write_address),
        .write_data    (back_write_data),
        .event_error   (back_error)
    );

    // densities
    logic       front_median_valid;
    logic [5:0] front_median_entry;
    logic [9:0] front_median_value;
    logic       back_median_valid;
    logic [5:0] back_median_entry;
    logic [9:0] back_median_value;

    median_unit u_median_front (
        .clk          (clk),
        .reset        (core_reset),
        .beat_valid   (front_beat_valid),
        .beat_data    (front_beat_data),
        .beat_word    (front_beat_word),
        .beat_entry   (front_beat_entry),
        .median_valid (front_median_valid),
        .median_entry (front_median_entry),
        .median_value (front_median_value)
    );

    median_unit u_median_back (
        .clk          (clk),
        .reset        (core_reset),
        .beat_valid   (back_beat_valid),
        .beat_data    (back_beat_data),
        .beat_word    (back_beat_word),
        .beat_entry   (back_beat_entry),
        .median_valid (back_median_valid),
        .median_entry (back_median_entry),
        .median_value (back_median_value)
    );

    logic [3*ENGINES-1:0]  density_group;
    logic [4*ENGINES-1:0]  density_ring;
    logic [10*ENGINES-1:0] density;

    density_table #(
        .ENGINES (ENGINES)
    ) u_density_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .front_valid  (front_median_valid),
        .front_entry  (front_median_entry),
        .front_value  (front_median_value),
        .back_valid   (back_median_valid),
        .back_entry   (back_median_entry),
        .back_value   (back_median_value),
        .load         (frame_load),
        .read_group   (density_group),
        .read_ring    (density_ring),
        .read_density (density)
    );

    // configuration
    logic [59:0] holding;
    logic        holding_valid;
    logic        load_toggle;
    logic        reload_request;
    logic [59:0] configuration;
    logic        configuration_valid;

    config_ring u_config_ring (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_load      (ring_load),
        .ring_out       (ring_out),
        .scan_en        (scan_en),
        .reload_request (reload_request),
        .holding        (holding),
        .holding_valid  (holding_valid),
        .load_toggle    (load_toggle)
    );

    // ring reset pin seen from the core, because until the ring side has taken its
    // own reset its registers hold power-up values and can flip the toggle
    logic ring_running;

    sync_2ff u_ring_state_sync (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_running)
    );

    config_sync u_config_sync (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .ring_running        (ring_running),
        .load_toggle         (load_toggle),
        .holding             (holding),
        .holding_valid       (holding_valid),
        .apply               (frame_load),
        .reload_request      (reload_request),
        .configuration       (configuration),
        .configuration_valid (configuration_valid)
    );

    // seeds
    logic [ENGINES-1:0]    seed_present;
    logic [4*ENGINES-1:0]  seed_ring;
    logic [4*ENGINES-1:0]  seed_phi;
    logic [SLOT_BITS-1:0]  result_slot;
    logic [27:0]           result_seed;
    logic                  result_seed_error;
    logic [COUNT_BITS-1:0] read_count;
    logic                  read_overflow;

    seed_buffer #(
        .ENGINES (ENGINES)
    ) u_seed_buffer (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .seed_valid        (seed_valid),
        .seed_data         (seed_data),
        .seed_ready        (seed_ready),
        .frame_active      (frame_active),
        .frame_start       (frame_start),
        .parity            (parity),
        .read_enable       (results_enabled),
        .load_round        (load_round),
        .engine_present    (seed_present),
        .engine_ring       (seed_ring),
        .engine_phi        (seed_phi),
        .result_slot       (result_slot),
        .result_seed       (result_seed),
        .result_seed_error (result_seed_error),
        .read_count        (read_count),
        .read_overflow     (read_overflow)
    );

    // layer group memories
    logic [7:0]      sram_read_enable;
    logic [8*7-1:0]  sram_read_address;
    logic [8*64-1:0] sram_read_data;
    logic [8*64-1:0] spine;

    for (genvar g = 0; g < 8; g++) begin : layer_group
        logic        write_enable;
        logic [6:0]  write_address;
        logic [63:0] write_data;

        if (g < 4) begin : front
            assign write_enable = front_write_enable[g];
            assign write_address = front_write_address;
            assign write_data = front_write_data;
        end else begin : back
            assign write_enable = back_write_enable[g - 4];
            assign write_address = back_write_address;
            assign write_data = back_write_data;
        end

        sram_128x64_2p u_sram (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (sram_read_enable[g]),
            .read_address  (sram_read_address[7*g +: 7]),
            .read_data     (sram_read_data[64*g +: 64]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

    // engines
    logic [7*ENGINES-1:0]  engine_address;
    logic [ENGINES-1:0]    engine_read;
    logic [20*ENGINES-1:0] engine_sum;

    layer_crossbar #(
        .ENGINES (ENGINES)
    ) u_crossbar (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .step_group        (step_group),
        .engine_address    (engine_address),
        .engine_read       (engine_read),
        .sram_read_enable  (sram_read_enable),
        .sram_read_address (sram_read_address),
        .sram_read_data    (sram_read_data),
        .spine             (spine)
    );

    for (genvar e = 0; e < ENGINES; e++) begin : engine
        isolation_engine #(
            .ENGINE (e)
        ) u_engine (
            .clk           (clk),
            .reset         (core_reset),
            .scan_en       (scan_en),
            .round_load    (round_load),
            .seed_present  (seed_present[e]),
            .seed_ring     (seed_ring[4*e +: 4]),
            .seed_phi      (seed_phi[4*e +: 4]),
            .step_valid    (step_valid),
            .step_first    (step_first),
            .step_group    (step_group),
            .step_word     (step_word),
            .step_ring     (step_ring),
            .read_parity   (~parity),
            .radii         (configuration[31:0]),
            .read_valid    (engine_read[e]),
            .read_address  (engine_address[7*e +: 7]),
            .density_group (density_group[3*e +: 3]),
            .density_ring  (density_ring[4*e +: 4]),
            .spine         (spine),
            .density       (density[10*e +: 10]),
            .sum           (engine_sum[20*e +: 20])
        );
    end

    // results
    result_stage #(
        .ENGINES (ENGINES)
    ) u_result_stage (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .drain_start         (drain_start),
        .drain_round         (drain_round),
        .engine_sum          (engine_sum),
        .result_slot         (result_slot),
        .seed                (result_seed),
        .seed_error          (result_seed_error),
        .read_count          (read_count),
        .read_overflow       (read_overflow),
        .event_number        (event_number),
        .stream_error        (front_error | back_error | number_error),
        .absolute_threshold  (configuration[51:32]),
        .relative_threshold  (configuration[59:52]),
        .configuration_valid (configuration_valid),
        .result_valid        (result_valid),
        .result_data         (result_data)
    );

    // chains are connected at scan insertion
    assign scan_out = 9'd0;

endmodule
