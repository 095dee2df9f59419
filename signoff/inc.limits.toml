# Impulse noise canceller macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                       # twice the first estimate of 50,000 placed cells

[timing]
max_delay_ns = 0.889                 # a crossing or an asynchronous input, one core period

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# West stream: FFT flops about 0.5 mm away
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# East stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AHB-Lite on the south edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan shift on the south edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Static drop per rail: the block's share of the chip's 2%, since the top's drop from the bumps
# to the M9 straps adds to it (the top keeps 0.8%)
[limits]
ir_drop_pct = 1.2

[power]
corner = "SS"                        # the targets hold at SS
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the testbench
[[goal]]
figure = "bench_symbol_cycles"
max = 23500

[[goal]]
figure = "bench_latency_cycles"
max = 23000

# Outline at RTL freeze: the 247.212 by 165.51 um die that 53% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 40917

# Power recovery after release 1.0: the standard cells' power on the workload at SS
# (24.75 mW in release 1.0, two thirds of it in flop clock pins) brought down by a quarter
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 18.5
