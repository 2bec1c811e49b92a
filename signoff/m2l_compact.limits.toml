# m2l_compact: the m2l block of release 1.1 in a 9.8 % smaller outline, flat ASAP7
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop on each rail

[timing]
max_delay_ns = 1.0                   # crossings and asynchronous inputs

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# The specification's SRAM power for the drop analysis is each macro's whole
# power, so the macro views named in the configuration carry none of their own.
[power]
corner = "SS"                        # the sign-off corner, 0.63 V
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

# Throughput: cycles per offset step, sustained workload over 40 steps
[[goal]]
figure = "bench_step_cycles"
max = 1050

# Outline of the derivative: 1.4:1 at 60 % starting utilization of the
# frozen cell and macro area (die 157.464 x 112.590 um)
[[goal]]
figure = "die_area_um2"
min = 17728
max = 17730
