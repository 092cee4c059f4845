# Netlist of a placed layout

foreach name {NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(NETLIST_DEF)]} {
  puts "netlist: missing $::env(NETLIST_DEF)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: written $::env(NETLIST_OUT)"
