# Constraints that the flow checks must refuse

# A port that the design does not have
set_false_path -from [get_ports no_such_port]

# An output without its delay
unset_output_delay -clock clk [get_ports iss_valid]
