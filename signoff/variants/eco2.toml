# ECO 2 revision (rtl/ with eco/eco2.patch): the ECO stage's database on the routed base
# (make eco VARIANT=eco2); -D stage=5_9_eco_edit judges the edit before its route
[files]
synth = "build/flow/eco2_syn/results/1_synth.v"
odb = "build/flow/eco2/results/$stage.odb"
gds = "build/flow/eco2/results/6_final.gds"

# macros and grid: make eco-frozen, since this check does not cover them
[frozen]
start = "build/flow/eco2/results/5_9_eco_start.odb"
keep = ["pins", "outline", "ports", "clock_tree"]
except = ["u_regs.park_off*", "u_cdc.ctrl_level[1]*", "u_miss.u_decide.park_off_q*"]
reason = "the three flops of ECO 2 are new sinks of the clock tree: PARK_OFF in CTRL (u_regs.park_off, on the AHB clock), its core copy in the configuration word (u_cdc.ctrl_level[1]) and its register beside the decision (u_miss.u_decide.park_off_q); each joins an existing leaf"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 1000
