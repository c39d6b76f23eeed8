# Wire estimates from the extraction rules

# laypnr estimates by set_layer_rc alone unless it is given the rules file, after which placement, the tree and
# the global routes foretell the extracted wires.
set_extraction_rules_file $::platform/rcx_patterns.rules
