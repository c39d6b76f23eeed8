# Repair on extracted wires

# laypnr repairs a routed design in rounds: extract, repair, route the touched nets, extract again, and it takes
# back a round that loses. The hold margin is the flow's.
repair_routed_timing -hold_margin $::hold_margin -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
