# A routed layout's database from its DEF, for a stage whose own session writes DEF alone

foreach name {LEF_FILES DB_DEF DB_OUT} {
  if {![info exists ::env($name)]} { error "db: $name is not set" }
}
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DB_DEF)
write_db $::env(DB_OUT)
puts "db: wrote $::env(DB_OUT) from $::env(DB_DEF)"
