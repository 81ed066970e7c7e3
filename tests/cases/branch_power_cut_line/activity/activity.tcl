set "::so::activity(clk)" {1.70057e+09 0.499979}
set "::so::activity(u_intake.u_ctxa_ram.u_macro.rclk)" {1.70057e+09 0.499979}
foreach {name values} [array get ::so::activity] { set_power_activity -pins [get_pins $name] -density [lindex $values 0] -duty [lindex $values 1] }
