# Mutants of the alarm-stop disable, THROTTLE bit 17, in the format of eco/mutants.py

name: stop_disable_stuck_0
file: rtl/wsched_throttle.sv
runs: alarm
find: alarm_stop <= sensor_alarm & ~alarm_stop_disable_next;
replace: alarm_stop <= sensor_alarm & ~1'b0;

name: stop_disable_stuck_1
file: rtl/wsched_throttle.sv
runs: alarm
find: alarm_stop <= sensor_alarm & ~alarm_stop_disable_next;
replace: alarm_stop <= sensor_alarm & ~1'b1;

name: stop_disable_not_held
file: rtl/wsched_regs.sv
runs: alarm
find: stop_disable <= alarm_stop_disable_next;
replace: stop_disable <= 1'b0;

name: stop_disable_reset_lost
file: rtl/wsched_regs.sv
runs: alarm
find: reset ? 1'b0
replace: reset ? stop_disable

name: stop_disable_reset_to_1
file: rtl/wsched_regs.sv
runs: alarm
find: reset ? 1'b0
replace: reset ? 1'b1

name: stop_disable_read_lost
file: rtl/wsched_regs.sv
runs: alarm
find: {14'b0, stop_disable, enable,
replace: {15'b0, enable,

name: stop_disable_write_bit_16
file: rtl/wsched_regs.sv
runs: alarm
find: ? reg_write_data[17]
replace: ? reg_write_data[16]

name: sensor_takes_gated_alarm
file: rtl/wsched_regs.sv
runs: alarm
find: alarm_seen <= alarm;
replace: alarm_seen <= alarm & ~stop_disable;

name: events_take_gated_alarm
file: rtl/wsched_regs.sv
runs: alarm
find: alarm & ~alarm_seen}
replace: alarm & ~stop_disable & ~alarm_seen}

name: stop_gate_inverted
file: rtl/wsched_throttle.sv
runs: alarm
find: alarm_stop <= sensor_alarm & ~alarm_stop_disable_next;
replace: alarm_stop <= sensor_alarm & alarm_stop_disable_next;

name: stop_one_cycle_late
file: rtl/wsched_throttle.sv
runs: alarm
find: alarm_stop <= sensor_alarm & ~alarm_stop_disable_next;
replace: alarm_stop <= alarm & ~alarm_stop_disable_next;
