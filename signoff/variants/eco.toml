# delivered ECO revision (rtl/ with eco/eco1.patch, then eco/eco2.patch): the ECO 2 stage on the
# routed eco1 (make eco VARIANT=eco); -D stage=5_9_eco_edit judges the edit before its route
[files]
synth = "build/flow/eco_syn/results/1_synth.v"
odb = "build/flow/eco/results/$stage.odb"
gds = "build/flow/eco/results/6_final.gds"

# macros and grid: make eco-frozen, since this check does not cover them
[frozen]
start = "build/flow/eco/results/5_9_eco_start.odb"
keep = ["pins", "outline", "ports", "clock_tree"]
except = ["u_regs.park_off*", "u_cdc.ctrl_level[1]*", "u_miss.u_decide.park_off_q*"]
reason = "the three flops of ECO 2 are new sinks of the clock tree: PARK_OFF in CTRL (u_regs.park_off, on the AHB clock), its core copy in the configuration word (u_cdc.ctrl_level[1]) and its register beside the decision (u_miss.u_decide.park_off_q); each joins an existing leaf"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 1000

# hand-off views of the delivered revision: the committed LEF abstract and Liberty models
# against those that make handoff VARIANT=eco has just built from this database
[[rebuilt]]
committed = "views/eco/odp_tracker.lef"
built = "build/flow/eco/results/handoff/odp_tracker.lef"

[[rebuilt]]
committed = "views/eco/odp_tracker_*.lib"
built = "build/flow/eco/results/handoff/odp_tracker_*.lib"
