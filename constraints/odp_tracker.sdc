# odp_tracker constraints shared by every mode (ps, fF), sourced after the mode's clocks, test controls and budgets

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set core_period [get_property [get_clocks core_clk] period]
set ahb_period [get_property [get_clocks ahb_clk] period]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x128 comes with a typical view only, so it gets twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ahb_arrival [at_mean_arrival ahb_clk]

# West edge on core_clk
set west_inputs [get_ports -filter "direction == input" {pl* pk_*}]
set west_outputs [get_ports -filter "direction == output" {pl* pk_*}]
set_input_delay {*}$core_arrival -max $west_input $west_inputs
set_input_delay {*}$core_arrival -min 0 $west_inputs
set_output_delay {*}$core_arrival -max $west_output $west_outputs
set_output_delay {*}$core_arrival -min 0 $west_outputs

# East edge on core_clk
set east_inputs [get_ports -filter "direction == input" {vd* rp_* hp_* pr_* dl_*}]
set east_outputs [get_ports -filter "direction == output" {vd* rp_* hp_* pr_* dl_*}]
set_input_delay {*}$core_arrival -max $east_input $east_inputs
set_input_delay {*}$core_arrival -min 0 $east_inputs
set_output_delay {*}$core_arrival -max $east_output $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# AHB-Lite and interrupt on ahb_clk
set ahb_inputs [get_ports {hsel haddr htrans hwrite hsize hwdata hready}]
set ahb_outputs [get_ports {hrdata hreadyout hresp irq}]
set_input_delay {*}$ahb_arrival -max $ahb_input $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max $ahb_output $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# Scan, chains 0 to 6 on core_clk and chain 7 on ahb_clk
# The chains are idle in func, where they keep the shift share of the period (40%) so that the ports stay timed.
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $scan_core_inputs
set_input_delay {*}$core_arrival -min 0 $scan_core_inputs
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_arrival -min 0 $scan_core_outputs

set_input_delay {*}$ahb_arrival -max [expr {0.4 * $ahb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_arrival -max [expr {0.4 * $ahb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_arrival -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and hresetn are asynchronous. Each is sampled by the three-flop odp_reset_sync of its own domain,
# and in shift it reaches every register of that domain through the bypass. A zero input delay gives the
# pin its clock, without a reference pin so that the bound stays put when the tree is built. The pin's
# paths are bounded to one period of that clock and hold is dropped, which means nothing for an asynchronous edge.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn in the same way, bounded to one ahb_clk period
set_input_delay 0 -clock ahb_clk [get_ports hresetn]
set_max_delay -ignore_clock_latency $ahb_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings
# Every path between the clocks lies in odp_cdc, into a two-flop odp_sync or into a register that takes
# handshake data held stable from req to ack. Both directions are bounded to one core period, shorter than
# the two receiving edges that the synchronised req takes, and hold is dropped because the clocks are asynchronous.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
