# Change request 2, connections of the used spares

# Each row joins a pin to a net: instance, pin, net. A net named eco2_* is new; any other net is
# one of release 1.2's, named as it stands there, and eco/taps2.txt gives the signal that it
# carries.

# THROTTLE bit 17 and its write multiplexer with synchronous reset, by the throttle
set bit_register {
  spare_2_sdfh_1                       D    eco2_stop_disable_next
  spare_2_sdfh_1                       QN   eco2_stop_disable_n
  spare_2_sdfh_1                       CLK  clknet_leaf_85_clk
  spare_2_sdfh_1                       SE   net6496
  spare_2_sdfh_1                       SI   _000345_
  u_barrier.waiting[102]$_DFFE_PP_     SI   eco2_stop_disable_n
  spare_2_inv_1                        A    _032653_
  spare_2_inv_1                        Y    eco2_throttle_hold_n
  spare_2_nor2_1                       A    eco2_throttle_hold_n
  spare_2_nor2_1                       B    eco2_stop_disable_n
  spare_2_nor2_1                       Y    eco2_stop_disable_hold
  spare_2_ao21_1                       A1   _032794_
  spare_2_ao21_1                       A2   eco2_write_data_17
  spare_2_ao21_1                       B    eco2_stop_disable_hold
  spare_2_ao21_1                       Y    eco2_stop_disable_next
}

# Stop register beside the alarm flop
# A gate on the alarm flop's output cost the stop paths some 130 ps at the slow corner, since the
# flop's x1 output then drove three loads 7 um away. A second flop registers the sensor's alarm
# with the bit's next state instead, and drives the alarm's buffer tree toward select and issue as
# the alarm flop did. The SENSOR sample, the EVENTS set and the chain link stay on the alarm flop.
set stop_register {
  spare_57_sdfh_1                      D    eco2_alarm_stop_next
  spare_57_sdfh_1                      QN   eco2_alarm_stop_n
  spare_57_sdfh_1                      CLK  clknet_leaf_89_clk
  spare_57_sdfh_1                      SE   net6220
  spare_57_sdfh_1                      SI   _000175_
  u_issue.live[2]$_SDFF_PP0_           SI   eco2_alarm_stop_n
  spare_57_inv_1                       A    _032820_
  spare_57_inv_1                       Y    eco2_alarm_next_n
  spare_57_nor2_1                      A    eco2_alarm_next_n
  spare_57_nor2_1                      B    eco2_stop_disable_next
  spare_57_nor2_1                      Y    eco2_alarm_stop_next
  rebuffer9228                         A    eco2_alarm_stop_n
  spare_57_inv_2                       A    _009192_
  spare_57_inv_2                       Y    eco2_alarm
  _080948_                             A    eco2_alarm
  eco_alarm_rise_nand                  A    eco2_alarm
  u_issue.op_class[17]$_DFF_P_         SI   _009192_
}

# Read-back into read-data bit 17 ahead of the result register
set read_back {
  spare_0_nor2_1                       A    _025210_
  spare_0_nor2_1                       B    _010315_
  spare_0_nor2_1                       Y    eco2_throttle_read
  spare_0_inv_1                        A    eco2_stop_disable_n
  spare_0_inv_1                        Y    eco2_stop_disable
  spare_0_ao21_1                       A1   eco2_throttle_read
  spare_0_ao21_1                       A2   eco2_stop_disable
  spare_0_ao21_1                       B    _033059_
  spare_0_ao21_1                       Y    eco2_read_data_17
  u_ring.u_cdc.result_data[17]$_DFFE_PP_ D  eco2_read_data_17
}

