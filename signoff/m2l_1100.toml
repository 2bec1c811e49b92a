# ============================================================================
# m2l_1100.toml  Sign-off configuration of the 1.1 GHz grade
# ============================================================================
include  = "signoff/m2l_1100.limits.toml"
name     = "m2l_1100"
design   = "$copy/design.json"
patience = 4

# The grade's layout is the routed 1.1 block of make signoff after the swap
# round (grade/eco_round.tcl). The netlist of synthesis stays the 1.1
# resynthesized one, so that equivalence proves the round's netlist against
# it; the database and GDS name the round's results through a variable of
# their own, so that -D round=build/flow/results/asap7/m2l/eco1 times the
# start (design review finding H3).
[vars]
copy    = "build/m2l_1100/src"
views   = "build/m2l_1100/sram_views"
results = "build/flow/results/asap7/m2l/eco1"
round   = "build/flow/results/asap7/m2l/grade1100"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$round/6_final.odb"
gds   = "$round/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The views carry no power of their own (grade/sram_views.py), so each macro
# carries exactly the specification's power from the limits.
[[macro]]
name  = "fakeram_256x128"
lib   = "$views/fakeram_256x128.lib"
model = ["$copy/sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "$views/fakeregfile_128x64.lib"
model = ["$copy/sim/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = "$views/fakeregfile_64x64.lib"
model = ["$copy/sim/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$copy/constraints/m2l_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$copy/constraints/m2l_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the 1.1 ECO appends its flops to the pclk chain; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
modes  = ["func", "shift"]
reason = "core reset input, synchronized by two stages in clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_register_reset_sync.stage1"]
modes  = ["func", "shift"]
reason = "register reset input, synchronized by two stages in pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_status_sync.acknowledge"]
reason = "status handshake toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.snapshot_*"]
reason = "status snapshot, held from the acknowledge toggle until the next request, captured by pclk when the synchronized acknowledge matches the request; STEP_MATCH compares the delivered count in that same capture"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
# Feed points of the bump plan, as for release 1.0 (scripts/power_sources.tcl)
sources.VDD = [["M9", 20.980, 9.265], ["M9", 69.580, 9.265], ["M9", 118.180, 9.265], ["M9", 20.980, 59.265], ["M9", 69.580, 59.265], ["M9", 118.180, 59.265], ["M9", 20.980, 109.265], ["M9", 69.580, 109.265], ["M9", 118.180, 109.265]]
sources.VSS = [["M9", 45.280, 9.265], ["M9", 93.880, 9.265], ["M9", 147.880, 9.265], ["M9", 45.280, 59.265], ["M9", 93.880, 59.265], ["M9", 147.880, 59.265], ["M9", 45.280, 109.265], ["M9", 93.880, 109.265], ["M9", 147.880, 109.265]]

# ----------------------------------------------------------------------------
# Swap round goals
# ----------------------------------------------------------------------------
# From the trial round of run 29 (161 cells resized, none added, no net
# rerouted), with 10 % on the swaps, whose choice follows the extracted
# slack, and none on cells added or nets rerouted, since the round adds no
# cell and runs no router.
[[goal]]
figure = "cells_resized"
max    = 177

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ----------------------------------------------------------------------------
# Frozen 1.1 database
# ----------------------------------------------------------------------------
# A Vt swap keeps its cell's place, pins and wires, so every key of the plan
# holds without exceptions (m2l 1.1 GHz Speed Grade Plan, section 5).
[frozen]
start  = "$results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9"]
