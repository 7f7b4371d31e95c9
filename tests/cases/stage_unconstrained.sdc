# The core reset pin without its input delay
source constraints/isl_link.func.sdc
unset_input_delay -clock core_clk [get_ports core_rst_n]
