# Clock stage with a tool named in the recipe

build/flow/clock_tree.odb: flow/clock_tree.tcl
	treetool -exit flow/clock_tree.tcl > build/flow/logs/clock_tree.log
