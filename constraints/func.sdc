# Chebec-RSU functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Mode
# Hold the scan controls low so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Core clock ports
set core [at_mean_arrival clk]

# Traversal ports
set trv_inputs [get_ports -filter "direction == input" trv_*]
set trv_outputs [get_ports -filter "direction == output" trv_*]
set_input_delay {*}$core -max 330 $trv_inputs
set_input_delay {*}$core -min 0 $trv_inputs
set_output_delay {*}$core -max 330 $trv_outputs
set_output_delay {*}$core -min 0 $trv_outputs

# Command ports
set cmd_inputs [get_ports -filter "direction == input" cmd_*]
set cmd_outputs [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core -max 330 $cmd_inputs
set_input_delay {*}$core -min 0 $cmd_inputs
set_output_delay {*}$core -max 330 $cmd_outputs
set_output_delay {*}$core -min 0 $cmd_outputs

# Memory ports
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 470 $mem_inputs
set_input_delay {*}$core -min 0 $mem_inputs
set_output_delay {*}$core -max 470 $mem_outputs
set_output_delay {*}$core -min 0 $mem_outputs

# Scan ports of the core chains
set scan_core_inputs [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
set config_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $config_chain} {incr chain} {
  lappend scan_core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 471.5 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 471.5 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# Configuration clock ports
set config [at_mean_arrival apb_pclk]

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$config -max 2000 $apb_inputs
set_input_delay {*}$config -min 0 $apb_inputs
set_output_delay {*}$config -max 2000 $apb_outputs
set_output_delay {*}$config -min 0 $apb_outputs

# Scan ports of the configuration chain
set_input_delay {*}$config -max 2500 [get_ports "scan_in\[$config_chain\]"]
set_input_delay {*}$config -min 0 [get_ports "scan_in\[$config_chain\]"]
set_output_delay {*}$config -max 2500 [get_ports "scan_out\[$config_chain\]"]
set_output_delay {*}$config -min 0 [get_ports "scan_out\[$config_chain\]"]

# Resets
# rst_n asserts asynchronously and reaches only its two synchronizers and the ready and take gates
# behind them: bound it to one core period, since release is resynchronized.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# apb_presetn likewise, bounded to one APB period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_presetn]
# Reset assertion has no hold requirement, because release is resynchronized.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Clock domain crossings
# Status crosses to apb_pclk by request and acknowledge with held data: bound each path to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Configuration crosses to clk the same way, bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same holds for the other direction.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
