# Deliberately bad constraints: flat_timing.tcl must fail on them at the slow
# corner, on hold. Half a period of hold uncertainty leaves the shortest paths
# hundreds of picoseconds short.
set_clock_uncertainty -hold 500 [all_clocks]
