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
