# Stage run from an edited copy of the shared script

bad-place:
	sed 's/set rows 500/set rows 466/' flow/floorplan.tcl | $(LAYOUT) -exit /dev/stdin
