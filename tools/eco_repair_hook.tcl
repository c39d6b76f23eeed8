# Repair of an ECO on extracted wires

# As the release's routed repair, with the ECO's setup margin; released cells and their nets are held by then.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
