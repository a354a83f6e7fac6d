# Edge pulse synthesizer, sample-slice tile, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the tile's estimate of 24,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% per rail; the top holds 2.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"        # tiles use M1 to M5 only

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at the grade's RTL freeze: 54.000 x 75.6 um, the cells at 58% of the core
[[goal]]
figure = "die_area_um2"
max = 4082.41
