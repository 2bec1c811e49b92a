# ============================================================================
# slack.tcl  Extracted slack of a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(M2L_SLACK_ODB) $::env(M2L_SLACK_SDC)

set ::clock_tree_built 1
read_sdc $::env(M2L_FLOW_SDC)
set_propagated_clock [all_clocks]

# One extraction rule set serves both corners, as in the 1.0 flow.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(M2L_SLACK_REPORT)].spef
write_spef $spef
read_spef $spef

set line [format "%s: setup wns %.1f ps slow, tns %.1f ps; hold wns %.1f ps slow, %.1f ps fast; %d setup and %d hold endpoints failing" \
            $::env(M2L_SLACK_LABEL) \
            [worst_slack -corner slow -max] \
            [total_negative_slack -corner slow -max] \
            [worst_slack -corner slow -min] \
            [worst_slack -corner fast -min] \
            [sta::endpoint_violation_count max] \
            [sta::endpoint_violation_count min]]
puts $line
set report [open $::env(M2L_SLACK_REPORT) w]
puts $report $line
close $report
