# ============================================================================
# m2l_eco1_drop_spec_tt.toml  Drop of release 1.1 at TT, specification SRAM power
# ============================================================================
# An analysis, not a sign-off: run with --only power,ir and an --out of its
# own. The macro views carry no power (grade/sram_views.py), so each macro
# carries exactly the specification's power from the limits.
include  = "signoff/m2l.limits.toml"
design   = "build/eco1/src/design.json"
patience = 4
name     = "m2l_eco1_drop_spec_tt"

[vars]
results = "build/flow/results/asap7/m2l/eco1"
views   = "build/m2l_1100/sram_views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
lib   = "$views/fakeram_256x128.lib"
model = ["build/eco1/src/sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "$views/fakeregfile_128x64.lib"
model = ["build/eco1/src/sim/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = "$views/fakeregfile_64x64.lib"
model = ["build/eco1/src/sim/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/m2l_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/m2l_shift.sdc"]

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
# The typical corner (TT, 0.70 V), as the sign-off judges it
[power]
workload = "test=workload"
# Feed points of the bump plan, as for release 1.0 (scripts/power_sources.tcl)
sources.VDD = [["M9", 20.980, 9.265], ["M9", 69.580, 9.265], ["M9", 118.180, 9.265], ["M9", 20.980, 59.265], ["M9", 69.580, 59.265], ["M9", 118.180, 59.265], ["M9", 20.980, 109.265], ["M9", 69.580, 109.265], ["M9", 118.180, 109.265]]
sources.VSS = [["M9", 45.280, 9.265], ["M9", 93.880, 9.265], ["M9", 147.880, 9.265], ["M9", 45.280, 59.265], ["M9", 93.880, 59.265], ["M9", 147.880, 59.265], ["M9", 45.280, 109.265], ["M9", 93.880, 109.265], ["M9", 147.880, 109.265]]
