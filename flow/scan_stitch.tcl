# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the chains from the scan input ports: the last one is the APB clock's
set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$scan_inputs - 1}]
set config_chain [expr {$scan_inputs - 1}]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order by a snake over the core in bands of 5.4 um, so that neighbours in a chain are close
set band [expr {round(5.4 * $dbu)}]
proc snake_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
# Sort along the band first and by band last. lsort is stable, so the last sort gives the main order.
proc snake_sort {insts band} {
  set keyed [lmap inst $insts { list {*}[snake_key $inst $band] $inst }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Sort the scan flops by clock domain
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { lappend core_flops $inst }
    apb_pclk { lappend config_flops $inst }
    default { error "scan: [$inst getName] has no clock from a port" }
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $config_flops] on apb_pclk"

# Cut the core snake into equal chains; the configuration domain is one chain
set chains {}
set core_flops [snake_sort $core_flops $band]
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
dict set chains $config_chain [snake_sort $config_flops $band]

# Move a synchronizer's first stage away from the end of a chain, so that no capture
# at scan_out sees a metastable flop
proc is_first_stage {inst} { string match {*_sync.meta*} [$inst getName] }
dict for {chain flops} $chains {
  set last [expr {[llength $flops] - 1}]
  set swap $last
  while {$swap > 0 && [is_first_stage [lindex $flops $swap]]} { incr swap -1 }
  if {$swap != $last} {
    set moved [lindex $flops $swap]
    set flops [lreplace $flops $swap $swap [lindex $flops $last]]
    dict set chains $chain [lreplace $flops $last $last $moved]
  }
}

# Connect each chain from scan_in through SI and QN to scan_out; chains invert at every flop
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
dict for {chain flops} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
      $output connect $previous
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  puts "scan: chain $chain holds [llength $flops] flops, ends on [[lindex $flops end] getName]"
}

# Buffer scan_en as a tree: leaves of 32 pins, branches of 24 leaves, one root
proc place_buffer {block master name sinks input_net} {
  set xs 0
  set ys 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  return [$buffer findITerm A]
}
set scan_enable [$block findNet scan_en]
set by_inst {}
foreach term [$scan_enable getITerms] {
  if {[$term isInputSignal]} { dict set by_inst [$term getInst] $term }
}
set sinks [lmap inst [snake_sort [dict keys $by_inst] $band] { dict get $by_inst $inst }]
set leaves {}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set first 0} {$first < [llength $sinks]} {incr first 32} {
  lappend leaves [place_buffer $block $leaf_master scan_enable_leaf_[llength $leaves] \
    [lrange $sinks $first [expr {$first + 31}]] $scan_enable]
}
set branches {}
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
for {set first 0} {$first < [llength $leaves]} {incr first 24} {
  lappend branches [place_buffer $block $branch_master scan_enable_branch_[llength $branches] \
    [lrange $leaves $first [expr {$first + 23}]] $scan_enable]
}
place_buffer $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_root $branches $scan_enable
puts "scan: scan_en drives [llength $sinks] pins through [llength $leaves] leaves and [llength $branches] branches"
