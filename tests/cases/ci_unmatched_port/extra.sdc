# Misspelt request port
set_input_delay -clock clk -max 650 [get_ports req_adress*]
