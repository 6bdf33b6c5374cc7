# Kermanshah-TPG block top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the planned 28,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 2.5% static drop per rail

[routing]
top_layer = "Metal5"               # top signals up to Metal5
top_supply_layer = "TopMetal2"     # top grid on TopMetal1 and TopMetal2

[[timing.clock]]
name = "clk_tp"
modes = ["func", "capture"]
period_ns = 6.666                  # 150 MHz, capture at the functional clocks
uncertainty_ns = [0.05, 0.2]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk_tp
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["link_*"]                  # west edge
modes = ["func", "capture", "shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["stream_*"]                # east edge
modes = ["func", "capture", "shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["apb_*"]                   # south edge, on pclk
modes = ["func", "capture", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]                  # south edge
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_frame_cycles"      # FIGURE frame_cycles: mean cycles per output frame, sustained workload
max = 4.0

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: worst frame, latest link's marker in to last tower word out
max = 24

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 5,704,827 um2 from the 70% tile and 62% top utilizations
max = 5705000                      # a reshaped outline keeps at most this area
