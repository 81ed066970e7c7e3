# Placement hook of the compact level

source flow/lp/place.tcl
