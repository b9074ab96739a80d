# ----------------------------------------------------------------------
# pennar_jma_func.sdc   Functional-mode constraints of pennar_jma
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

# The core clock's period. A speed grade of the block sets its own period
# in JMA_CLK_PERIOD_PS, which the flow and the sign-off configuration of
# that grade pass in; every other constraint stays as here.
if {[info exists ::env(JMA_CLK_PERIOD_PS)] && $::env(JMA_CLK_PERIOD_PS) ne ""} {
  set clk_period $::env(JMA_CLK_PERIOD_PS)
} else {
  set clk_period 709
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------
# Port clock
# ----------------------------------------------------------------------

set reg_clk_period 5000

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [get_clocks reg_clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at one corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x21 */fakeram7_64x28 */fakeram7_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x21 */fakeram7_64x28 */fakeram7_128x64}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable is tied low by the tester in functional operation; shift mode
# times it as a port. The layout stages after the tree leave it free, since
# the always-enabled tap gates take its inverse as their enable, and a held
# enable would stop the timer's clock there. Shift paths then get hold
# repair too.
if {![info exists ::flow_scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Tap stream (clk, equalizer array on the west)
# ----------------------------------------------------------------------

set tap_inputs  [get_ports {tap_valid tap_last tap_sc[*] tap_data[*]}]
set tap_outputs [get_ports tap_ready]
set core_edge   [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max 285 $tap_inputs
set_input_delay  {*}$core_edge -min 0   $tap_inputs
set_output_delay {*}$core_edge -max 285 $tap_outputs
set_output_delay {*}$core_edge -min 0   $tap_outputs

# ----------------------------------------------------------------------
# Result stream (clk, performance monitor across the die)
# ----------------------------------------------------------------------

set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]

set_input_delay  {*}$core_edge -max 355 $result_inputs
set_input_delay  {*}$core_edge -min 0   $result_inputs
set_output_delay {*}$core_edge -max 355 $result_outputs
set_output_delay {*}$core_edge -min 0   $result_outputs

# ----------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------

set port_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set port_edge    [at_mean_arrival reg_clk]

set_input_delay  {*}$port_edge -max 2250 $port_inputs
set_input_delay  {*}$port_edge -min 0    $port_inputs
set_output_delay {*}$port_edge -max 2250 $port_outputs
set_output_delay {*}$port_edge -min 0    $port_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on reg_clk
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_port_inputs  [get_ports {scan_in[15]}]

set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_port_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$core_edge -max 3000 $scan_core_inputs
set_input_delay  {*}$core_edge -min 0    $scan_core_inputs
set_output_delay {*}$core_edge -max 3000 $scan_core_outputs
set_output_delay {*}$core_edge -min 0    $scan_core_outputs
set_input_delay  {*}$port_edge -max 3000 $scan_port_inputs
set_input_delay  {*}$port_edge -min 0    $scan_port_inputs
set_output_delay {*}$port_edge -max 3000 $scan_port_outputs
set_output_delay {*}$port_edge -min 0    $scan_port_outputs

# Chain heads select nothing while scan_en is low, and shift mode times
# their setup. Hold stays timed, since it does not follow the period and
# the layout stages repair it here with scan_en free.
set_false_path -setup -from [concat $scan_core_inputs $scan_port_inputs]

# Chain ends are observed only while shifting, and shift mode times them
set_false_path -to [concat $scan_core_outputs $scan_port_outputs]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and feed only the first stage of their
# two-flop reset synchronizers
set reset_inputs [get_ports {rst_n reg_rst_n}]

# Reset pin to synchronizer wire bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs

# Reset pins have no hold relation to either clock
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------

# Only the register access crosses. Request and acknowledge pass two-flop
# synchronizers, and address, write data, direction and read data are held
# stable in their source domain for the whole handshake.

# Port to core crossings bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Port to core crossings have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Core to port crossings bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Core to port crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
