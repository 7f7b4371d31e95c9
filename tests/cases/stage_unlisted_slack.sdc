# A setup uncertainty of a whole period on core_clk, judged against an open-item list without the slack rows
source constraints/isl_link.func.sdc
set_clock_uncertainty -setup 700 [get_clocks core_clk]
