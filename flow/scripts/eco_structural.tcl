# The RTL of a revision mapped gate for gate, without ABC, so that its nets keep the RTL's
# structure; the ECO patch is cut from this netlist. Flops are mapped as in synthesis.
yosys -import

read_rtlil $::env(ODP_RTLIL)
hierarchy -check -top $::env(DESIGN_NAME)
synth -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

set lib_args {}
foreach lib $::env(ODP_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
splitnets
opt_clean -purge
write_verilog -noattr -noexpr $::env(ODP_NETLIST)
