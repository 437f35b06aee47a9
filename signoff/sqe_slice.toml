include = ["signoff/sqe_slice.limits.toml", "signoff/sqe_slice.sources.toml"]
design = "designs/sqe_slice.json"

[files]
synth = "build/sqe_slice/synth/1_synth.v"
odb = "build/sqe_slice/final/6_final.odb"
gds = "build/sqe_slice/final/6_final.gds"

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

# Late writes of aborted lists in slice 0 (release 1.2 with the list sweepers fails each of the
# first four, and release 1.2 with one owed flag a qword each of the last three)
[[extra_bench]]
top = "sqe_tb"
files = ["build/src/rtl/sqe_dispatch_merge.sv", "build/src/rtl/sqe_head_merge.sv", "build/src/rtl/sqe_ingress.sv", "build/src/rtl/sqe_merge_stage.sv", "build/src/rtl/sqe_reset_sync.sv", "build/src/rtl/sqe_top.sv", "build/src/rtl/sqe_top_regs.sv", "build/src/tb/sqe_tb.sv"]
plusargs = ["+test=late_list_order +cases=build/src/tests/cases/", "+test=late_list_page_end +cases=build/src/tests/cases/", "+test=late_list_many +cases=build/src/tests/cases/", "+test=late_list_ahead +cases=build/src/tests/cases/", "+test=late_list_early_page +cases=build/src/tests/cases/", "+test=late_list_behind +cases=build/src/tests/cases/", "+test=late_list_twice +cases=build/src/tests/cases/"]
