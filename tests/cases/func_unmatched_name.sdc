source constraints/func.sdc

# rx_tuser is not a port of the block
set_input_delay -clock clk -max 380 [get_ports rx_tuser]
