# Global route hook of the compact level

source flow/lp/global_route.tcl
