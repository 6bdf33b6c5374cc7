# Kermanshah-TPG tile partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                      # twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 1.5                  # the tile's share of the 2.5% static drop per rail

[routing]
top_layer = "Metal4"               # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"        # tile grid on Metal5

[[timing.clock]]
name = "clk_tp"
modes = ["func"]
period_ns = 6.666                  # 150 MHz
uncertainty_ns = [0.05, 0.2]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]
