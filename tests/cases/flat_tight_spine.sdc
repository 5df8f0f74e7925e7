# a down bus budget that leaves the top far less than its wiring takes
set_input_delay -clock core_clk -max 100 [get_ports {down_*}]
