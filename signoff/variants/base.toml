# base revision
[files]
synth = "build/flow/base/results/1_synth.v"
odb = "build/flow/base/results/6_final.odb"
gds = "build/flow/base/results/6_final.gds"

# hand-off views: the committed LEF abstract and Liberty models against those
# that make handoff has just built from this database
[[rebuilt]]
committed = "views/base/odp_tracker.lef"
built = "build/flow/base/results/handoff/odp_tracker.lef"

[[rebuilt]]
committed = "views/base/odp_tracker_*.lib"
built = "build/flow/base/results/handoff/odp_tracker_*.lib"
