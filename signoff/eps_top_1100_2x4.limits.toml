# Edge pulse synthesizer, top level, 1.1 GHz grade in two rows of four tiles: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; the tiles hold 0.5%

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_128x64 = 2.5, fakeram_32x46 = 1.2 }

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Descriptor link
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Sample-domain reset, released by the chip's synchronizer with the link's budget
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# DAC sample bus
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port at the ring's budget for the same 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at the block's edge, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput and fixed latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline: two rows of four tiles, about 1.5:1, the central column at 52%, no larger than the grade's die
[[goal]]
figure = "die_area_um2"
max = 43087.75
