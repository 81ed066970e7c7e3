# Nets of the release 1.2 netlist that eco/edits2.tcl taps: net, polarity, signal
_032794_ true THROTTLE write
_032653_ true THROTTLE held
_025210_ inverted reg_address == 2
_010315_ inverted reg_valid
_009192_ inverted alarm
_032820_ true next state of u_throttle.alarm$_SDFF_PP0_
_033059_ true next state of u_ring.u_cdc.result_data[17]$_DFFE_PP_
_000512_ inverted register u_ring.line_data[1][1]
_013189_ true enable of u_ring.frame_data[16] with u_ring.line_data[1][0]
net4458 true enable of u_ring.request_data[16] with u_ring.frame_data[16]
net3722 true enable of u_ring.u_cdc.reg_write_data[16] with u_ring.request_data[16]
