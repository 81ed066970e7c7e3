# Clock stage with commands and options that OpenROAD lacks

# Build the trees with an option that OpenROAD's tree builder does not take
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_SL -skew_bound 40

# Even out the trees with a command that OpenROAD does not have
even_out_clock_tree -skew_bound 40

# Route with an option that no tool has
detailed_route -output_drc route_drc.rpt -no_such_option 1

# Report the trees from a proc whose quote is never closed
proc report_trees {} {
  puts "clock trees built
}
report_trees
