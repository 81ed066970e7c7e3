# A bank whose registers the layout lacks
lappend banks {u_intake.no_such_bank {^u_intake\.no_such_bank\[} 32 32 gate}
