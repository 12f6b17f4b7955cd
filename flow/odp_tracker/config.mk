# odp_tracker on ASAP7, driven by ORFS from the root Makefile

export DESIGN_NAME = odp_tracker
export DESIGN_NICKNAME = odp_tracker
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/odp_tracker
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# sources
export VERILOG_FILES ?= $(shell python3 $(FLOW_SCRIPTS)/rtl_files.py $(PROJECT_DIR))
export ODP_FUNC_SDC ?= $(PROJECT_DIR)/constraints/odp_tracker.func.sdc
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers named by element (waiter[51][9]), as the
# RTL names them, so that the netlist's flip-flops find their RTL partners.
export SYNTH_SLANG_ARGS = --no-implicit-memories

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops and clock buffers are LVT; SLVT is held to a
# quarter of the cells by scripts/slvt_share.py. DFFHQx4 (no scan twin) is
# barred in DONT_USE_CELLS on make's command line, since the platform file
# overwrites that variable.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/.*-period\s+([0-9.]+).*/\1/p' $(ODP_FUNC_SDC) | head -1)

# floorplan
# The core is one SRAM (84 um) and a 9.42 um channel tall, 346 rows of
# 0.27 um. It first stood at 667.386 x 89.1 um (a 5.1 um channel), the width
# that flow/scripts/outline.py derived for 46% utilization of the cells, their
# scan flops and the macros from the first synthesis of the full RTL. When the
# nets across the park store's first SRAM pair outgrew the tracks over it (run
# r29, global-route overflow of 9,476, all there), the core grew 16 rows
# (4.32 um, two steps of the 2.16 um grid of rows and M4 tracks) and gave up
# 29.7 um of width (550 sites), so that the die keeps the area declared at
# the RTL freeze (62,750 um2) and the core its area: 6.8:1 (run r31).
export CORE_WIDTH ?= 637.686
export CORE_MARGIN_X = 2.16
export CORE_MARGIN_Y = 2.16
export CORE_HEIGHT = 93.42
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)

# Macros, keep-outs, pins, taps and the grid are all built in one script, so
# the stock macro placer, tap and grid steps are not run (see the Makefile).
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_connect.tcl

# clock tree
# The stock repair after the tree is skipped: the hook reads the SDC again on
# the built tree first, since the port budgets follow its mean arrival.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export ODP_FLOW_SDC = $(FLOW_SCRIPTS)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
# Design repair adds no repeaters by wire length: with a limit of 100 um
# after the tree and at global route (run r21), it buffered 1,839 nets at the
# tree stage and 1,261 at global route, the setup WNS after the tree fell from
# -93.9 ps (r20) to -168.0 ps and its TNS from -808 to -6,876 ps, and the
# incremental global route then stopped with GRT-0229.
# Repair aims at the worst 30% of the failing endpoints; a full pass over
# every endpoint took over half an hour at this size without moving the WNS.
export TNS_END_PERCENT = 30
# fakeram inputs want 50 ps of hold at every corner
export HOLD_SLACK_MARGIN = 10

# routing
# Over an SRAM only M5 to M7 are open, and there are no pins to reach, so the
# upper layers keep more of their tracks than the stock 25% derating leaves.
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# Global route is the project's own step (flow/scripts/global_route.tcl): it
# repairs slew, setup, hold and antennas on the global routes.

# detailed routing
# The detailed router's own antenna loop reruns the whole router for each
# round; antennas are repaired on the global routes instead.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# route repair
# Setup repair on the extracted routes (route_repair_full.tcl or route_repair.tcl,
# by ROUTE_REPAIR in the Makefile) stops
# after this many iterations; each touched net is routed again.
# At 150 it ended 0.8 ps short on two endpoints (run r22); the margin in ps
# covers the rounding between this view and sign-off's (run r25 ran with it).
export ODP_ROUTE_REPAIR_ITERATIONS = 300
export ODP_ROUTE_SETUP_MARGIN = 2
# percent below the slew and capacitance limits
export ODP_ROUTE_SLEW_MARGIN = 15

# finishing

# end
