# Change request 1, gate-level edits

# Each tap is a net of the release 1.0 database, named as it stands there. eco/taps.txt gives the
# signal that each carries, and make eco-taps checks it by simulating the base netlist with random
# register values.

proc add_gate {name master connections} {
  make_instance $name $master
  foreach {pin net} $connections {
    if {[get_nets -quiet $net] eq ""} { make_net $net }
    connect_pin $net $name/$pin
  }
}

proc move_load {pin net} {
  disconnect_pin [get_name [get_nets -of_objects [get_pins $pin]]] $pin
  connect_pin $net $pin
}

# Add the event registers and the throttle's previous state
set events_0 {u_regs.events\[0\]$_SDFF_PP0_}
set events_1 {u_regs.events\[1\]$_SDFF_PP0_}
set droop_high_seen {u_regs.droop_high_seen$_SDFF_PP0_}
add_gate $events_0 SDFHx1_ASAP7_75t_R {D eco_events_next_0 QN eco_events_n_0}
add_gate $events_1 SDFHx1_ASAP7_75t_R {D eco_events_next_1 QN eco_events_n_1}
add_gate $droop_high_seen SDFHx1_ASAP7_75t_R {D eco_droop_high_seen_next QN eco_droop_high_seen_n}

# Decode address 0x07 and widen the known-address flag to it
add_gate eco_select_and AND4x1_ASAP7_75t_R {A _012974_ B _012596_ C _012597_ D _012598_ Y eco_select}
add_gate eco_select_inv INVx1_ASAP7_75t_R {A eco_select Y eco_select_n}
add_gate eco_unknown_and AND2x2_ASAP7_75t_R {A _012976_ B eco_select_n Y eco_unknown}
move_load _061035_/B2 eco_unknown

# OR the events into read data bits 1:0 ahead of the result register
add_gate eco_read_nor NOR2x1_ASAP7_75t_R {A eco_select_n B _010315_ Y eco_read}
add_gate eco_events_inv_0 INVx1_ASAP7_75t_R {A eco_events_n_0 Y eco_events_0}
add_gate eco_events_inv_1 INVx1_ASAP7_75t_R {A eco_events_n_1 Y eco_events_1}
add_gate eco_read_data_ao_0 AO21x1_ASAP7_75t_R {A1 eco_read A2 eco_events_0 B _025369_ Y eco_read_data_0}
add_gate eco_read_data_ao_1 AO21x1_ASAP7_75t_R {A1 eco_read A2 eco_events_1 B _025373_ Y eco_read_data_1}
move_load {u_ring.u_cdc.result_data\[0\]$_DFFE_PP_/D} eco_read_data_0
move_load {u_ring.u_cdc.result_data\[1\]$_DFFE_PP_/D} eco_read_data_1

# Clear on a write of 1 to 0x07
add_gate eco_clear_nand NAND2x1_ASAP7_75t_R {A _025215_ B eco_select Y eco_clear_n}
add_gate eco_clear_nor_0 NOR2x1_ASAP7_75t_R {A eco_clear_n B _000417_ Y eco_clear_0}
add_gate eco_clear_nor_1 NOR2x1_ASAP7_75t_R {A eco_clear_n B _000418_ Y eco_clear_1}

# Detect the rise of the alarm and the engaging of the throttle
add_gate eco_alarm_rise_nand NAND2x1_ASAP7_75t_R {A _014248_ B _010319_ Y eco_alarm_rise_n}
add_gate eco_enable_inv INVx1_ASAP7_75t_R {A _009787_ Y eco_enable}
add_gate eco_droop_high_nand NAND2x1_ASAP7_75t_R {A eco_enable B net11454 Y eco_droop_high_n}
add_gate eco_engage_nand NAND3x1_ASAP7_75t_R {A eco_enable B net11454 C eco_droop_high_seen_n Y eco_engage_n}
add_gate eco_droop_high_seen_nor NOR2x1_ASAP7_75t_R {A net6567 B eco_droop_high_n Y eco_droop_high_seen_next}

# Keep each bit, clear it, and let a new event win over the clear
add_gate eco_events_hold_0 OA21x2_ASAP7_75t_R {A1 eco_events_n_0 A2 eco_clear_0 B eco_alarm_rise_n Y eco_events_hold_n_0}
add_gate eco_events_hold_1 OA21x2_ASAP7_75t_R {A1 eco_events_n_1 A2 eco_clear_1 B eco_engage_n Y eco_events_hold_n_1}
add_gate eco_events_reset_0 NOR2x1_ASAP7_75t_R {A net6567 B eco_events_hold_n_0 Y eco_events_next_0}
add_gate eco_events_reset_1 NOR2x1_ASAP7_75t_R {A net6567 B eco_events_hold_n_1 Y eco_events_next_1}

set eco_flops [list $events_0 $events_1 $droop_high_seen]
