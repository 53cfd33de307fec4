kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["cell_front_*", "cell_back_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["seed_valid", "seed_data"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["seed_ready", "result_valid", "result_data"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_load"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_frame_latency_cycles"
max = 900

[[goal]]
figure = "bench_engines"
min = 6
max = 8

[[goal]]
figure = "seeds_per_engine_frame"
value = "bench_results_per_frame / bench_engines"
min = 2.0

# outline at RTL freeze: synthesized cells (5,638 um2) and SRAMs (2,247 um2) at 50%
# utilization, 1.5:1, with the 2.16 um die margin on every side
[[goal]]
figure = "die_area_um2"
max = 16900
