# Parasitic extraction

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the routed layout
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Give the vias their resistance
# The technology LEF has none, so take the platform's figures (ohms a cut).
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
# ASAP7 has one set of rules, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
