# A PC macro clocked straight from the clock port

# Move the outer west macro's read clock off its tree buffer onto the clk net itself
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_pc_bank\\?\[0\\?\][./]u_pc_ram} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set pin [$inst findITerm rclk]
    $pin disconnect
    $pin connect [[ord::get_db_block] findNet clk]
  }
}
