include = ["signoff/sqe_slice.limits.toml", "signoff/sqe_slice.sources.toml"]
name = "sqe_slice_eco"
design = "eco/status_codes/sqe_slice.json"

# Release 1.2: the patched RTL, synthesized by the release scripts, and the frozen slice's
# final database with the change's cones copied in
[files]
synth = "build/eco/status_codes/sqe_slice/synth/1_synth.v"
odb = "build/eco/status_codes/sqe_slice/final/6_final.odb"
gds = "build/eco/status_codes/sqe_slice/final/6_final.gds"

[frozen]
start = "build/sqe_slice/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# except: written by scripts/eco_frozen_except from the ECO's removed gates and plan
except = ["_61699_", "_61700_", "_61701_", "_61702_", "_61703_", "_61715_", "_61716_", "_61717_", "_61718_", "_61719_", "_61721_", "_61722_", "_61723_", "_61724_", "_61725_", "_61731_", "_61732_", "_61733_", "_61734_", "_61735_", "_61737_", "_61738_", "_61739_", "_61740_", "_61741_", "_79816_", "_79817_", "_79820_", "_79821_", "_79822_", "_79875_", "_79876_", "_79877_", "_79878_", "_79930_", "_79931_", "_79932_", "_79933_", "_80015_", "_80016_", "_80017_", "_80018_", "hold18159", "hold18160", "hold18165", "hold18166", "hold18318", "hold18319", "hold18357", "hold18358", "hold18359", "hold18383", "hold18384", "place12088", "u_parser.command_cause\\[0\\]$_SDFF_PP0_", "u_parser.command_cause\\[1\\]$_SDFF_PP0_", "u_walker.claim_pointer_aligned$_SDFFE_PN0N_", "u_walker.g_context\\[0\\].cause_q\\[0\\]$_SDFFE_PN0P_", "u_walker.g_context\\[0\\].cause_q\\[1\\]$_SDFFE_PN0P_", "u_walker.g_context\\[0\\].next_page_aligned_q$_SDFFE_PN0P_", "u_walker.g_context\\[1\\].cause_q\\[0\\]$_SDFFE_PN0P_", "u_walker.g_context\\[1\\].cause_q\\[1\\]$_SDFFE_PN0P_", "u_walker.g_context\\[1\\].next_page_aligned_q$_SDFFE_PN0P_", "u_walker.g_context\\[2\\].cause_q\\[0\\]$_SDFFE_PN0P_", "u_walker.g_context\\[2\\].cause_q\\[1\\]$_SDFFE_PN0P_", "u_walker.g_context\\[2\\].next_page_aligned_q$_SDFFE_PN0P_", "u_walker.g_context\\[3\\].cause_q\\[0\\]$_SDFFE_PN0P_", "u_walker.g_context\\[3\\].cause_q\\[1\\]$_SDFFE_PN0P_", "u_walker.g_context\\[3\\].next_page_aligned_q$_SDFFE_PN0P_"]
reason = "the functional ECO adds the new status registers (command_cause, claim_pointer_aligned, next_page_aligned_q and cause_q of each context) as scan flops, and removes the gates of the old held_q and descriptor address cones that no load reads once those inputs take their new cones"

[[goal]]
figure = "cells_moved"
max = 0

# At most 1.5 times the cone difference that synthesis reports (eco_cones, 1,618 cells)
[[goal]]
figure = "cells_added"
max = 2427

[[mode]]
name = "func"
sdc = ["constraints/sqe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqe_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Slice boundary: every input comes from a flop of the top beside the slice's pins, and
# every output leaves a flop of the slice. The budgets are derived in
# "Constraints and budgets", section "Slice port budgets".
[[timing.port]]
name = ["core_rst_n", "ring_rst_n", "in_*", "desc_*", "head_*"]
input_ns = [0.030, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.030, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]

# Scan: the flow swaps in scan flops after the floorplan, stitches the chains after placement
# and orders them by clock leaf after the tree, so the scan inputs and outputs are rewired
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Outputs that the specification fixes at 0
[[allow]]
what = "constant_output"
names = ["desc_data[0]", "desc_data[1]"]
reason = "descriptor address bits 1:0: data segments start at PRP1, whose bits 1:0 must be 0, or on a page, and error and abort descriptors carry their status in bits 12:2"

[[allow]]
what = "constant_output"
names = ["head_data[8]", "head_data[9]", "head_data[10]", "head_data[11]", "head_data[12]", "head_data[13]", "head_data[14]", "head_data[15]"]
reason = "head bits 15:8: a head is an entry index below SQ_SIZE, which is at most 256"

# Register ring: the ring node's handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "the ring node's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_pin_q"]
reason = "the core's reset state into the ring domain, as the ring node's core-up flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_register", "u_ring_node.held_payload"]
reason = "the ring word is held until the acknowledge falls, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_error"]
reason = "the read result is held until the request falls, and the ring side takes it on the synchronized acknowledge"
