# ECO 1 revision (rtl/ with eco/eco1.patch): the ECO stage's database on the routed base
# (make eco VARIANT=eco1); -D stage=5_9_eco_edit judges the edit before its route
[files]
synth = "build/flow/eco1_syn/results/1_synth.v"
odb = "build/flow/eco1/results/$stage.odb"
gds = "build/flow/eco1/results/6_final.gds"

# macros and grid: make eco-frozen, since this check does not cover them
[frozen]
start = "build/flow/eco1/results/5_9_eco_start.odb"
keep = ["pins", "outline", "ports", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 1000
