# Chebec-RSU scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Mode
# Hold the scan controls high so that only shift paths are timed; scan_mode also bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# Both resets stay released while the chains shift, since with scan_mode they reach every flop's reset at once.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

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
set core_inputs [get_ports {rst_n scan_en scan_mode trv_* cmd_* mem_*} -filter "direction == input"]
set core_outputs [get_ports {trv_* cmd_* mem_*} -filter "direction == output"]
set config_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $config_chain} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Configuration clock ports
set config [at_mean_arrival apb_pclk]
set config_inputs [get_ports [list apb_presetn apb_psel apb_penable apb_pwrite apb_paddr\[*\] apb_pwdata\[*\] "scan_in\[$config_chain\]"]]
set config_outputs [get_ports [list apb_prdata\[*\] apb_pready apb_pslverr "scan_out\[$config_chain\]"]]
set_input_delay {*}$config -max 5000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 5000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# Clock domain crossings
# Chains never cross domains, and the tester's clocks keep no phase: bound the functional crossings
# to one shift period, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same bound from apb_pclk to clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same holds for the other direction.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
