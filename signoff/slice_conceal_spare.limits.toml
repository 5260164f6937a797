# Slice-loss concealment engine, spare-cell revision of the memory BIST
# derivative: the BIST derivative's limits (the specification's final limits,
# the same outline, and its bound on workload power), with its ports, pins,
# pin order and outline kept.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000, a ceiling for synthesis

# Corners: setup at the slow corner, hold also at the fast one
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.0                  # core nets, final limit

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.06, 0.25]

# Port budgets, functional mode
[[timing.port]]
name = ["mf_*"]
modes = ["func"]
input_ns = [0.0, 3.3]              # reconstruction core
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 3.8]              # frame-store AXI4
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["tok_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 4.6]              # link tokens and release
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]              # register port, of its 20 ns period
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_conceal_cycles_per_mb"
max = 64

[[goal]]
figure = "bench_vector_latency_cycles"
max = 13

[[goal]]
figure = "bench_map_cycles_per_mb"
max = 4

[[goal]]
figure = "lost_picture_ms"         # a wholly lost picture at the signed-off period
value = "bench_conceal_cycles_per_mb * 3600 * period_ns / 1000000"
max = 2.0

# Outline fixed at RTL freeze: a 4:1 strip, 4,324.80 x 1,092.42 um die, from
# the placed area at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 4724000
max = 4725000

# Power on the whole sustained workload run of the bench, at the typical
# corner and the signed-off period, with no memory test started: the
# low-power derivative's bound of at most 50.0 mW.
[power]
mode = "func"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 50.0

# The spare-cell revision replaces the memory BIST derivative in the chip: it
# keeps that derivative's ports, pin shapes and places, pin order and outline.
# The project's configuration gives the start (the BIST derivative's routed
# layout) and the reason.
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
