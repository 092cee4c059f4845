# Chebec-RSU layout setup

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Read the slow corner
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Keep repairs off the cells that crowd the tracks, and off flops and clock gates
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# Find the macros of one bank by instance name
proc bank_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_(stack|ray|state)\.} [$inst getName] -> bank role]} {
      dict set found $bank $role $inst
    }
  }
  return $found
}
