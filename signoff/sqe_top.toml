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

# The slice at twelve contexts, with the runs whose results do not depend on the count
[[extra_bench]]
top = "sqe_tb"
files = ["tb/sqe_tb.sv"]
defines = { SQE_CONTEXTS = 12 }
plusargs = ["+test=mixed", "+test=disable", "+test=lists"]
