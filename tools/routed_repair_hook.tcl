# Repair on extracted wires

# laypnr repairs a routed design in rounds: extract, repair, route the touched nets, extract again, and it takes
# back a round that loses. The hold margin is the flow's, and the setup margin the level's (none where it sets none).
set routed_setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0}]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
