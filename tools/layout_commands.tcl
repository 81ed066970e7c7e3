# Layout tool commands beyond OpenROAD

# Make the die, the core and its rows from a row and site count
proc make_core_rows {site rows sites core_space} {
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Build the clock trees within a skew and slew bound
proc build_clock_trees {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_skew $max_skew -max_slew $max_slew -apply_ndr none
}

# Even out the standing clock trees within the same bounds
proc balance_clock_trees {max_skew max_slew} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}

# Keep a net on a range of routing layers
proc keep_net_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Route in detail, stopping after a time limit in seconds
proc route_in_detail {drc_report bottom_layer top_layer seconds} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $seconds
}
