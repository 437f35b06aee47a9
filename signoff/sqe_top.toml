include = ["signoff/sqe_top.limits.toml", "signoff/sqe_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sqe_top/synth/1_synth.v"
odb = "build/sqe_top/final/6_final.odb"
gds = "build/sqe_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sqe_slice"
lef = "build/sqe_slice/views/sqe_slice.lef"
gds = "build/sqe_slice/final/6_final.gds"
lib = { slow = "build/sqe_slice/views/sqe_slice_SS.lib", fast = "build/sqe_slice/views/sqe_slice_FF.lib", typical = "build/sqe_slice/views/sqe_slice_TT.lib" }

# Scan shift: the functional ports keep their functional budgets, and the tester drives
# the scan chains and both reset pins with a fifth of the 10 ns period.
[[timing.port]]
name = ["hw_*"]
modes = ["shift"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = ["dl_*"]
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["hu_*"]
modes = ["shift"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan: the flow swaps in scan flops after the floorplan, stitches the chains through the
# slices after placement and orders the top's own flops by clock leaf after the tree
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the stitch rewires the slices' scan inputs into the port chains; in functional mode the slices read their scan inputs only with scan_en high, so they are held at 0 on both sides"

# Outputs that the specification fixes at 0
# The descriptor's address bits 1:0 and the head's bits 15:8 are 0 too, but they come from
# the slices' pins, so the top's netlist does not show them as constant.
[[allow]]
what = "constant_output"
names = ["dl_data[189]", "dl_data[190]", "dl_data[191]"]
reason = "descriptor bits 191:189 are 0"

[[allow]]
what = "constant_output"
names = ["hu_data[21]", "hu_data[22]", "hu_data[23]", "hu_data[24]", "hu_data[25]", "hu_data[26]", "hu_data[27]", "hu_data[28]", "hu_data[29]", "hu_data[30]", "hu_data[31]"]
reason = "head-update word bits 31:21 are 0"

[[allow]]
what = "unread_input"
names = ["hw_addr[0]", "hw_addr[1]", "hw_addr[2]", "hw_addr[3]", "hw_addr[4]"]
reason = "beats are 32-byte aligned, so bits 4:0 of the beat address are ignored"

# Resets: each pin through its own synchronizer, and the core's reset state into the ring node
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "asynchronous reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
reason = "asynchronous reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.top_stage"]
reason = "the synchronized core reset into the ring node's core-up synchronizer"

# Register ring: the top's ring node, as in the slice
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "the ring node's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_register", "u_ring_node.held_payload"]
reason = "the ring word is held until the acknowledge falls, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_error"]
reason = "the read result is held until the request falls, and the ring side takes it on the synchronized acknowledge"

# Slice outputs
[[crossing]]
scheme = "other"
from = ["u_slice*.desc_data", "u_slice*.head_data"]
reason = "launched by the slices' core_clk registers (the views' arcs from core_clk) and captured by the top's core_clk merge stages, so not a crossing; the search cannot tell which of a slice's two clocks drives a pin"

# Scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in*"]
reason = "tester inputs, cut in func where scan_en holds every scan flop on its functional input, and timed in the shift mode"

# The slice at twelve contexts, with the runs whose results do not depend on the count
[[extra_bench]]
top = "sqe_tb"
files = ["build/src/tb/sqe_tb.sv"]
defines = { SQE_CONTEXTS = 12 }
plusargs = ["+test=mixed +cases=build/src/tests/cases/", "+test=disable +cases=build/src/tests/cases/", "+test=lists +cases=build/src/tests/cases/", "+test=late_list_12 +cases=build/src/tests/cases/"]

# List reuse in slice 3 at the default count. The design's bench already has the twelve runs that
# signoff allows, so this run counts for coverage and mutants but not at a release.
[[extra_bench]]
top = "sqe_tb"
files = ["build/src/tb/sqe_tb.sv"]
plusargs = ["+test=list_reuse +cases=build/src/tests/cases/"]

# Lists of aborted commands that land after the abort (release 1.2 without the list sweepers
# fails it)
[[extra_bench]]
top = "sqe_tb"
files = ["build/src/tb/sqe_tb.sv"]
plusargs = ["+test=late_list +cases=build/src/tests/cases/"]

# The race of a queue disable with a next-page claim (release 1.1 fails it, see tb/pending)
[[extra_bench]]
top = "sqe_tb"
files = ["build/src/tb/sqe_tb.sv"]
plusargs = ["+test=claim_race +cases=build/src/tests/cases/"]

# Late writes of aborted lists: out of list order, at a page end, more lists than contexts, and
# ahead of the next doorbell (release 1.2 with the list sweepers fails each), then a page ahead
# of its pointer, a list right behind a late pointer, and two aborted lists on the same qwords
# (release 1.2 with one owed flag a qword fails each)
[[extra_bench]]
top = "sqe_tb"
files = ["build/src/tb/sqe_tb.sv"]
plusargs = ["+test=late_list_order +cases=build/src/tests/cases/", "+test=late_list_page_end +cases=build/src/tests/cases/", "+test=late_list_many +cases=build/src/tests/cases/", "+test=late_list_ahead +cases=build/src/tests/cases/", "+test=late_list_early_page +cases=build/src/tests/cases/", "+test=late_list_behind +cases=build/src/tests/cases/", "+test=late_list_twice +cases=build/src/tests/cases/"]
