# odp_tracker sign-off; the variant picks the database (base, eco1, eco2, eco), and an ECO
# variant takes the design file of its RTL revision (make RTL_REV=eco1, eco2 or eco)
include = ["signoff/odp_tracker.limits.toml", "signoff/variants/$variant.toml"]
name = "odp_tracker-$variant"
design = "$design"
patience = 3

[vars]
variant = "base"
design = "design.json"
stage = "6_final"

# platform SRAM, simulated with the project's model (the platform's model ORs writes)
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/odp_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/odp_tracker.shift.sdc"]

# scan ports are idle in func and keep the shift share of the period there; the specification gives them a budget only in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by the three-flop odp_reset_sync of its own domain"

# odp_cdc: handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop odp_sync"

# odp_cdc: handshake data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_word_index", "u_cdc.config_word_data", "u_cdc.status_snapshot"]
reason = "configuration word and counter snapshot, held from the rise of the request until the acknowledge returns, and loaded with an enable from the synchronised request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; scan_out is tied low in the RTL"

# AHB-Lite inputs that a register slave does not decode
[[allow]]
what = "unread_input"
names = ["hsize", "htrans[0]", "haddr[1]", "haddr[0]"]
reason = "every register is a 32-bit word: transfer size, SEQ against NONSEQ and the byte address are not needed"

# host message bits that no message uses
[[allow]]
what = "unread_input"
names = [
  "hp_data[120]", "hp_data[121]", "hp_data[122]", "hp_data[123]", "hp_data[16]", "hp_data[17]", "hp_data[18]", "hp_data[19]",
  "hp_data[20]", "hp_data[21]", "hp_data[22]", "hp_data[23]", "hp_data[24]", "hp_data[25]", "hp_data[26]", "hp_data[27]",
  "hp_data[28]", "hp_data[29]", "hp_data[30]", "hp_data[31]", "hp_data[32]", "hp_data[33]", "hp_data[34]", "hp_data[35]",
  "hp_data[36]", "hp_data[37]", "hp_data[38]", "hp_data[39]", "hp_data[40]", "hp_data[41]", "hp_data[42]", "hp_data[43]",
  "hp_data[44]", "hp_data[45]", "hp_data[46]", "hp_data[47]", "hp_data[48]", "hp_data[49]", "hp_data[50]", "hp_data[51]",
  "hp_data[52]", "hp_data[53]", "hp_data[54]", "hp_data[55]", "hp_data[56]", "hp_data[57]", "hp_data[58]", "hp_data[59]",
  "hp_data[60]", "hp_data[61]", "hp_data[62]", "hp_data[63]",
]
reason = "hp_data[123:120] and hp_data[63:16] are reserved in every host message (odp_tracker interface, Host port); the block ignores them"

# register write data above the widest register field
[[allow]]
what = "unread_input"
names = [
  "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
  "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
  "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "no register has a writable bit above bit 9 (ARB_PRIO[9:0] is the widest; odp_tracker interface, Registers), so hwdata[31:10] is never stored"

# parked payload byte enables
[[allow]]
what = "unread_input"
names = ["pk_tkeep"]
reason = "the park stores no byte enables; the replay regenerates rp_tkeep from the placement's length (odp_tracker interface, Parking and replay)"

# AHB response
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every register access completes with OKAY, so hresp is tied low (odp_tracker interface, Registers)"

# coverage: code that no input reaches in this configuration
[[coverage.exclude]]
module = "odp_reset_sync"
text = ["scan_mode ?"]
reason = "scan_mode is high only in scan test, where the reset is taken straight from the pin; functional operation holds it low"

[[coverage.exclude]]
module = "odp_tracker"
text = ["scan_mode ? rst"]
reason = "each unit's reset copy gives way to the synchronizer's rst only in scan test, where that reset follows the pin; functional operation holds scan_mode low"

[[coverage.exclude]]
module = "odp_miss_decide"
text = ["DECIDE_HOLD: begin", "if (hold_count == '0) begin"]
reason = "HOLD_CYCLES is 0 at PARK_HELD_DELAY = 2, so DECIDE_OPEN always moves to DECIDE_ANSWER and the hold state is never entered"

[[coverage.exclude]]
module = "odp_park_store"
text = ["available_q[7] ?"]
reason = "a ticket is opened only when seg_free covers its segments, and the decision opens one ticket at a time after the count has settled, so the free-segment count never goes below zero"