# Write data bit 17 through the ring node
# Synthesis of release 1.0 dropped write data bits that no register took, so bit 17 needs the
# ring's frame and request registers and the core's capture register, each a spare flop with an
# enable built as (enable or held) and (not enable or data).
set write_data {
  spare_7_sdfh_1                       D    eco2_frame_data_17_next
  spare_7_sdfh_1                       QN   eco2_frame_data_17_n
  spare_7_sdfh_1                       CLK  clknet_leaf_6_ring_clk
  spare_7_sdfh_1                       SE   net6288
  spare_7_sdfh_1                       SI   _000243_
  u_ring.pending$_DFFE_PP_             SI   eco2_frame_data_17_n
  spare_7_inv_1                        A    eco2_frame_data_17_n
  spare_7_inv_1                        Y    eco2_frame_data_17
  spare_7_nand2_1                      A    _013189_
  spare_7_nand2_1                      B    _000512_
  spare_7_nand2_1                      Y    eco2_frame_data_17_take_n
  spare_7_oa21_1                       A1   _013189_
  spare_7_oa21_1                       A2   eco2_frame_data_17
  spare_7_oa21_1                       B    eco2_frame_data_17_take_n
  spare_7_oa21_1                       Y    eco2_frame_data_17_next

  spare_0_sdfh_1                       D    eco2_request_data_17_next
  spare_0_sdfh_1                       QN   eco2_request_data_17_n
  spare_0_sdfh_1                       CLK  clknet_leaf_8_ring_clk
  spare_0_sdfh_1                       SE   net6507
  spare_0_sdfh_1                       SI   _000285_
  u_ring.slot_data[0][31]$_DFFE_PP_    SI   eco2_request_data_17_n
  spare_0_inv_2                        A    eco2_request_data_17_n
  spare_0_inv_2                        Y    eco2_request_data_17
  spare_0_nand2_1                      A    net4458
  spare_0_nand2_1                      B    eco2_frame_data_17_n
  spare_0_nand2_1                      Y    eco2_request_data_17_take_n
  spare_0_oa21_1                       A1   net4458
  spare_0_oa21_1                       A2   eco2_request_data_17
  spare_0_oa21_1                       B    eco2_request_data_17_take_n
  spare_0_oa21_1                       Y    eco2_request_data_17_next

  spare_1_sdfh_1                       D    eco2_write_data_17_next
  spare_1_sdfh_1                       QN   eco2_write_data_17_n
  spare_1_sdfh_1                       CLK  clknet_leaf_53_clk
  spare_1_sdfh_1                       SE   net6508
  spare_1_sdfh_1                       SI   _000315_
  u_ring.u_cdc.result_data[23]$_DFFE_PP_ SI eco2_write_data_17_n
  spare_1_inv_1                        A    eco2_write_data_17_n
  spare_1_inv_1                        Y    eco2_write_data_17
  spare_1_nand2_1                      A    net3722
  spare_1_nand2_1                      B    eco2_request_data_17_n
  spare_1_nand2_1                      Y    eco2_write_data_17_take_n
  spare_1_oa21_1                       A1   net3722
  spare_1_oa21_1                       A2   eco2_write_data_17
  spare_1_oa21_1                       B    eco2_write_data_17_take_n
  spare_1_oa21_1                       Y    eco2_write_data_17_next
}

set eco2_edits [concat $bit_register $stop_register $read_back $write_data]

# Register names of the used spare flops
# The register-level check against the RTL pairs a flop by its instance name or by its output
# net's name, and takes a net of that name as the register's value. A spare flop has only an
# inverted output, so each used flop takes its register's name from the resynthesized netlist.
# The names keep the escaped brackets of the netlist's other bus registers, as the extraction and
# the power analysis look them up that way.
set eco2_renames {
  spare_2_sdfh_1    {u_regs.stop_disable$_SDFF_PP0_}
  spare_57_sdfh_1   {u_throttle.alarm_stop$_SDFF_PP0_}
  spare_7_sdfh_1    {u_ring.frame_data\[17\]$_DFFE_PP_}
  spare_0_sdfh_1    {u_ring.request_data\[17\]$_DFFE_PP_}
  spare_1_sdfh_1    {u_ring.u_cdc.reg_write_data\[17\]$_DFFE_PP_}
}

# Spares passed over, whose output the pin-access test found without a free M2 track
set eco2_passed_over {}

# What each used spare does, for the table of used spares
set spare_roles {
  spare_2_sdfh_1    "THROTTLE bit 17 register"
  spare_2_inv_1     "inverted THROTTLE hold (neither written nor in reset)"
  spare_2_nor2_1    "bit 17 held when THROTTLE is not written"
  spare_2_ao21_1    "bit 17 next state: write data or held value"
  spare_57_sdfh_1   "stop register for select and issue"
  spare_57_inv_1    "inverted next state of the alarm flop"
  spare_57_nor2_1   "stop register's next state: alarm and not bit 17's next state"
  spare_57_inv_2    "registered alarm for the SENSOR sample and the EVENTS set"
  spare_0_nor2_1    "THROTTLE read decode with the request valid"
  spare_0_inv_1     "bit 17 in true polarity for the read-back"
  spare_0_ao21_1    "read-data bit 17: THROTTLE bit 17 ORed into the result register's next state"
  spare_7_sdfh_1    "ring frame register for data bit 17"
  spare_7_inv_1     "frame data bit 17 held value"
  spare_7_nand2_1   "inverted frame load with ring byte 1 bit 1"
  spare_7_oa21_1    "frame data bit 17 next state"
  spare_0_sdfh_1    "ring request register for data bit 17"
  spare_0_inv_2     "request data bit 17 held value"
  spare_0_nand2_1   "inverted request launch with frame data bit 17"
  spare_0_oa21_1    "request data bit 17 next state"
  spare_1_sdfh_1    "core capture of write data bit 17"
  spare_1_inv_1     "write data bit 17 for the capture's held value and THROTTLE"
  spare_1_nand2_1   "inverted request start with request data bit 17"
  spare_1_oa21_1    "write data bit 17 next state"
}
