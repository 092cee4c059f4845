# Slew repair

# Repair slew, load and fanout, with buffers alone where the settings ask for it
# The delay cells that hold repair is given are slow, and a slew repair that may take them strings them
# along data paths, which cost one derivative run 400 ps of setup slack on the global routes.
proc repair_slew {slew_margin cap_margin} {
  set buffers_only [info exists ::env(SLEW_BUFFERS_ONLY)]
  if {$buffers_only} { set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L] }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$buffers_only} { unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L] }
}

# Relax the data transition limit for setup repair where the settings ask for it
# Setup repair keeps every cell that it sizes or adds within the limit, and at 110 ps it bought
# speed with far more cells than at 150 ps. Repair then runs in two parts: slew and setup under the
# relaxed limit, and the design's own limit repaired after setup.
proc relax_transition {slew_margin cap_margin} {
  if {![info exists ::env(RELAX_MAX_TRANSITION)]} {
    repair_slew $slew_margin $cap_margin
    return
  }
  set_max_transition $::env(RELAX_MAX_TRANSITION) [current_design]
  repair_slew $::env(RELAX_SLEW_MARGIN) $cap_margin
}

proc restore_transition {slew_margin cap_margin setup_margin} {
  if {![info exists ::env(RELAX_MAX_TRANSITION)]} return
  set_max_transition $::env(MAX_TRANSITION) [current_design]
  repair_slew $slew_margin $cap_margin
  # Repair setup again, since the buffers just added lie on paths that setup repair had closed
  repair_timing -setup -setup_margin $setup_margin
}
