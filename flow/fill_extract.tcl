# Extraction of a filled level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# Give the cuts the resistances that sign-off's extraction takes, since the rules hold none
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The extractor leaves fill out, so hand each fill shape to the ground net as a special wire. Grounded fill gives
# every neighbouring wire at least the capacitance that floating fill would, which bounds setup, while hold is read
# without fill as sign-off reads it.
set fills [$block getFills]
if {$::env(FILL_GROUNDED)} {
  if {![llength $fills]} { error "fill_extract: $::env(FILL_DEF) holds no fill" }
  set ground [odb::dbSWire_create [$block findNet $::env(FILL_GROUND_NET)] ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  }
  puts "fill_extract: [llength $fills] fill shapes joined to $::env(FILL_GROUND_NET)"
} else {
  puts "fill_extract: [llength $fills] fill shapes left out"
}

# Extract and write the wires at nominal capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
write_spef $::env(FILL_SPEF)
puts "fill_extract: wrote $::env(FILL_SPEF)"
