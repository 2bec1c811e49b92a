# ============================================================================
# m2l_flow.sdc  Flow constraints: functional mode with scan_en free
# ============================================================================

# The flow repairs timing in one mode, and the functional constraints hold
# scan_en at 0, so the scan inputs of every flop would get no hold repair and
# the shift mode would fail hold at sign-off. The flow therefore reads the
# functional constraints and frees scan_en, so that the functional data paths
# and the shift paths into SI are both timed at the 1.0 ns clock. Sign-off
# keeps its two modes, each with its own case analysis on scan_en.
source [file join [file dirname [file normalize [info script]]] m2l_func.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is left free in the flow only, so that shift paths are repaired too.
unset_case_analysis [get_ports scan_en]

# Paths from scan_en are bounded for setup at the 10 ns shift period, where
# the shift mode times them, rather than at the 1.0 ns clock. Their hold is
# checked as the shift mode checks it, from a minimum input delay of 0 at the
# mean clock arrival, so the tree to its 4,300 loads gets hold repair.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
