# A multicycle path to a unit that does not exist
source constraints/isl_link.func.sdc
set_multicycle_path 2 -setup -to [get_pins u_tx_path.u_no_such_unit.*/D]
