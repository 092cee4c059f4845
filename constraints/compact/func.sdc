# Chebec-RSU compact derivative functional mode

# Start from A0's constraints
source [file join [file dirname [file normalize [info script]]] .. func.sdc]

# Hold margin and data transition of the derivative
# The derivative is laid out after the reliability review of first silicon, so it reads hold with
# 10 ps of uncertainty and data transition at 110 ps from its first run. Setup uncertainty and the clock
# limit stay as in A0.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
set_max_transition -clock_path 80 [all_clocks]
