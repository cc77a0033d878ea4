# The placer's own commands and options, as procedures that the layout
# scripts call

# Repairs keep the port buffers of the scan step's test clocks.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Extraction rules for the placer's estimates and repairs
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# The tree builder spends skew on timing unless a skew and a sink slew bound it.
proc build_clock_trees {root_buffer buffers max_skew max_slew cluster_size} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
        -max_skew $max_skew -max_sink_slew $max_slew -sink_clustering_size $cluster_size
}

# scan_en and test_mode are under case analysis, which repair leaves
# unbuffered unless told.
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# Repair of a routed design, which reroutes what it changes and extracts
# again between rounds
proc repair_routed {rounds setup_margin hold_margin extraction} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extraction
}
