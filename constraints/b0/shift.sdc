# Chebec-RSU B0 scan shift mode

# Start from A0's constraints
source [file join [file dirname [file normalize [info script]]] .. shift.sdc]

# Raise the hold margin and tighten data transition
# B0 reads hold with 10 ps of uncertainty and data transition at 110 ps. Setup uncertainty and the clock limit stay.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
set_max_transition -clock_path 80 [all_clocks]
