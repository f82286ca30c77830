source constraints/dbf_top.func.sdc

# A setup uncertainty of 120 ps in place of 21 leaves the core paths the time of a 567 ps clock.
set_clock_uncertainty -setup 120 [get_clocks clk]
