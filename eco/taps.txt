# Nets of the release 1.0 netlist that eco/edits.tcl taps: net, polarity, signal
_012974_ true reg_address[7:3] == 0
_012596_ true reg_address[0]
_012597_ true reg_address[1]
_012598_ true reg_address[2]
_012976_ true reg_address > 6
_010315_ inverted reg_valid
_025215_ true reg_valid & reg_write
_000417_ inverted reg_write_data[0]
_000418_ inverted reg_write_data[1]
_014248_ true alarm
_010319_ inverted alarm_seen
_009787_ inverted throttle_enable
net11454 true droop_code >= threshold
net6567 true core reset
_025369_ true next state of u_ring.u_cdc.result_data[0]$_DFFE_PP_
_025373_ true next state of u_ring.u_cdc.result_data[1]$_DFFE_PP_
