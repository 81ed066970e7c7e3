# Placement start hook of the compact level

source flow/lp/place_start.tcl
