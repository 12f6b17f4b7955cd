# odp_tracker sign-off; the variant picks the database (base, eco1, eco2, eco)
include = ["signoff/odp_tracker.limits.toml", "signoff/variants/$variant.toml"]
name = "odp_tracker-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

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
reason = "asynchronous reset pins, each sampled only by the two-flop odp_reset_sync of its own domain"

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

# coverage: code that no input reaches in this configuration
[[coverage.exclude]]
module = "odp_reset_sync"
text = ["scan_mode ?"]
reason = "scan_mode is high only in scan test, where the reset is taken straight from the pin; functional operation holds it low"

[[coverage.exclude]]
module = "odp_miss_decide"
text = ["DECIDE_HOLD: begin", "if (hold_count == '0) begin"]
reason = "HOLD_CYCLES is 0 at PARK_HELD_DELAY = 2, so DECIDE_OPEN always moves to DECIDE_ANSWER and the hold state is never entered"

[[coverage.exclude]]
module = "odp_park_store"
text = ["available_q[7] ?"]
reason = "a ticket is opened only when seg_free covers its segments, and the decision opens one ticket at a time after the count has settled, so the free-segment count never goes below zero"
