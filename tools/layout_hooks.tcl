# Layout tool hooks

# Try an edit, then keep or undo it
proc try_begin {} {
    begin_trial
}

proc try_keep {} {
    end_trial -keep
}

proc try_undo {} {
    end_trial -undo
}

# Bound the clock trees
# The tree builder spends skew on data paths unless -max_skew bounds it, and aims its
# leaves at the libraries' slew unless -max_slew sets one. 0.2 ns at the slow corner
# keeps register clock pins under the 0.15 ns that the typical corner allows.
# -no_tree_balance stops the builder from delaying a whole tree to spare hold buffers
# between trees (CTS-0957, 0.235 ns on one FFT gate copy's tree), since the tree stage
# balances the groups with its own delay cells and hold repair follows.
set clock_tree_options {-max_slew 0.2 -max_skew 0.3 -no_tree_balance}

# Check a routed layout
proc layout_is_routed {} {
    return [design_is_routed]
}

proc wiring_faults {} {
    return [check_wiring]
}

proc route_markers {report} {
    detailed_route -check_only -output_drc $report
    return [detailed_route_num_drvs]
}

# Route globally and count the overflow
# The router reports tracks over the adjusted capacity as an INFO line and carries on.
proc global_route_overflow {args} {
    tee -variable log [list global_route {*}$args]
    set overflow 0
    regexp {(\d+) gcell edges exceed the (?:adjusted )?capacity by (\d+) tracks} $log -> edges overflow
    return $overflow
}

# Repair ports under case analysis too
# scan_mode is held at 0 in the functional mode, and its net would keep all its loads.
set repair_design_options {-case_ports}

# Estimate wires by the extraction rules
# Placement and global-route estimates then follow the extracted clock trees.
proc estimate_with_rules {rules} {
    set_extraction_rules_file $rules
}
