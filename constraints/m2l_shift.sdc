# ============================================================================
# m2l_shift.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is left free here, unlike in func. Its buffer tree to every scan
# enable and clock-gate test enable is then timed from its 4.0 ns input budget
# at the 10 ns shift clock, setup and hold, and both the D and SI paths of
# every scan flop are timed. Held at 1, no mode would time that tree.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical view, so they carry 10 % on each side.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operator stream
set_input_delay  {*}$outside -max 4000 [get_ports {op_tdata[*] op_tvalid op_tlast}]
set_input_delay  {*}$outside -min 0    [get_ports {op_tdata[*] op_tvalid op_tlast}]
set_output_delay {*}$outside -max 4000 [get_ports op_tready]
set_output_delay {*}$outside -min 0    [get_ports op_tready]

# Multipole stream
set_input_delay  {*}$outside -max 4000 [get_ports {mp_tdata[*] mp_tvalid mp_tlast}]
set_input_delay  {*}$outside -min 0    [get_ports {mp_tdata[*] mp_tvalid mp_tlast}]
set_output_delay {*}$outside -max 4000 [get_ports mp_tready]
set_output_delay {*}$outside -min 0    [get_ports mp_tready]

# Descriptor
set_input_delay  {*}$outside -max 4000 [get_ports {desc_data[*] desc_valid}]
set_input_delay  {*}$outside -min 0    [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$outside -max 4000 [get_ports desc_ready]
set_output_delay {*}$outside -min 0    [get_ports desc_ready]

# Local-expansion stream
set_input_delay  {*}$outside -max 4000 [get_ports le_tready]
set_input_delay  {*}$outside -min 0    [get_ports le_tready]
set_output_delay {*}$outside -max 4000 [get_ports {le_tdata[*] le_tvalid le_tlast}]
set_output_delay {*}$outside -min 0    [get_ports {le_tdata[*] le_tvalid le_tlast}]

# Scan, clk chains
set_input_delay  {*}$outside -max 4000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# ----------------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------------
set outside [at_mean_arrival pclk]

# APB slave and interrupt
set_input_delay  {*}$outside -max 4000 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$outside -min 0    [get_ports {prdata[*] pready pslverr irq}]

# Scan, pclk chain
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous to clk and enters only the first stage of its
# synchronizer, so it is bounded instead of timed against a clock edge, and
# its hold check against clk has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and enters only the first stage of its
# synchronizer, so it is bounded in the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Status crossing between pclk and clk
# ----------------------------------------------------------------------------
# The status request toggle from the register side enters the first stage of
# its clk synchronizer. The clocks are asynchronous, so the path is bounded and
# has no hold relation.
set request_sync [get_pins u_status_sync/u_request_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# The acknowledge toggle from the core enters the first stage of its pclk
# synchronizer, bounded for the same reason.
set acknowledge_sync [get_pins u_apb/u_acknowledge_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The snapshot registers are loaded together with the acknowledge toggle and
# then stay unchanged until the next request, which pclk sends only after it
# has seen that toggle through two stages. Their paths into pclk registers are
# bounded so that the data arrives well before the toggle, and have no hold
# relation.
set snapshot [get_pins u_status_sync/snapshot_*/CLK]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to [get_clocks pclk]
set_false_path -hold -from $snapshot -to [get_clocks pclk]
