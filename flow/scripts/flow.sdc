# Flow constraints: the functional SDC with the scan enable left free
source $::env(ODP_FUNC_SDC)

# Held at 0, the scan enable net is a constant that repair leaves unbuffered
# (28,000 loads) and that hides the shift paths from hold repair. The flow
# frees it; its paths from the port are timed in the shift mode at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# With the enable free, every scan input (SI) would be timed at the 1 GHz
# functional period. It never is at sign-off: the functional mode holds
# scan_en at 0, so the scan mux passes D, and the shift mode times these paths
# at its own 10 ns period (100 MHz). Setup into SI from core_clk therefore
# gets ten core cycles here, the shift period, and hold stays on the launching
# edge, so that the flow still repairs shift hold. The chain on ahb_clk keeps
# its 4 ns period, which is tighter than shift. The sign-off shift mode checks
# the same paths at 10 ns at every corner, which is the proof of this
# exception; it exists only in the flow's SDC, never in the sign-off modes.
set odp_scan_inputs [get_pins -quiet */SI]
if {[llength $odp_scan_inputs] > 0} {
  set_multicycle_path -setup 10 -from [get_clocks core_clk] -to $odp_scan_inputs
  set_multicycle_path -hold 9 -from [get_clocks core_clk] -to $odp_scan_inputs
}
