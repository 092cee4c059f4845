# Standard cells of a layout by class

foreach name {CELL_CLASSES_DB CELL_CLASSES_OUT} {
  if {![info exists ::env($name)]} {
    puts "cell_classes: $name is not set"
    exit 1
  }
}
set database $::env(CELL_CLASSES_DB)
if {![file exists $database]} {
  puts "cell_classes: missing $database"
  exit 1
}

# Read a database, or a DEF over the kit's LEF
if {[file extension $database] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classes in the order of the table, and whether the cells count as placed logic. Placed logic is
# every instance whose LEF class is plain CORE, which is what the flow's own cell count takes.
set classes {
  synthesis    1 "logic from synthesis"
  clock_gates  1 "clock gates"
  ports        1 "port buffers"
  scan         1 "scan enable tree"
  clock_tree   1 "clock tree buffers"
  repair       1 "setup and slew repair"
  hold         1 "hold cells"
  taps         0 "taps and end caps"
  ties         0 "tie cells"
  decap        0 "decap"
  fill         0 "fill"
}

# Name the class of one instance, or give {} where no rule fits
# Layout steps name their cells by prefix and use buffers, inverters or delay cells, except setup
# repair's remapped gates. Synthesis names its cells _N_ or by the RTL's hierarchy.
set buffer_masters {^(BUF|HB[0-9]|INV|CKINV)}
proc classify {name master type} {
  global buffer_masters
  switch -- $type {
    CORE_SPACER {
      if {![string match FILLER* $name]} { return {} }
      if {[string match DECAP* $master]} { return decap }
      if {[string match FILLER* $master]} { return fill }
      return {}
    }
    CORE_WELLTAP {
      if {[regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name]} { return taps }
      return {}
    }
    CORE_TIEHIGH - CORE_TIELOW { return ties }
    CORE {}
    default { return {} }
  }
  if {[string match ICG* $master]} {
    if {[regexp {^clockgate\$_\d+$} $name] || [string match *.u_cell $name]} { return clock_gates }
    return {}
  }
  set buffer [regexp $buffer_masters $master]
  if {[regexp {^(input|output|port_buffer)\d+$} $name]} { return [expr {$buffer ? "ports" : ""}] }
  if {[regexp {^scan_enable_(root|branch_\d+|leaf_\d+)$} $name]} { return [expr {$buffer ? "scan" : ""}] }
  if {[regexp {^(clkbuf_\S+|macro_clock_[a-z_]+\d*|port_clock_delay\d*)$} $name]} {
    return [expr {$buffer ? "clock_tree" : ""}]
  }
  if {[regexp {^(rebuffer|load_slew|split|wire)\d+$} $name]} { return [expr {$buffer ? "repair" : ""}] }
  if {[regexp {^remap\d+$} $name]} { return repair }
  if {[regexp {^(hold|b0_hold|eco_hold)\d+$} $name]} { return [expr {$buffer ? "hold" : ""}] }
  if {[regexp {^_\d+_$} $name] || [string first . $name] >= 0} { return synthesis }
  return {}
}

# Count every instance
puts "cell_classes: reading [llength [$block getInsts]] instances of $database"
set counts [dict create]
set areas [dict create]
foreach {class in_total label} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set class [classify [$inst getName] [$master getName] [$master getType]]
  if {$class eq ""} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Stop on any instance that fits no class
if {[llength $unknown]} {
  puts "cell_classes: [llength $unknown] instances fit no class, such as [join [lrange $unknown 0 4] {, }]"
  exit 1
}

# Write the table
set report [open $::env(CELL_CLASSES_OUT) w]
puts $report "# Standard cells of [file tail $database] by class, written by scripts/cell_classes.tcl"
puts $report [format "%-24s %8s %10s  %s" class cells area_um2 "placed logic"]
set total 0
set total_area 0.0
foreach {class in_total label} $classes {
  set line [format "%-24s %8d %10.1f  %s" $label [dict get $counts $class] [dict get $areas $class] \
    [expr {$in_total ? "yes" : "no"}]]
  puts $report $line
  puts "cell_classes: $line"
  if {$in_total} {
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
}
set line [format "%-24s %8d %10.1f" "placed logic" $total $total_area]
puts $report $line
puts $report [format "%-24s %8d" macros $macros]
close $report
puts "cell_classes: $line"
puts "cell_classes: table in $::env(CELL_CLASSES_OUT)"
