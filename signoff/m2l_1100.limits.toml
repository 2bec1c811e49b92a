# m2l_1100: the 1.1 GHz speed grade of the m2l block, flat ASAP7
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop on each rail

[timing]
max_delay_ns = 0.909                 # crossings and asynchronous inputs

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                    # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["le_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's SRAM power for the drop analysis, scaled from 1.0 to
# 1.1 GHz because it is almost all clock power. It is each macro's whole
# power, so the macro views named in the configuration carry none of their own.
[power]
corner = "SS"                        # the sign-off corner, 0.63 V
macro_mw.fakeram_256x128 = 6.6
macro_mw.fakeregfile_128x64 = 4.4
macro_mw.fakeregfile_64x64 = 3.3

# Throughput: cycles per offset step, sustained workload over 40 steps
[[goal]]
figure = "bench_step_cycles"
max = 1050

# Outline fixed at RTL freeze: 1.4:1 at 54 % starting utilization
# (die 165.888 x 118.530 um)
[[goal]]
figure = "die_area_um2"
min = 19662
max = 19663
