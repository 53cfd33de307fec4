`timescale 1ns/1ps

module isolation_unit_tb;

    // must equal the default of ENGINES in the RTL
    localparam int ENGINES = 6;

    localparam int SEEDS = 2 * ENGINES;
    localparam int FRAME = 504;
    localparam int BEATS = 192;
    localparam int CONFIG_CYCLE = 16;
    localparam int RESULT_CYCLE = 195;
    localparam int ROUND_CYCLES = 168;
    localparam int LOAD_CYCLES = 8;
    localparam int RELOAD_CYCLES = 150;
    localparam longint SUM_LIMIT = 64'd1048575;
    localparam real RING_PERIOD_NS = 20.0;
    localparam real RING_PHASE_NS = 3.7;
    localparam real WATCHDOG_NS = 100000.0;
    localparam int ERROR_LIMIT = 10;

    localparam int PACE_BURST = 0;
    localparam int PACE_EVEN = 1;
    localparam int PACE_LATE = 2;
    localparam int PACE_RANDOM = 3;
    localparam int PACE_RANDOM_LATE = 4;

    localparam int ENERGY_REALISTIC = 0;
    localparam int ENERGY_UNIFORM = 1;
    localparam int ENERGY_ZERO = 2;
    localparam int ENERGY_SPARSE = 3;

    typedef struct {
        longint     cycle;
        logic [63:0] data;
        logic [8:0] user;
        logic       last;
    } beat_t;

    typedef struct {
        longint      cycle;
        logic [31:0] word;
    } seed_t;

    typedef struct {
        longint cycle;
        logic   value;
    } reset_t;

    typedef struct {
        real not_before;
        bit  shift;
        bit  data;
        bit  load;
        int  reset;
    } ring_command_t;

    typedef struct {
        real         earliest;
        real         certain;
        logic [59:0] value;
    } copy_t;

    typedef struct {
        longint      cycle;
        logic [63:0] word0;
        logic [63:0] word1;
        logic [63:0] word2;
        int          candidates;
        logic [63:0] mask;
        int          event_id;
        int          seed_number;
        logic [31:0] seed;
        bit          optional;
    } expect_t;

    // ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cell_front_tvalid = 1'b0;
    logic [63:0] cell_front_tdata = '0;
    logic [8:0]  cell_front_tuser = '0;
    logic        cell_front_tlast = 1'b0;
    logic        cell_back_tvalid = 1'b0;
    logic [63:0] cell_back_tdata = '0;
    logic [8:0]  cell_back_tuser = '0;
    logic        cell_back_tlast = 1'b0;
    logic        seed_valid = 1'b0;
    logic [31:0] seed_data = '0;
    logic        seed_ready;
    logic        result_valid;
    logic [63:0] result_data;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in = 1'b0;
    logic        ring_shift = 1'b0;
    logic        ring_load = 1'b0;
    logic        ring_out;
    logic        scan_en = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    isolation_unit dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .cell_front_tvalid (cell_front_tvalid),
        .cell_front_tdata  (cell_front_tdata),
        .cell_front_tuser  (cell_front_tuser),
        .cell_front_tlast  (cell_front_tlast),
        .cell_back_tvalid  (cell_back_tvalid),
        .cell_back_tdata   (cell_back_tdata),
        .cell_back_tuser   (cell_back_tuser),
        .cell_back_tlast   (cell_back_tlast),
        .seed_valid        (seed_valid),
        .seed_data         (seed_data),
        .seed_ready        (seed_ready),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in           (ring_in),
        .ring_shift        (ring_shift),
        .ring_load         (ring_load),
        .ring_out          (ring_out),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // run control
    string test_name = "workload";
    int run_seed = 1;
    real period_ns = 0.891;
    real clk_high_ns = 0.446;
    real clk_low_ns = 0.445;
    bit garbage = 1'b1;
    bit setup_done = 1'b0;

    // loop bounds kept in variables, so that Verilator does not unroll the loops over the cell array
    int group_count = 8;
    int ring_count = 12;
    int column_count = 16;
    int beat_count = BEATS;
    int ring_bits = 60;
    int ring_reach = 3;
    int error_count = 0;
    longint unsigned random_state = 64'h2545f4914f6cdd1d;

    // stimulus queues
    beat_t front_queue[$];
    beat_t back_queue[$];
    seed_t seed_queue[$];
    reset_t reset_queue[$];
    ring_command_t ring_queue[$];

    // core side model
    longint cycle = 0;
    real cycle_start_ns = 0.0;
    longint reset_assert_cycle = 0;
    longint reset_release_cycle = -1;
    bit core_in_reset = 1'b1;
    bit frame_running = 1'b0;
    longint frame_start = 0;
    int current = 0;
    logic [7:0] last_event_number = '0;
    int event_serial = 0;
    bit config_valid = 1'b0;
    logic [59:0] config_value = '0;
    copy_t copies[$];
    bit candidate_valid [3];
    logic [59:0] candidate_value [3];
    int candidate_count = 0;
    expect_t expect_queue[$];

    // event records, two slots by frame parity
    bit rec_valid [2];
    bit rec_quiet [2];
    longint rec_start [2];
    int rec_id [2];
    logic [7:0] rec_event [2];
    bit rec_stream_error [2];
    int rec_beats [2][2];
    int rec_seed_count [2];
    logic [31:0] rec_seeds [2][SEEDS];
    logic [15:0] rec_cells [2][8][12][16];

    // per event bookkeeping
    longint event_frame [int];
    int event_expected [int];
    int event_seen [int];
    longint event_last [int];
    int event_lock [int];
    int results_checked = 0;
    int isolated_seen = 0;
    int saturated_seen = 0;
    int absolute_seen = 0;
    int relative_seen = 0;
    int stream_error_seen = 0;
    int stream_error_events = 0;

    // zero energy cases, counted from the expected word of each checked result
    localparam int ENERGY_CASES = 6;
    string energy_case_names [ENERGY_CASES] = '{"energy 0 with sum 0", "energy 0 with sum above 0",
                                                "energy 1 with sum 0", "energy 0x8000 with sum 0",
                                                "energy 0 right after a nonzero energy", "nonzero energy right after energy 0"};
    int energy_case_seen [ENERGY_CASES] = '{default: 0};
    longint previous_result_cycle = -2;
    int previous_result_event = -1;
    logic [63:0] previous_result_word = '0;

    // ring side model
    longint ring_cycle = 0;
    longint ring_reset_assert = 0;
    longint ring_reset_release = -1;
    bit ring_in_reset = 1'b1;
    logic [59:0] ring_model = '0;
    logic [59:0] holding = '0;
    bit holding_valid = 1'b0;

    // generator and calculator
    logic [15:0] gen_cells [8][12][16];
    logic [15:0] calc_cells [8][12][16];
    int calc_density [8][12];
    int pace_offsets [BEATS];
    int chosen [FRAME];
    int front_base = 0;
    int back_base = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= ERROR_LIMIT) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        end
    endfunction

    // random numbers
    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[31:0];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    // times
    function automatic real cycle_time(longint target);
        return cycle_start_ns + real'(target - cycle) * period_ns;
    endfunction

    function automatic real ring_edge_at_or_after(real time_ns);
        real first = RING_PHASE_NS + RING_PERIOD_NS / 2.0;
        longint index;
        if (time_ns <= first) return first;
        index = longint'((time_ns - first) / RING_PERIOD_NS);
        while (first + real'(index) * RING_PERIOD_NS < time_ns) index++;
        return first + real'(index) * RING_PERIOD_NS;
    endfunction

    // densities and sums
    function automatic void copy_cells_from_record(int slot);
        for (int g = 0; g < group_count; g++)
            for (int r = 0; r < ring_count; r++)
                for (int c = 0; c < column_count; c++)
                    calc_cells[g][r][c] = rec_cells[slot][g][r][c];
    endfunction

    function automatic void copy_cells_from_generator();
        for (int g = 0; g < group_count; g++)
            for (int r = 0; r < ring_count; r++)
                for (int c = 0; c < column_count; c++)
                    calc_cells[g][r][c] = gen_cells[g][r][c];
    endfunction

    function automatic int ring_median(int g, int r);
        int values [16];
        int value;
        int j;
        for (int c = 0; c < column_count; c++) begin
            values[c] = (calc_cells[g][r][c] > 16'd1023) ? 1023 : int'(calc_cells[g][r][c]);
        end
        for (int i = 1; i < column_count; i++) begin
            value = values[i];
            j = i - 1;
            while (j >= 0 && values[j] > value) begin
                values[j + 1] = values[j];
                j--;
            end
            values[j + 1] = value;
        end
        return values[7];
    endfunction

    function automatic void compute_densities();
        for (int g = 0; g < group_count; g++)
            for (int r = 0; r < ring_count; r++)
                calc_density[g][r] = ring_median(g, r);
    endfunction

    function automatic longint annulus_sum(logic [59:0] config_word, int ring, int phi);
        longint total;
        int cone;
        int core;
        int r;
        int d2;
        int energy;
        total = 0;
        for (int g = 0; g < group_count; g++) begin
            cone = int'(config_word[4 * g +: 2]);
            core = int'(config_word[4 * g + 2 +: 2]);
            for (int dr = -ring_reach; dr <= ring_reach; dr++) begin
                r = ring + dr;
                if (r >= 0 && r <= 11) begin
                    for (int c = 0; c < column_count; c++) begin
                        d2 = dr * dr + (c - phi) * (c - phi);
                        energy = int'(calc_cells[g][r][c]);
                        if (core * core < d2 && d2 <= cone * cone && energy > calc_density[g][r]) begin
                            total += longint'(energy - calc_density[g][r]);
                        end
                    end
                end
            end
        end
        return total;
    endfunction

    function automatic bit seed_has_error(logic [31:0] seed);
        return seed[19:16] < 4'd3 || seed[19:16] > 4'd12 || seed[23:20] > 4'd11 || seed[31:28] != 4'd0;
    endfunction

    function automatic logic [63:0] result_word(logic [31:0] seed, logic [7:0] event_number, bit overflow,
                                                bit stream_error, bit use_config, logic [59:0] config_word);
        bit seed_error;
        longint sum;
        bit saturated;
        bit absolute_pass;
        bit relative_pass;
        longint absolute;
        longint relative;
        seed_error = seed_has_error(seed);
        sum = 0;
        if (!seed_error && use_config) begin
            sum = annulus_sum(config_word, int'(seed[23:20]), int'(seed[19:16]));
            if (sum > SUM_LIMIT) sum = SUM_LIMIT;
        end
        saturated = sum == SUM_LIMIT;
        absolute = longint'(config_word[51:32]);
        relative = longint'(config_word[59:52]);
        absolute_pass = use_config && !seed_error && !stream_error && !saturated && sum <= absolute;
        relative_pass = use_config && !seed_error && !stream_error && seed[15:0] != 16'd0
                        && sum * 256 <= relative * longint'(seed[15:0]);
        return {!use_config, seed_error, stream_error, overflow, event_number, seed[15:0], seed[19:16],
                seed[23:20], seed[27:24], saturated, absolute_pass && relative_pass, relative_pass,
                absolute_pass, sum[19:0]};
    endfunction

    // configuration applied at frame cycle 16
    function automatic void apply_configuration(real start_ns);
        int last_certain;
        last_certain = -1;
        for (int i = 0; i < copies.size(); i++) begin
            if (start_ns >= copies[i].certain) last_certain = i;
        end
        if (last_certain >= 0) begin
            config_valid = 1'b1;
            config_value = copies[last_certain].value;
            for (int i = 0; i <= last_certain; i++) void'(copies.pop_front());
        end
        candidate_valid[0] = config_valid;
        candidate_value[0] = config_valid ? config_value : '0;
        candidate_count = 1;
        for (int i = 0; i < copies.size(); i++) begin
            if (start_ns >= copies[i].earliest && candidate_count < 3) begin
                candidate_valid[candidate_count] = 1'b1;
                candidate_value[candidate_count] = copies[i].value;
                candidate_count++;
            end
        end
    endfunction

    function automatic void add_copy(real edge_ns, logic [59:0] value);
        copy_t entry;
        entry.earliest = edge_ns;
        entry.certain = edge_ns + real'(LOAD_CYCLES) * period_ns;
        entry.value = value;
        copies.push_back(entry);
    endfunction

    // the seeds of a broken event must be ones that a clean event would report isolated
    function automatic void check_would_pass(int slot, int k, bit overflow);
        logic [63:0] clean;
        for (int i = 0; i < candidate_count; i++) begin
            clean = result_word(rec_seeds[slot][k], rec_event[slot], overflow, 1'b0, candidate_valid[i], candidate_value[i]);
            if (!clean[22]) fail($sformatf("bench plan: seed %0d of event %0d would fail a test without the stream error",
                                           k, rec_id[slot]));
        end
    endfunction

    // expected results of the event in a slot, from cycle 16 of its processing frame
    function automatic void schedule_results(int slot);
        int count;
        bit overflow;
        expect_t entry;
        logic [63:0] words [3];
        count = (rec_seed_count[slot] > SEEDS) ? SEEDS : rec_seed_count[slot];
        overflow = rec_seed_count[slot] > SEEDS;
        if (rec_quiet[slot] || count == 0) return;
        copy_cells_from_record(slot);
        compute_densities();
        event_expected[rec_id[slot]] = count;
        event_seen[rec_id[slot]] = 0;
        event_lock[rec_id[slot]] = (1 << candidate_count) - 1;
        for (int k = 0; k < count; k++) begin
            for (int i = 0; i < 3; i++) begin
                words[i] = '0;
                if (i < candidate_count) begin
                    words[i] = result_word(rec_seeds[slot][k], rec_event[slot], overflow, rec_stream_error[slot],
                                           candidate_valid[i], candidate_value[i]);
                end
            end
            if (test_name == "stream_error_pass" && rec_stream_error[slot]) check_would_pass(slot, k, overflow);
            entry.cycle = cycle - CONFIG_CYCLE + RESULT_CYCLE + ROUND_CYCLES * (k / ENGINES) + (k % ENGINES);
            entry.word0 = words[0];
            entry.word1 = words[1];
            entry.word2 = words[2];
            entry.candidates = candidate_count;
            entry.mask = rec_stream_error[slot] ? ~64'h8f_ffff : ~64'h0;
            entry.event_id = rec_id[slot];
            entry.seed_number = k;
            entry.seed = rec_seeds[slot][k];
            entry.optional = 1'b0;
            expect_queue.push_back(entry);
        end
    endfunction

    // frames
    function automatic void open_frame(bit quiet);
        current = 1 - current;
        rec_valid[current] = 1'b1;
        rec_quiet[current] = quiet;
        rec_start[current] = cycle;
        rec_id[current] = event_serial;
        rec_stream_error[current] = 1'b0;
        rec_beats[current][0] = 0;
        rec_beats[current][1] = 0;
        rec_seed_count[current] = 0;
        event_frame[event_serial] = cycle;
        event_serial++;
    endfunction

    function automatic void close_frame();
        if (rec_beats[current][0] != BEATS || rec_beats[current][1] != BEATS) rec_stream_error[current] = 1'b1;
    endfunction

    function automatic void start_event(bit front_first, bit back_first);
        logic [7:0] number;
        if (front_first) number = cell_front_tuser[8:1];
        else if (back_first) number = cell_back_tuser[8:1];
        else number = last_event_number + 8'd1;
        if (!front_first || !back_first) rec_stream_error[current] = 1'b1;
        if (front_first && back_first && cell_front_tuser[8:1] != cell_back_tuser[8:1]) rec_stream_error[current] = 1'b1;
        rec_event[current] = number;
        last_event_number = number;
    endfunction

    function automatic void take_beat(int stream, bit valid, logic [63:0] data, logic [8:0] user, logic last,
                                      int frame_cycle);
        int b;
        int g;
        int r;
        int w;
        if (!valid) return;
        if (user[0] && frame_cycle != 0) rec_stream_error[current] = 1'b1;
        b = rec_beats[current][stream];
        if (b >= BEATS) begin
            rec_stream_error[current] = 1'b1;
            return;
        end
        if (last != (b == BEATS - 1)) rec_stream_error[current] = 1'b1;
        g = b / 48 + 4 * stream;
        r = (b / 4) % 12;
        w = b % 4;
        for (int j = 0; j < 4; j++) rec_cells[current][g][r][4 * w + j] = data[16 * j +: 16];
        rec_beats[current][stream] = b + 1;
    endfunction

    function automatic void model_core_cycle(bit seed_taken);
        bit front_first;
        bit back_first;
        int frame_cycle;
        front_first = cell_front_tvalid && cell_front_tuser[0];
        back_first = cell_back_tvalid && cell_back_tuser[0];
        if (core_in_reset || cycle < reset_release_cycle + 2) return;
        if (!frame_running) begin
            if (!(front_first || back_first)) return;
            frame_running = 1'b1;
            frame_start = cycle;
            open_frame(1'b1);
        end else if ((cycle - frame_start) % FRAME == 0) begin
            close_frame();
            open_frame(1'b0);
        end
        frame_cycle = int'((cycle - frame_start) % FRAME);
        if (frame_cycle == 0) start_event(front_first, back_first);
        if (frame_cycle == CONFIG_CYCLE) begin
            apply_configuration(cycle_start_ns);
            if (rec_valid[1 - current]) schedule_results(1 - current);
        end
        take_beat(0, cell_front_tvalid, cell_front_tdata, cell_front_tuser, cell_front_tlast, frame_cycle);
        take_beat(1, cell_back_tvalid, cell_back_tdata, cell_back_tuser, cell_back_tlast, frame_cycle);
        if (seed_taken) begin
            if (rec_seed_count[current] < SEEDS) rec_seeds[current][rec_seed_count[current]] = seed_data;
            rec_seed_count[current]++;
        end
    endfunction

    // core reset
    function automatic void core_reset_asserted();
        expect_t kept[$];
        frame_running = 1'b0;
        rec_valid[0] = 1'b0;
        rec_valid[1] = 1'b0;
        config_valid = 1'b0;
        config_value = '0;
        copies.delete();
        foreach (expect_queue[i]) begin
            if (expect_queue[i].cycle <= cycle + 2) begin
                expect_queue[i].optional = 1'b1;
                kept.push_back(expect_queue[i]);
            end else begin
                event_expected[expect_queue[i].event_id]--;
            end
        end
        expect_queue = kept;
    endfunction

    function automatic void core_reset_released();
        real edge_ns;
        edge_ns = cycle_start_ns + period_ns;
        foreach (copies[i]) begin
            if (copies[i].certain < edge_ns + real'(RELOAD_CYCLES) * period_ns) begin
                copies[i].certain = edge_ns + real'(RELOAD_CYCLES) * period_ns;
            end
        end
        if (holding_valid) begin
            copy_t entry;
            entry.earliest = edge_ns;
            entry.certain = edge_ns + real'(RELOAD_CYCLES) * period_ns;
            entry.value = holding;
            copies.push_back(entry);
        end
    endfunction

    // output checks
    function automatic string describe(expect_t entry);
        return $sformatf("event %0d seed %0d (word %h, ring %0d phi %0d energy %0d)", entry.event_id,
                         entry.seed_number, entry.seed, entry.seed[23:20], entry.seed[19:16], entry.seed[15:0]);
    endfunction

    // pairs count only for results of one event in consecutive cycles, both with a sum of 0
    function automatic void count_energy_cases(logic [63:0] word, int event_id);
        bit clean;
        bit zero_sum;
        bit zero_energy;
        bit pair;
        clean = word[63:61] == 3'd0;
        zero_sum = word[19:0] == 20'd0;
        zero_energy = word[51:36] == 16'd0;
        pair = previous_result_cycle == cycle - 1 && previous_result_event == event_id
               && previous_result_word[63:61] == 3'd0 && previous_result_word[19:0] == 20'd0;
        if (clean) begin
            if (zero_energy && zero_sum) energy_case_seen[0]++;
            if (zero_energy && !zero_sum) energy_case_seen[1]++;
            if (word[51:36] == 16'd1 && zero_sum) energy_case_seen[2]++;
            if (word[51:36] == 16'h8000 && zero_sum) energy_case_seen[3]++;
            if (pair && zero_sum && zero_energy && previous_result_word[51:36] != 16'd0) energy_case_seen[4]++;
            if (pair && zero_sum && !zero_energy && previous_result_word[51:36] == 16'd0) energy_case_seen[5]++;
        end
        previous_result_cycle = cycle;
        previous_result_event = event_id;
        previous_result_word = word;
    endfunction

    function automatic void compare_result(expect_t entry);
        int lock;
        int match;
        logic [63:0] got;
        logic [63:0] expected;
        logic [63:0] words [3];
        got = result_data & entry.mask;
        words[0] = entry.word0;
        words[1] = entry.word1;
        words[2] = entry.word2;
        lock = event_lock[entry.event_id];
        match = 0;
        for (int i = 0; i < entry.candidates; i++) begin
            if (lock[i] && got == (words[i] & entry.mask)) match |= 1 << i;
        end
        if (match == 0) begin
            fail($sformatf("result of %s: expected %h, got %h (differs in %h)", describe(entry), entry.word0,
                           result_data, (entry.word0 ^ result_data) & entry.mask));
        end else begin
            event_lock[entry.event_id] = lock & match;
            for (int i = entry.candidates - 1; i >= 0; i--) begin
                if (match[i]) expected = words[i];
            end
            count_energy_cases(expected, entry.event_id);
        end
        event_seen[entry.event_id]++;
        event_last[entry.event_id] = cycle;
        results_checked++;
        isolated_seen += int'(result_data[22]);
        saturated_seen += int'(result_data[23]);
        absolute_seen += int'(result_data[20]);
        relative_seen += int'(result_data[21]);
        stream_error_seen += int'(result_data[61]);
    endfunction

    function automatic void check_core_outputs();
        expect_t entry;
        if (cycle < 3) return;
        if ($isunknown({seed_ready, result_valid, result_data, scan_out})) begin
            fail($sformatf("unknown core output: seed_ready %b result_valid %b result_data %h scan_out %b",
                           seed_ready, result_valid, result_data, scan_out));
            return;
        end

        // seed_ready
        if (core_in_reset) begin
            if (cycle >= reset_assert_cycle + 2 && seed_ready !== 1'b0) fail("seed_ready high in core reset");
        end else if (cycle <= reset_release_cycle + 2) begin
            if (seed_ready !== 1'b0) fail("seed_ready high before edge E + 2");
        end else if (seed_ready !== 1'b1) begin
            fail("seed_ready low outside core reset");
        end

        // results
        while (expect_queue.size() > 0 && expect_queue[0].cycle < cycle) begin
            entry = expect_queue.pop_front();
            if (!entry.optional) fail($sformatf("missing result of %s", describe(entry)));
        end
        if (expect_queue.size() > 0 && expect_queue[0].cycle == cycle) begin
            entry = expect_queue.pop_front();
            if (result_valid) compare_result(entry);
            else if (!entry.optional) fail($sformatf("no result_valid for %s", describe(entry)));
        end else if (result_valid) begin
            fail($sformatf("unexpected result %h", result_data));
        end
        if (!result_valid && result_data != 64'd0) fail($sformatf("result_data %h without result_valid", result_data));
    endfunction

    // core inputs
    function automatic void drive_stream(int stream, output logic valid, inout logic [63:0] data,
                                         inout logic [8:0] user, inout logic last);
        beat_t beat;
        bit present;
        present = 1'b0;
        if (stream == 0) begin
            while (front_queue.size() > 0 && front_queue[0].cycle < cycle) begin
                fail($sformatf("bench scheduled a beat for past cycle %0d", front_queue[0].cycle));
                void'(front_queue.pop_front());
            end
            if (front_queue.size() > 0 && front_queue[0].cycle == cycle) begin
                beat = front_queue.pop_front();
                present = 1'b1;
            end
        end else begin
            while (back_queue.size() > 0 && back_queue[0].cycle < cycle) begin
                fail($sformatf("bench scheduled a beat for past cycle %0d", back_queue[0].cycle));
                void'(back_queue.pop_front());
            end
            if (back_queue.size() > 0 && back_queue[0].cycle == cycle) begin
                beat = back_queue.pop_front();
                present = 1'b1;
            end
        end
        valid = present;
        if (present) begin
            data = beat.data;
            user = beat.user;
            last = beat.last;
        end else if (garbage) begin
            data = {random_word(), random_word()};
            user = 9'(random_word());
            last = random_word() % 2 == 0;
        end
    endfunction

    function automatic void core_tick();
        bit seed_taken;
        logic [63:0] data;
        logic [8:0] user;
        logic last;
        logic valid;
        reset_t change;
        cycle++;
        cycle_start_ns = $realtime - clk_high_ns;
        check_core_outputs();

        // reset
        while (reset_queue.size() > 0 && reset_queue[0].cycle <= cycle) begin
            change = reset_queue.pop_front();
            if (change.value == 1'b0 && !core_in_reset) begin
                rst_n = 1'b0;
                core_in_reset = 1'b1;
                reset_assert_cycle = cycle;
                core_reset_asserted();
            end else if (change.value == 1'b1 && core_in_reset) begin
                rst_n = 1'b1;
                core_in_reset = 1'b0;
                reset_release_cycle = cycle;
                core_reset_released();
            end
        end

        // streams
        data = cell_front_tdata;
        user = cell_front_tuser;
        last = cell_front_tlast;
        drive_stream(0, valid, data, user, last);
        cell_front_tvalid = valid;
        cell_front_tdata = data;
        cell_front_tuser = user;
        cell_front_tlast = last;
        data = cell_back_tdata;
        user = cell_back_tuser;
        last = cell_back_tlast;
        drive_stream(1, valid, data, user, last);
        cell_back_tvalid = valid;
        cell_back_tdata = data;
        cell_back_tuser = user;
        cell_back_tlast = last;

        // seeds
        if (seed_queue.size() > 0 && seed_queue[0].cycle <= cycle) begin
            seed_valid = 1'b1;
            seed_data = seed_queue[0].word;
        end else begin
            seed_valid = 1'b0;
            if (garbage) seed_data = random_word();
        end
        seed_taken = seed_valid && seed_ready === 1'b1;
        if (seed_taken) void'(seed_queue.pop_front());

        model_core_cycle(seed_taken);
        if (error_count >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d errors, stopped", error_count);
            $finish;
        end
    endfunction

    always @(negedge clk) begin
        if (setup_done) core_tick();
    end

    task automatic run_to(longint target);
        wait (cycle >= target);
    endtask

    // ring side
    function automatic void ring_tick();
        ring_command_t command;
        real edge_ns;
        edge_ns = $realtime + RING_PERIOD_NS / 2.0;
        ring_cycle++;

        // ring_out
        if (ring_cycle >= ring_reset_assert + 3) begin
            if ($isunknown(ring_out)) fail("unknown ring_out");
            else if (ring_out !== ring_model[0]) fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));
        end

        // command
        command.shift = 1'b0;
        command.data = 1'b0;
        command.load = 1'b0;
        command.reset = -1;
        if (ring_queue.size() > 0 && ring_queue[0].not_before <= edge_ns) command = ring_queue.pop_front();
        ring_shift = command.shift;
        ring_load = command.load;
        if (command.shift) ring_in = command.data;
        else if (garbage) ring_in = random_word() % 2 == 0;
        if (command.reset == 0 && !ring_in_reset) begin
            ring_rst_n = 1'b0;
            ring_in_reset = 1'b1;
            ring_reset_assert = ring_cycle;
            ring_model = '0;
            holding = '0;
            holding_valid = 1'b0;
        end else if (command.reset == 1 && ring_in_reset) begin
            ring_rst_n = 1'b1;
            ring_in_reset = 1'b0;
            ring_reset_release = ring_cycle;
        end

        // model
        if (!ring_in_reset && ring_cycle >= ring_reset_release + 2) begin
            if (ring_load) begin
                holding = ring_model;
                holding_valid = 1'b1;
                add_copy(edge_ns, ring_model);
            end
            if (ring_shift) ring_model = {ring_in, ring_model[59:1]};
        end
    endfunction

    always @(negedge ring_clk) ring_tick();

    function automatic void ring_push(real not_before, bit shift, bit data, bit load, int reset);
        ring_command_t command;
        command.not_before = not_before;
        command.shift = shift;
        command.data = data;
        command.load = load;
        command.reset = reset;
        ring_queue.push_back(command);
    endfunction

    function automatic void ring_shift_in(logic [59:0] value, real not_before);
        for (int i = 0; i < ring_bits; i++) ring_push(i == 0 ? not_before : 0.0, 1'b1, value[i], 1'b0, -1);
    endfunction

    function automatic void ring_reset_pulse(real not_before, int hold);
        ring_push(not_before, 1'b0, 1'b0, 1'b0, 0);
        for (int i = 1; i < hold; i++) ring_push(0.0, 1'b0, 1'b0, 1'b0, -1);
        ring_push(0.0, 1'b0, 1'b0, 1'b0, 1);
    endfunction

    // ring edge between low and high clk periods ahead of cycle 16 of a frame at or after first_frame
    function automatic real aim_load(longint first_frame, real low, real high);
        real start_ns;
        real edge_ns;
        for (int f = 0; f < 40; f++) begin
            start_ns = cycle_time(first_frame + FRAME * f + CONFIG_CYCLE);
            edge_ns = ring_edge_at_or_after(start_ns - high * period_ns);
            if (edge_ns <= start_ns - low * period_ns) return edge_ns;
        end
        fail("no ring edge found for an aimed load");
        return start_ns;
    endfunction

    // shifts a value in and loads it at the ring edge edge_ns
    function automatic void ring_load_on(logic [59:0] value, real edge_ns);
        ring_shift_in(value, edge_ns - RING_PERIOD_NS * 61.0 - 1.0);
        ring_push(edge_ns - 1.0, 1'b0, 1'b0, 1'b1, -1);
    endfunction

    // configuration words
    function automatic logic [59:0] make_config(logic [15:0] cones, logic [15:0] cores, logic [19:0] absolute,
                                                logic [7:0] relative);
        logic [59:0] value;
        value = '0;
        for (int g = 0; g < group_count; g++) begin
            value[4 * g +: 2] = cones[2 * g +: 2];
            value[4 * g + 2 +: 2] = cores[2 * g +: 2];
        end
        value[51:32] = absolute;
        value[59:52] = relative;
        return value;
    endfunction

    function automatic logic [59:0] random_config();
        logic [15:0] cones;
        logic [15:0] cores;
        for (int g = 0; g < group_count; g++) begin
            cones[2 * g +: 2] = 2'(random_range(g / 3, 3));
            cores[2 * g +: 2] = 2'(random_below(int'(cones[2 * g +: 2]) + 1));
        end
        return make_config(cones, cores, 20'(random_range(5000, 120000)), 8'(random_range(40, 255)));
    endfunction

    // cells
    function automatic logic [15:0] energy(int kind);
        int pick;
        case (kind)
            ENERGY_UNIFORM: return 16'(random_word());
            ENERGY_ZERO: return 16'd0;
            ENERGY_SPARSE: return (random_below(100) < 4) ? 16'(random_range(1, 3000)) : 16'd0;
            default: begin
                pick = random_below(1000);
                if (pick < 700) return 16'(random_below(48));
                if (pick < 950) return 16'(random_below(600));
                if (pick < 995) return 16'(random_below(8000));
                return 16'(random_word());
            end
        endcase
    endfunction

    function automatic void fill_cells(int kind);
        for (int g = 0; g < group_count; g++)
            for (int r = 0; r < ring_count; r++)
                for (int c = 0; c < column_count; c++)
                    gen_cells[g][r][c] = energy(kind);
    endfunction

    function automatic void shuffle_ring(int g, int r);
        int j;
        logic [15:0] value;
        for (int i = column_count - 1; i > 0; i--) begin
            j = random_below(i + 1);
            value = gen_cells[g][r][i];
            gen_cells[g][r][i] = gen_cells[g][r][j];
            gen_cells[g][r][j] = value;
        end
    endfunction

    // rings with equal values, and values around the 10-bit limit
    function automatic void fill_ring_pattern(int g, int r, int pattern);
        for (int c = 0; c < column_count; c++) begin
            case (pattern)
                0: gen_cells[g][r][c] = (c < 9) ? 16'd3 : 16'd7;
                1: gen_cells[g][r][c] = (c < 7) ? 16'd7 : 16'd3;
                2: gen_cells[g][r][c] = (c < 9) ? 16'd3 : 16'd7;
                3: gen_cells[g][r][c] = (c < 8) ? 16'd3 : 16'd7;
                4: gen_cells[g][r][c] = (c < 7) ? 16'd3 : 16'd7;
                5: gen_cells[g][r][c] = 16'd5;
                6: gen_cells[g][r][c] = (c < 9) ? 16'd1024 : 16'd5000;
                7: gen_cells[g][r][c] = (c < 9) ? 16'd1022 : 16'd1024;
                8: gen_cells[g][r][c] = (c < 8) ? 16'd1022 : 16'd1023;
                9: gen_cells[g][r][c] = (c < 7) ? 16'd1022 : 16'd65535;
                10: gen_cells[g][r][c] = (c < 9) ? 16'd0 : 16'd65535;
                11: gen_cells[g][r][c] = 16'd65535;
                12: gen_cells[g][r][c] = 16'(c * 61 + 17);
                default: gen_cells[g][r][c] = 16'(10 * random_range(1, 3));
            endcase
        end
        if (pattern >= 2 && pattern != 5 && pattern != 11) shuffle_ring(g, r);
    endfunction

    // pacing of one stream within its frame
    function automatic void choose_cycles(int first, int last, int count, int base);
        int needed;
        int index;
        needed = count;
        index = base;
        for (int v = first; v <= last && needed > 0; v++) begin
            if (random_below(last - v + 1) < needed) begin
                chosen[index] = v;
                index++;
                needed--;
            end
        end
    endfunction

    function automatic void make_pace(int pace);
        case (pace)
            PACE_BURST: for (int k = 0; k < beat_count; k++) pace_offsets[k] = k;
            PACE_EVEN: for (int k = 0; k < beat_count; k++) pace_offsets[k] = (21 * k) / 8;
            PACE_LATE: for (int k = 0; k < beat_count; k++) pace_offsets[k] = (k == 0) ? 0 : (21 * k) / 8 + 2;
            PACE_RANDOM_LATE: begin
                chosen[0] = 0;
                choose_cycles(1, FRAME - 2, BEATS - 2, 1);
                chosen[BEATS - 1] = FRAME - 1;
                for (int k = 0; k < beat_count; k++) pace_offsets[k] = chosen[k];
            end
            default: begin
                chosen[0] = 0;
                choose_cycles(1, FRAME - 1, BEATS - 1, 1);
                for (int k = 0; k < beat_count; k++) pace_offsets[k] = chosen[k];
            end
        endcase
    endfunction

    function automatic void push_stream(int stream, longint start, logic [7:0] event_number, int pace);
        beat_t beat;
        int g;
        int r;
        int w;
        make_pace(pace);
        if (stream == 0) front_base = front_queue.size();
        else back_base = back_queue.size();
        for (int b = 0; b < beat_count; b++) begin
            g = b / 48 + 4 * stream;
            r = (b / 4) % 12;
            w = b % 4;
            beat.cycle = start + pace_offsets[b];
            for (int j = 0; j < 4; j++) beat.data[16 * j +: 16] = gen_cells[g][r][4 * w + j];
            beat.user = {garbage ? 8'(random_word()) : event_number, 1'b0};
            if (b == 0) beat.user = {event_number, 1'b1};
            beat.last = b == BEATS - 1;
            if (stream == 0) front_queue.push_back(beat);
            else back_queue.push_back(beat);
        end
    endfunction

    function automatic void plan_frame(longint start, logic [7:0] event_number, int front_pace, int back_pace);
        push_stream(0, start, event_number, front_pace);
        push_stream(1, start, event_number, back_pace);
    endfunction

    // seeds
    function automatic logic [31:0] make_seed(int ring, int phi, int index, int cluster_energy);
        return {4'd0, 4'(index), 4'(ring), 4'(phi), 16'(cluster_energy)};
    endfunction

    function automatic int cluster_energy();
        int pick;
        pick = random_below(10);
        if (pick == 0) return random_below(65536);
        if (pick < 4) return random_range(2000, 16000);
        return random_range(16000, 65535);
    endfunction

    function automatic logic [31:0] random_seed();
        return make_seed(random_below(12), random_range(3, 12), random_below(16), cluster_energy());
    endfunction

    function automatic void push_seed(longint at, logic [31:0] word);
        seed_t seed;
        seed.cycle = at;
        seed.word = word;
        seed_queue.push_back(seed);
    endfunction

    function automatic void plan_random_seeds(longint start, int count, int first, int last);
        choose_cycles(first, last, count, 0);
        for (int i = 0; i < count; i++) push_seed(start + chosen[i], random_seed());
    endfunction

    function automatic void flush_after(longint last);
        while (front_queue.size() > 0 && front_queue[$].cycle > last) void'(front_queue.pop_back());
        while (back_queue.size() > 0 && back_queue[$].cycle > last) void'(back_queue.pop_back());
        while (seed_queue.size() > 0 && seed_queue[$].cycle > last) void'(seed_queue.pop_back());
    endfunction

    // changes cells of the annulus until the unsaturated sum of a seed equals target
    function automatic bit tune_sum(logic [59:0] config_word, int ring, int phi, longint target);
        int list_g[$];
        int list_r[$];
        int list_c[$];
        int cone;
        int core;
        int d2;
        int pick;
        int density;
        int value;
        longint total;
        longint wanted;
        for (int g = 0; g < group_count; g++) begin
            cone = int'(config_word[4 * g +: 2]);
            core = int'(config_word[4 * g + 2 +: 2]);
            for (int r = 0; r < ring_count; r++) begin
                for (int c = 0; c < column_count; c++) begin
                    d2 = (r - ring) * (r - ring) + (c - phi) * (c - phi);
                    if (core * core < d2 && d2 <= cone * cone) begin
                        list_g.push_back(g);
                        list_r.push_back(r);
                        list_c.push_back(c);
                    end
                end
            end
        end
        if (list_g.size() == 0) return target == 0;
        for (int iteration = 0; iteration < 800; iteration++) begin
            copy_cells_from_generator();
            compute_densities();
            total = annulus_sum(config_word, ring, phi);
            if (total == target) return 1'b1;
            pick = iteration % list_g.size();
            density = calc_density[list_g[pick]][list_r[pick]];
            value = int'(gen_cells[list_g[pick]][list_r[pick]][list_c[pick]]);
            wanted = ((value > density) ? longint'(value - density) : 0) + target - total;
            if (wanted <= 0) value = (value > density) ? density : value;
            else if (longint'(density) + wanted > 65535) value = 65535;
            else value = density + int'(wanted);
            gen_cells[list_g[pick]][list_r[pick]][list_c[pick]] = 16'(value);
        end
        return 1'b0;
    endfunction

    // four seeds whose annuli share no cell, tuned together because they share ring densities
    function automatic void tune_four(logic [59:0] config_word);
        bit done;
        int rings [];
        int phis [];
        rings = '{1, 1, 9, 9};
        phis = '{4, 11, 4, 11};
        for (int pass = 0; pass < 10; pass++) begin
            for (int i = 0; i < rings.size(); i++) void'(tune_sum(config_word, rings[i], phis[i], plan_targets[i]));
            copy_cells_from_generator();
            compute_densities();
            done = 1'b1;
            for (int i = 0; i < rings.size(); i++) begin
                if (annulus_sum(config_word, rings[i], phis[i]) != plan_targets[i]) done = 1'b0;
            end
            if (done) return;
        end
        fail("bench could not reach the sums it aimed at");
    endfunction

    // start of every run
    function automatic longint start_up(logic [59:0] config_word);
        reset_t release_entry;
        release_entry.cycle = 8;
        release_entry.value = 1'b1;
        reset_queue.push_back(release_entry);
        for (int i = 0; i < 3; i++) ring_push(0.0, 1'b0, 1'b0, 1'b0, -1);
        ring_push(0.0, 1'b0, 1'b0, 1'b0, 1);
        ring_push(0.0, 1'b0, 1'b0, 1'b0, -1);
        ring_shift_in(config_word, 0.0);
        ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);
        return 10;
    endfunction

    function automatic longint core_reset_at(longint at, int hold);
        reset_t entry;
        entry.cycle = at;
        entry.value = 1'b0;
        reset_queue.push_back(entry);
        entry.cycle = at + hold;
        entry.value = 1'b1;
        reset_queue.push_back(entry);
        return at + hold;
    endfunction

    task automatic finish_run(bit figures);
        longint last;
        int latency;
        int fewest;
        int events;
        run_to(cycle + FRAME + CONFIG_CYCLE + 4);
        last = cycle;
        if (expect_queue.size() > 0) last = expect_queue[$].cycle;
        run_to(last + 8);
        latency = 0;
        fewest = SEEDS;
        events = 0;
        foreach (event_expected[id]) begin
            if (event_seen[id] != event_expected[id]) begin
                fail($sformatf("event %0d gave %0d results, expected %0d", id, event_seen[id], event_expected[id]));
            end
            if (event_seen[id] > 0) begin
                events++;
                if (int'(event_last[id] - event_frame[id]) > latency) latency = int'(event_last[id] - event_frame[id]);
                if (event_seen[id] < fewest) fewest = event_seen[id];
            end
        end
        $display("checked %0d results of %0d events: %0d isolated, %0d absolute, %0d relative, %0d saturated, %0d with stream_error",
                 results_checked, events, isolated_seen, absolute_seen, relative_seen, saturated_seen, stream_error_seen);
        if (results_checked == 0) fail("no result was checked");
        if (test_name == "stream_error_pass" && stream_error_seen != SEEDS * stream_error_events) begin
            fail($sformatf("%0d results with stream_error, expected %0d", stream_error_seen, SEEDS * stream_error_events));
        end
        if (test_name == "zero_energy") begin
            for (int i = 0; i < ENERGY_CASES; i++) begin
                $display("case %s: %0d results", energy_case_names[i], energy_case_seen[i]);
                if (energy_case_seen[i] == 0) fail($sformatf("no result of the case %s", energy_case_names[i]));
            end
        end
        if (figures) begin
            if (events < 8) fail("workload checked fewer than eight events");
            $display("FIGURE frame_latency_cycles %0d", latency);
            $display("FIGURE results_per_frame %0d", fewest);
            $display("FIGURE engines %0d", ENGINES);
        end
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    // frame plan, set by each run for each frame and built by build_frame
    localparam int ERROR_NONE = 0;
    localparam int ERROR_FRONT_FIRST = 1;
    localparam int ERROR_BOTH_FIRST = 2;
    localparam int ERROR_EARLY_FIRST = 3;
    localparam int ERROR_NUMBERS = 4;
    localparam int ERROR_SHORT = 5;
    localparam int ERROR_LONG = 6;
    localparam int ERROR_LAST = 7;
    localparam int ERROR_LATE_FIRST = 8;
    localparam int ERROR_EARLY_LAST = 9;
    localparam int ERROR_NO_LAST = 10;

    logic [59:0] configs [6];
    int segment_frames = 0;
    longint plan_base = 0;
    bit plan_beats = 1'b1;
    int plan_energy = ENERGY_REALISTIC;
    int plan_patterns = -1;
    bit plan_late_rings = 1'b0;
    bit plan_quiet_rows = 1'b0;
    int plan_empty_rings = 0;
    int plan_front_pace = PACE_RANDOM;
    int plan_back_pace = PACE_RANDOM;
    logic [7:0] plan_number = '0;
    int plan_seed_count = 0;
    int plan_seed_first = 0;
    int plan_seed_last = FRAME - 1;
    int plan_error = ERROR_NONE;
    int plan_tune = -1;
    longint plan_targets [4];
    seed_t plan_seeds[$];

    function automatic void clear_plan(int f);
        plan_beats = 1'b1;
        plan_energy = ENERGY_REALISTIC;
        plan_patterns = -1;
        plan_late_rings = 1'b0;
        plan_quiet_rows = 1'b0;
        plan_empty_rings = 0;
        plan_front_pace = PACE_RANDOM;
        plan_back_pace = PACE_RANDOM;
        plan_number = 8'(f);
        plan_seed_count = SEEDS;
        plan_seed_first = 0;
        plan_seed_last = FRAME - 1;
        plan_error = ERROR_NONE;
        plan_tune = -1;
        plan_seeds.delete();
    endfunction

    function automatic void extra_seed(int offset, logic [31:0] word);
        seed_t seed;
        seed.cycle = plan_base + offset;
        seed.word = word;
        plan_seeds.push_back(seed);
    endfunction

    function automatic void inject_error(longint base);
        beat_t beat;
        case (plan_error)
            ERROR_FRONT_FIRST: begin
                front_queue[front_base].user = {8'(plan_number + 8'd50), 1'b0};
                back_queue[back_base].user = {8'(plan_number + 8'd90), 1'b1};
            end
            ERROR_BOTH_FIRST: begin
                front_queue[front_base].user[0] = 1'b0;
                back_queue[back_base].user[0] = 1'b0;
            end
            ERROR_EARLY_FIRST: back_queue[back_base + 37].user = {plan_number, 1'b1};
            ERROR_NUMBERS: back_queue[back_base].user = {8'(plan_number ^ 8'h5a), 1'b1};
            ERROR_SHORT: void'(front_queue.pop_back());
            ERROR_LONG: begin
                beat = back_queue[$];
                beat.cycle = base + FRAME - 1;
                beat.last = 1'b0;
                back_queue.push_back(beat);
            end
            ERROR_LAST: begin
                front_queue[front_base + 100].last = 1'b1;
                front_queue[front_base + BEATS - 1].last = 1'b0;
            end
            ERROR_LATE_FIRST: for (int b = 0; b < beat_count; b++) front_queue[front_base + b].cycle += 2;
            ERROR_EARLY_LAST: front_queue[front_base + 100].last = 1'b1;
            ERROR_NO_LAST: back_queue[back_base + BEATS - 1].last = 1'b0;
            default: ;
        endcase
    endfunction

    function automatic void build_frame(longint base);
        seed_t seed;
        int j;
        if (plan_beats) begin
            fill_cells(plan_energy);
            if (plan_patterns != -1) begin
                for (int g = 0; g < group_count; g++) begin
                    for (int r = 0; r < ring_count; r++) begin
                        if (plan_patterns >= 0) fill_ring_pattern(g, r, (g * 12 + r + plan_patterns) % 14);
                        else if (random_below(3) == 0) fill_ring_pattern(g, r, random_below(14));
                    end
                end
            end

            // late rings with densities that change from event to event
            if (plan_late_rings) begin
                for (int g = 0; g < group_count; g++)
                    for (int r = 9; r < ring_count; r++)
                        for (int c = 0; c < column_count; c++)
                            gen_cells[g][r][c] = 16'(random_range(100, 1000 + 400 * (r - 9)));
            end
            if (plan_quiet_rows) begin
                for (int g = 0; g < group_count; g++)
                    for (int r = 0; r < ring_count / 3; r++)
                        for (int c = 0; c < column_count; c++)
                            gen_cells[g][r][c] = 16'(random_below(64));
            end
            for (int g = 0; g < group_count; g++)
                for (int r = 0; r < plan_empty_rings; r++)
                    for (int c = 0; c < column_count; c++)
                        gen_cells[g][r][c] = 16'd0;
            if (plan_tune >= 0) tune_four(configs[plan_tune]);
            plan_frame(base, plan_number, plan_front_pace, plan_back_pace);
            inject_error(base);
        end

        // random seeds merged with the run's own by cycle
        if (plan_seed_count > 0) begin
            choose_cycles(plan_seed_first, plan_seed_last, plan_seed_count, 0);
            for (int i = 0; i < plan_seed_count; i++) extra_seed(chosen[i], random_seed());
        end
        for (int i = 1; i < plan_seeds.size(); i++) begin
            seed = plan_seeds[i];
            j = i - 1;
            while (j >= 0 && plan_seeds[j].cycle > seed.cycle) begin
                plan_seeds[j + 1] = plan_seeds[j];
                j--;
            end
            plan_seeds[j + 1] = seed;
        end
        foreach (plan_seeds[i]) seed_queue.push_back(plan_seeds[i]);
    endfunction

    // runs
    function automatic longint begin_run();
        longint start;
        start = -1;
        case (test_name)
            "workload": begin
                garbage = 1'b0;
                configs[0] = make_config({2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1},
                                         {2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0}, 20'd30000, 8'd100);
                configs[1] = make_config({2'd3, 2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2},
                                         {2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0}, 20'd60000, 8'd160);
                segment_frames = 20;
                start = start_up(configs[0]);
            end
            "seeds": begin
                configs[0] = make_config({2'd3, 2'd2, 2'd3, 2'd1, 2'd3, 2'd2, 2'd3, 2'd3},
                                         {2'd1, 2'd1, 2'd0, 2'd0, 2'd2, 2'd0, 2'd1, 2'd0}, 20'd40000, 8'd120);
                segment_frames = 10;
                start = start_up(configs[0]);
            end
            "paced": begin
                configs[0] = make_config({2'd3, 2'd2, 2'd2, 2'd2, 2'd3, 2'd2, 2'd1, 2'd1},
                                         {2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}, 20'd25000, 8'd90);
                segment_frames = 7;
                start = start_up(configs[0]);
            end
            "sums": begin
                configs[0] = make_config({2'd3, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd3, 2'd0},
                                         {2'd1, 2'd2, 2'd1, 2'd0, 2'd3, 2'd3, 2'd0, 2'd0}, 20'd20000, 8'd128);
                configs[1] = make_config(16'hffff, {2'd1, 14'd0}, 20'hfffff, 8'd255);
                configs[2] = make_config({2'd2, 2'd3, 2'd2, 2'd1, 2'd3, 2'd3, 2'd2, 2'd1},
                                         {2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd2, 2'd1, 2'd0}, 20'd0, 8'd0);
                segment_frames = 10;
                start = start_up(configs[0]);
                for (int i = 1; i < 3; i++) begin
                    ring_shift_in(configs[i], 0.0);
                    ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);
                end
            end
            "core_reset": begin
                configs[0] = make_config({2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1},
                                         {2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}, 20'd30000, 8'd100);
                configs[1] = make_config({2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3},
                                         {2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0}, 20'd50000, 8'd200);
                segment_frames = 6;
                start = start_up(configs[0]);
                ring_shift_in(configs[1], 0.0);
            end
            "ring_reset": begin
                configs[0] = make_config({2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1},
                                         {2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0}, 20'd35000, 8'd110);
                configs[1] = make_config({2'd3, 2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2},
                                         {2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0}, 20'd45000, 8'd150);
                configs[2] = make_config({2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2},
                                         {2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd1}, 20'd40000, 8'd180);
                segment_frames = 9;
                start = start_up(configs[0]);

                // ring reset after one load, a shift at E + 1 that must be ignored, and a second load
                ring_reset_pulse(cycle_time(1800), 3);
                ring_push(0.0, 1'b1, 1'b1, 1'b0, -1);
                ring_shift_in(configs[1], 0.0);
                ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);

                // ring reset after two loads, the next value is shifted in but not loaded yet
                ring_reset_pulse(cycle_time(3830), 4);
                ring_push(0.0, 1'b0, 1'b0, 1'b0, -1);
                ring_shift_in(configs[2], cycle_time(4300));
            end
            "ring_load": begin
                configs[0] = make_config({2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1},
                                         {2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0}, 20'd30000, 8'd100);
                configs[1] = make_config({2'd3, 2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2},
                                         {2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1}, 20'd45000, 8'd140);

                // configs[3] is configs[2] after one more shift, configs[5] the ring one shift before configs[4]
                configs[3] = make_config({2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd3},
                                         {2'd1, 2'd2, 2'd0, 2'd1, 2'd1, 2'd2, 2'd0, 2'd1}, 20'd25000, 8'd90);
                configs[2] = {configs[3][58:0], 1'b1};
                configs[5] = make_config({2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2},
                                         {2'd2, 2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd1, 2'd0}, 20'd55000, 8'd170);
                configs[5][0] = configs[3][59];
                configs[4] = {1'b0, configs[5][59:1]};
                segment_frames = 13;
                start = start_up(configs[0]);
            end
            "stream_errors": begin
                configs[0] = make_config({2'd3, 2'd3, 2'd2, 2'd2, 2'd3, 2'd2, 2'd1, 2'd2},
                                         {2'd1, 2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0, 2'd1}, 20'd30000, 8'd100);
                segment_frames = 16;
                start = start_up(configs[0]);
            end
            "stream_error_pass": begin
                configs[0] = make_config({2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3},
                                         {2'd1, 2'd0, 2'd1, 2'd0, 2'd0, 2'd1, 2'd0, 2'd1}, 20'd60000, 8'd200);
                segment_frames = 15;
                start = start_up(configs[0]);
            end
            "zero_energy": begin
                configs[0] = make_config(16'hffff, 16'h0000, 20'd900000, 8'd255);
                configs[1] = make_config(16'hffff, {2'd1, 2'd0, 2'd1, 2'd0, 2'd0, 2'd1, 2'd0, 2'd1}, 20'd900000, 8'd0);
                segment_frames = 14;
                start = start_up(configs[0]);
            end
            "random": begin
                segment_frames = 14;
                start = start_up(random_config());
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        return start;
    endfunction

    function automatic void frame_seeds(int f);
        int positions [16][2];
        positions = '{'{0, 3}, '{0, 12}, '{11, 3}, '{11, 12}, '{0, 7}, '{11, 8}, '{5, 3}, '{6, 12},
                      '{1, 4}, '{10, 11}, '{2, 3}, '{9, 12}, '{0, 5}, '{11, 10}, '{3, 3}, '{8, 12}};
        plan_number = 8'(3 * f + 1);
        plan_back_pace = PACE_RANDOM_LATE;
        if (f != 0) plan_seed_count = 0;
        case (f)
            1: begin
                plan_seed_count = SEEDS - 1;
                plan_seed_last = 400;
                extra_seed(401, make_seed(4, 1, 2, 3000));
                extra_seed(450, random_seed());
            end
            2: begin
                extra_seed(100, random_seed());
                extra_seed(300, random_seed());
                extra_seed(FRAME - 1, random_seed());
            end
            3: begin
                extra_seed(0, random_seed());
                plan_seed_count = 8;
                plan_seed_first = 1;
            end
            5: begin
                for (int i = 0; i < 6; i++) extra_seed(i, make_seed(random_below(12), i < 3 ? i : i + 10, i, cluster_energy()));
                for (int i = 0; i < 4; i++) extra_seed(6 + i, make_seed(12 + i, random_range(3, 12), 6 + i, cluster_energy()));
                for (int i = 0; i < 4; i++) extra_seed(10 + i, make_seed(random_below(12), random_range(3, 12), 10 + i, cluster_energy()) | (32'h1000_0000 << i));
                extra_seed(14, random_seed());
                extra_seed(15, random_seed());
            end
            6: begin
                for (int i = 0; i < 16; i++) extra_seed(FRAME - 18 + i, make_seed(positions[i][0], positions[i][1], 15 - i, cluster_energy()));
                extra_seed(FRAME - 2, random_seed());
                extra_seed(FRAME - 1, make_seed(13, 2, 0, 5));
            end
            7: for (int i = 0; i < ENGINES; i++) extra_seed(60 * i + 11, make_seed(positions[i][0], positions[i][1], i, cluster_energy()));
            8: for (int i = 0; i < SEEDS; i++) extra_seed(30 * i + 5, make_seed(5, 7, i, 4096 * i + 17));
            9: extra_seed(FRAME - 1, random_seed());
            default: ;
        endcase
    endfunction

    function automatic void frame_paced(int f);
        int paces [7][2];
        paces = '{'{PACE_LATE, PACE_LATE}, '{PACE_EVEN, PACE_LATE}, '{PACE_LATE, PACE_EVEN},
                  '{PACE_RANDOM_LATE, PACE_RANDOM_LATE}, '{PACE_LATE, PACE_RANDOM_LATE},
                  '{PACE_BURST, PACE_LATE}, '{PACE_RANDOM_LATE, PACE_BURST}};
        plan_front_pace = paces[f][0];
        plan_back_pace = paces[f][1];
        plan_late_rings = 1'b1;
        plan_number = 8'(200 + f);
        plan_seed_count = 0;
        extra_seed(0, make_seed(11, random_range(3, 12), 0, cluster_energy()));
        choose_cycles(1, FRAME - 2, SEEDS - 2, 0);
        for (int i = 0; i < SEEDS - 2; i++) extra_seed(chosen[i], make_seed(random_range(8, 11), random_range(3, 12), i + 1, cluster_energy()));
        extra_seed(FRAME - 1, make_seed(11, random_range(3, 12), 15, cluster_energy()));
    endfunction

    function automatic void frame_sums(int f);
        longint threshold;
        threshold = 20000;
        plan_number = 8'(f * 17);
        case (f)
            2: begin
                plan_tune = 0;
                plan_targets = '{threshold, threshold + 1, threshold - 1, threshold + 1};
                extra_seed(5, make_seed(1, 4, 0, 2 * threshold));
                extra_seed(9, make_seed(1, 11, 1, 2 * threshold + 1));
                extra_seed(20, make_seed(9, 4, 2, 2 * threshold - 3));
                extra_seed(21, make_seed(9, 11, 3, 2 * threshold + 2));
                extra_seed(40, make_seed(1, 4, 4, 2 * threshold - 1));
                extra_seed(41, make_seed(9, 4, 5, 2 * threshold - 2));
                extra_seed(80, make_seed(1, 11, 6, 2 * threshold + 2));
                extra_seed(81, make_seed(9, 11, 7, 65535));
                plan_seed_count = 8;
                plan_seed_first = 100;
            end
            3, 9: begin
                plan_patterns = f;
                plan_seed_count = 0;
                for (int i = 0; i < 16; i++) extra_seed(30 * i + 7, make_seed(3 * (i / 4) + 1, 3 * (i % 4) + 3, i, cluster_energy()));
            end
            5: begin
                plan_tune = 1;
                plan_targets = '{SUM_LIMIT, SUM_LIMIT - 1, SUM_LIMIT + 1, 25500};
                extra_seed(3, make_seed(1, 4, 0, 65535));
                extra_seed(4, make_seed(1, 11, 1, 65535));
                extra_seed(5, make_seed(9, 4, 2, 100));
                extra_seed(6, make_seed(9, 11, 3, 25600));
                extra_seed(7, make_seed(9, 11, 4, 25599));
                extra_seed(8, make_seed(1, 4, 5, 0));
                plan_seed_count = 10;
                plan_seed_first = 10;
            end
            6: begin
                plan_energy = ENERGY_UNIFORM;
                plan_quiet_rows = 1'b1;
            end
            8: begin
                plan_energy = ENERGY_SPARSE;
                for (int i = 0; i < 12; i++) extra_seed(2 * i, make_seed(i, 3 + (5 * i) % 10, i, (i % 3 == 0) ? 0 : cluster_energy()));
                plan_seed_count = 4;
                plan_seed_first = 100;
            end
            default: ;
        endcase
    endfunction

    function automatic void frame_ring_load(int f, longint start);
        real edge_ns;
        plan_number = 8'(10 * f);

        // a load less than eight cycles ahead of cycle 16, either frame is accepted
        if (f == 3) ring_load_on(configs[1], aim_load(start + 6 * FRAME, 1.0, 7.0));

        // loads in consecutive ring cycles, the first one together with a shift
        if (f == 6) begin
            edge_ns = aim_load(start + 9 * FRAME, 9.0, 40.0);
            ring_shift_in(configs[2], edge_ns - RING_PERIOD_NS * 62.0 - 1.0);
            ring_push(edge_ns - RING_PERIOD_NS - 1.0, 1'b1, configs[3][59], 1'b1, -1);
            ring_push(edge_ns - 1.0, 1'b0, 1'b0, 1'b1, -1);
        end

        // load with the last shift, the holding register takes the ring from before it
        if (f == 9) begin
            edge_ns = aim_load(start + 12 * FRAME, 9.0, 40.0);
            ring_shift_in({1'b0, configs[4][58:0]}, edge_ns - RING_PERIOD_NS * 60.0 - 1.0);
            void'(ring_queue.pop_back());
            ring_push(edge_ns - 1.0, 1'b1, configs[4][59], 1'b1, -1);
        end
    endfunction

    function automatic void frame_stream_errors(int f);
        int errors [16];
        errors = '{ERROR_NONE, ERROR_NONE, ERROR_NONE, ERROR_FRONT_FIRST, ERROR_BOTH_FIRST, ERROR_EARLY_FIRST,
                   ERROR_NUMBERS, ERROR_SHORT, ERROR_NONE, ERROR_LONG, ERROR_NONE, ERROR_LAST, ERROR_NONE,
                   ERROR_NONE, ERROR_LATE_FIRST, ERROR_NONE};
        plan_number = 8'(7 * f + 3);
        plan_seed_count = (f % 3 == 0) ? SEEDS : 10;
        plan_error = errors[f];
        if (f == 7 || f == 14) plan_front_pace = PACE_EVEN;
        if (f == 9) plan_back_pace = PACE_EVEN;
        if (f == 12) plan_beats = 1'b0;
    endfunction

    // sparse cells and seeds of high energy, so that every seed passes both tests unless its event is broken
    function automatic void frame_stream_error_pass(int f);
        int errors [15];

        // event 1 is processed before the configuration is applied, so the first broken event is event 2
        errors = '{ERROR_NONE, ERROR_NONE, ERROR_FRONT_FIRST, ERROR_BOTH_FIRST, ERROR_NONE, ERROR_LATE_FIRST,
                   ERROR_EARLY_FIRST, ERROR_NUMBERS, ERROR_NONE, ERROR_SHORT, ERROR_LONG, ERROR_EARLY_LAST,
                   ERROR_NO_LAST, ERROR_NONE, ERROR_NONE};
        plan_energy = ENERGY_SPARSE;
        plan_number = 8'(11 * f + 5);
        plan_error = errors[f];
        if (f == 5 || f == 9) plan_front_pace = PACE_EVEN;
        if (f == 10) plan_back_pace = PACE_EVEN;

        // a frame without any beat
        if (f == 13) plan_beats = 1'b0;
        if (plan_error != ERROR_NONE || !plan_beats) stream_error_events++;

        plan_seed_count = 0;
        choose_cycles(0, FRAME - 1, SEEDS, 0);
        for (int i = 0; i < SEEDS; i++) extra_seed(chosen[i], make_seed(random_below(12), random_range(3, 12), i, random_range(50000, 65535)));
    endfunction

    // rings 0 to 5 are left empty, so that a seed in rings 0 to 2 has a sum of 0 and one in rings 9 to 11 a sum above 0,
    // and zero and nonzero energies alternate in seed order and therefore in the result slots of each round
    function automatic void frame_zero_energy(int f);
        bit zero;
        int ring;
        int energy;
        plan_number = 8'(13 * f + 7);
        plan_empty_rings = 6;
        plan_seed_count = 0;

        // relative threshold 0 from about frame 9 on
        if (f == 6) begin
            ring_shift_in(configs[1], 0.0);
            ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);
        end

        // walking one in the nonzero energies, one zero energy seed of each event in rings 9 to 11
        choose_cycles(0, FRAME - 1, SEEDS, 0);
        for (int i = 0; i < SEEDS; i++) begin
            zero = (i + f) % 2 == 0;
            energy = zero ? 0 : 1 << ((6 * f + i / 2) % 16);
            ring = (i == 10 + f % 2) ? random_range(9, 11) : random_below(3);
            extra_seed(chosen[i], make_seed(ring, random_range(3, 12), i, energy));
        end
    endfunction

    function automatic void frame_random(int f);
        int kind;
        int count;
        garbage = 1'b1;
        kind = random_below(10);
        plan_energy = (kind == 0) ? ENERGY_UNIFORM : (kind == 1 ? ENERGY_SPARSE : ENERGY_REALISTIC);
        if (random_below(4) == 0) plan_patterns = -2;
        plan_front_pace = random_below(5);
        plan_back_pace = random_below(5);
        plan_number = 8'(random_word());
        if (f > 2 && random_below(6) == 0) begin
            kind = random_below(3);
            plan_error = (kind == 0) ? ERROR_FRONT_FIRST : (kind == 1 ? ERROR_SHORT : ERROR_NUMBERS);
        end
        kind = random_below(8);
        count = (kind == 0) ? random_below(ENGINES + 1) : (kind == 1 ? SEEDS + 1 + random_below(3) : SEEDS);
        plan_seed_count = 0;
        choose_cycles(0, FRAME - 1, count, 0);
        for (int i = 0; i < count; i++) extra_seed(chosen[i], (random_below(12) == 0) ? random_word() : random_seed());
        if (ring_queue.size() < 4) begin
            ring_shift_in(random_config(), 0.0);
            for (int i = random_below(3); i < 3; i++) ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);
        end
    endfunction

    function automatic void describe_frame(int segment, int f, longint start);
        case (test_name)
            "workload": begin
                plan_number = 8'(f + 40);
                if (f == 8) begin
                    ring_shift_in(configs[1], 0.0);
                    ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);
                end
            end
            "seeds": frame_seeds(f);
            "paced": frame_paced(f);
            "sums": frame_sums(f);
            "core_reset": begin
                plan_number = 8'(50 * segment + f + 1);
                if (segment == 0 && f == 5) begin
                    plan_seed_count = 10;
                    plan_seed_last = 320;
                    for (int i = 0; i < 6; i++) extra_seed(329 + i, random_seed());
                end
                if (segment == 1 && f == 0) begin
                    plan_seed_count = 6;
                    plan_seed_first = 4;
                end
            end
            "ring_reset": begin
                plan_number = 8'(60 + 30 * segment + f);
                if (segment == 1 && f == 2) ring_push(cycle_time(start + FRAME * f + 100), 1'b0, 1'b0, 1'b1, -1);
            end
            "ring_load": frame_ring_load(f, start);
            "stream_errors": frame_stream_errors(f);
            "stream_error_pass": frame_stream_error_pass(f);
            "zero_energy": frame_zero_energy(f);
            "random": frame_random(f);
            default: ;
        endcase
    endfunction

    // core resets between segments, returns the start of the next segment
    function automatic longint end_segment(int segment, longint start);
        longint released;
        released = -1;
        if (test_name == "core_reset" && segment == 0) begin

            // reset in the middle of a frame with seeds held and a new configuration loaded at its release
            released = core_reset_at(start + 5 * FRAME + 330, 6);
            ring_push(cycle_time(released + 1) - 0.5, 1'b0, 1'b0, 1'b1, -1);
            flush_after(released + 1);
            segment_frames = 4;
            return released + 2;
        end
        if (test_name == "core_reset" && segment == 1) begin

            // reset while results leave, seeds before the first beat
            released = core_reset_at(start + 3 * FRAME + RESULT_CYCLE + 2, 5);
            flush_after(released + 1);
            for (int i = 0; i < 4; i++) push_seed(released + 3 + 7 * i, random_seed());
            segment_frames = 3;
            return released + 37;
        end
        if (test_name == "ring_reset" && segment == 0) begin

            // core reset after the ring reset, with no valid holding register
            released = core_reset_at(start + 8 * FRAME + 398, 6);
            flush_after(released + 1);
            segment_frames = 3;
            return released + 2;
        end
        return -1;
    endfunction

    task automatic run_program();
        longint start;
        longint base;
        int segment;
        start = begin_run();
        segment = 0;
        while (start >= 0) begin
            for (int f = 0; f < segment_frames; f++) begin
                base = start + FRAME * f;
                run_to(base - 2);
                plan_base = base;
                clear_plan(f);
                describe_frame(segment, f, start);
                build_frame(base);
            end
            start = end_segment(segment, start);
            segment++;
        end
        finish_run(test_name == "workload");
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", run_seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        random_state = 64'h2545f4914f6cdd1d ^ (64'(run_seed) * 64'h9e3779b97f4a7c15);
        clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
        clk_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
        period_ns = clk_high_ns + clk_low_ns;
        for (int s = 0; s < 2; s++) begin
            rec_valid[s] = 1'b0;
            rec_quiet[s] = 1'b0;
            rec_start[s] = 0;
            rec_id[s] = 0;
            rec_event[s] = '0;
            rec_stream_error[s] = 1'b0;
            rec_beats[s][0] = 0;
            rec_beats[s][1] = 0;
            rec_seed_count[s] = 0;
        end
        for (int i = 0; i < 3; i++) begin
            candidate_valid[i] = 1'b0;
            candidate_value[i] = '0;
        end
        $display("run %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, run_seed, period_ns, RING_PERIOD_NS);
        setup_done = 1'b1;
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    initial begin
        #(RING_PHASE_NS);
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog at %0t", $realtime);
        $finish;
    end

    initial begin
        wait (setup_done);
        run_program();
    end

endmodule
