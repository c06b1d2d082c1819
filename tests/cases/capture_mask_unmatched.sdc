# The functional mode with two exceptions that match nothing. The first names registers that the netlist
# does not hold, and the second names a port and a clock that no path joins.
source constraints/cru_top/func.sdc

set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ring_master.no_such_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports pwr_sw_good] -to [get_clocks ring_clk]
