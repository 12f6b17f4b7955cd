# odp_tracker: limits from the statement of work (ASAP7, SS 0.63 V 100 C, hold also at FF)

kind = "block"
kit = "asap7"

# planned size in cells; a synthesis of more than 1.5 times this fails
cells = 100000

[limits]
ir_drop_pct = 3.0

# 5 mW assumed for each SRAM
[power]
macro_mw.fakeram_256x128 = 5.0

# layers M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, 1.0 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, 250 MHz, asynchronous to the core
[[timing.clock]]
name = ["ahb_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# west edge, adjacent receive packet buffer
[[timing.port]]
name = ["pl*", "pk_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# east edge, DMA write engine and the distant host interface
[[timing.port]]
name = ["vd*", "rp_*", "hp_*", "pr_*", "dl_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# AHB-Lite and interrupt
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# tester during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 1.33 G placements/s from four pipes, each accepting one placement every 3 cycles
[[goal]]
figure = "bench_placements_per_ns"
min = 1.33

# an uncontended hit is answered within 12 cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# the outline declared at RTL freeze: die 671.706 x 93.420 um, core 667.386 x 89.1 um, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 62751
