# Hand-off views

set step $::env(HANDOFF_STEP)
set revision $::env(HANDOFF_REVISION)
set stem $::env(HANDOFF_STEM)

proc require {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      puts "handoff: missing input $file"
      exit 1
    }
  }
}

# Check that the abstract obstructs every layer that the layout or its macros use
proc check_abstract {lef} {
  set block [ord::get_db_block]
  set top [$block getMaxRoutingLayer]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set top [expr {max($top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  set needed {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      dict set needed [$layer getName] layout
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
      dict set needed [[$obstruction getTechLayer] getName] [$master getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set needed [[$box getTechLayer] getName] [$master getName] }
      }
    }
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set found {}
  if {[regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
    foreach {-> name} [regexp -all -inline {LAYER (\S+) ;} $section] { lappend found $name }
  }
  set missing {}
  dict for {name user} $needed {
    if {$name ni $found} { lappend missing "$name ($user)" }
  }
  if {[llength $missing]} {
    puts "handoff: $lef has no obstruction on [join $missing {, }]"
    exit 1
  }
  puts "handoff: abstract obstructs [join [lsort [dict keys $needed]] { }]"
}

# Read the clock-to-output of each registered output: late arc, sharpest edge, lightest load
proc clock_to_output {lib} {
  set found {}
  set pin ""
  set file [open $lib]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set output 0
    } elseif {[regexp {direction : output;} $line]} {
      set output 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
      set early 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {[regexp {sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_rise\(} $line] && $pin ne "" && $output && $edge && !$early} {
      gets $file line
      if {![regexp {values\("([-0-9.e]+)} $line -> value]} {
        puts "handoff: unread table of $pin in $lib"
        exit 1
      }
      dict set found $pin $value
    }
  }
  close $file
  return $found
}

# Read an SDC with every SDC that it sources written in, so that it stands alone
proc flatten_sdc {path} {
  set path [file normalize $path]
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
      set target [file normalize [subst [string map [list {[info script]} [list $path]] $argument]]]
      if {[file extension $target] eq ".sdc"} {
        require $target
        lappend result "# [file tail [file dirname $target]]/[file tail $target]" {*}[flatten_sdc $target]
        continue
      }
    }
    lappend result $line
  }
  return $result
}

if {$step eq "constraints"} {
  # Write the mode's constraints as one file, without the input driver for the models
  require $::env(HANDOFF_SDC)
  set lines [flatten_sdc $::env(HANDOFF_SDC)]
  if {[info exists ::env(HANDOFF_NO_DRIVER)]} {
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    puts "handoff: $revision [expr {[llength $lines] - [llength $kept]}] set_driving_cell line left out of $::env(HANDOFF_SDC_OUT)"
    set lines $kept
  }
  if {[lsearch -regexp $lines {^\s*source\s+.*\.sdc}] >= 0} {
    puts "handoff: $::env(HANDOFF_SDC_OUT) still sources an SDC"
    exit 1
  }
  set file [open $::env(HANDOFF_SDC_OUT) w]
  puts $file [join $lines \n]
  close $file
  puts "handoff: $revision constraints in $::env(HANDOFF_SDC_OUT)"
  exit 0
}

if {$step eq "corners"} {
  # Compare the corners' models, which must not share one corner's delays
  foreach corner {ss tt ff} { require ${stem}_$corner.lib }
  foreach corner {ss tt ff} { set delays($corner) [clock_to_output ${stem}_$corner.lib] }
  if {![dict size $delays(ss)]} {
    puts "handoff: ${stem}_ss.lib has no clock-to-output arc"
    exit 1
  }
  set faults 0
  dict for {pin slow} $delays(ss) {
    if {![dict exists $delays(tt) $pin] || ![dict exists $delays(ff) $pin]} {
      if {$faults < 10} { puts "handoff: $pin has no clock-to-output arc at every corner" }
      incr faults
      continue
    }
    set typical [dict get $delays(tt) $pin]
    set fast [dict get $delays(ff) $pin]
    if {!($fast < $typical && $typical < $slow)} {
      if {$faults < 10} { puts "handoff: $pin clock-to-output is $fast ps at FF, $typical at TT and $slow at SS" }
      incr faults
    }
  }
  if {$faults} {
    puts "handoff: $revision models mix corners at $faults outputs"
    exit 1
  }
  foreach corner {ss tt ff} {
    set values [dict values $delays($corner)]
    puts [format "handoff: %s %s clock-to-output %.1f to %.1f ps over %d outputs" $revision $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  exit 0
}

require $::env(HANDOFF_DB)
read_db $::env(HANDOFF_DB)

if {$step eq "abstract"} {
  # Write the abstract
  # Every layer in use is blocked over the whole die, so that the ray core routes over the block on M8 and M9 only.
  write_abstract_lef -bloat_occupied_layers $stem.lef
  check_abstract $stem.lef
  puts "handoff: $revision abstract in $stem.lef"
} elseif {$step eq "check-abstract"} {
  require $stem.lef
  check_abstract $stem.lef
} elseif {$step eq "model"} {
  require [list $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)]

  # Load exactly one corner, so that no other corner's delays reach the model
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner $::env(HANDOFF_CORNER)
  set tag [string toupper $corner]
  define_corners $corner
  foreach flavour {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib

  # Time the routed design on the flow's extraction
  # The parasitics go in ahead of the constraints, so that the port delays find the routed mean clock arrival.
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # Write the timing model
  write_timing_model -corner $corner -library_name chebec_rsu_${revision}_$corner -cell_name chebec_rsu \
    ${stem}_$corner.lib
  puts "handoff: $revision $corner timing model in ${stem}_$corner.lib"
} else {
  puts "handoff: unknown step $step"
  exit 1
}
