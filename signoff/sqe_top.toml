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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Outputs that the specification fixes at 0
[[allow]]
what = "constant_output"
names = ["dl_data[0]", "dl_data[1]"]
reason = "descriptor address bits 1:0: data segments start at PRP1, whose bits 1:0 must be 0, or on a page, and error and abort descriptors carry address 0"

[[allow]]
what = "constant_output"
names = ["dl_data[189]", "dl_data[190]", "dl_data[191]"]
reason = "descriptor bits 191:189 are 0"

[[allow]]
what = "constant_output"
names = ["hu_data[8]", "hu_data[9]", "hu_data[10]", "hu_data[11]", "hu_data[12]", "hu_data[13]", "hu_data[14]", "hu_data[15]"]
reason = "head bits 15:8: a head is an entry index below SQ_SIZE, which is at most 256"

[[allow]]
what = "constant_output"
names = ["hu_data[21]", "hu_data[22]", "hu_data[23]", "hu_data[24]", "hu_data[25]", "hu_data[26]", "hu_data[27]", "hu_data[28]", "hu_data[29]", "hu_data[30]", "hu_data[31]"]
reason = "head-update word bits 31:21 are 0"

# The slice at twelve contexts, with the runs whose results do not depend on the count
[[extra_bench]]
top = "sqe_tb"
files = ["tb/sqe_tb.sv"]
defines = { SQE_CONTEXTS = 12 }
plusargs = ["+test=mixed", "+test=disable", "+test=lists"]
