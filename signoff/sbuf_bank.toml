include = "signoff/sbuf_bank.limits.toml"
design = "designs/sbuf_bank.json"

[files]
synth = "build/sbuf_bank/synth.v"
odb = "build/sbuf_bank/final.odb"
gds = "build/sbuf_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sbuf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches the chains after global placement"

# port electrical, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# functional port budgets, derived in doc/budgets.rst
[[timing.port]]
name = "wbus_in_*"
modes = ["func"]
input_ns = [0.0, 0.66]

[[timing.port]]
name = "wbus_out_*"
modes = ["func"]
output_ns = [0.0, 0.14]

[[timing.port]]
name = "rbus_in_*"
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "rbus_out_*"
modes = ["func"]
output_ns = [0.0, 0.66]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "bank_id*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# shift mode, every port at 30% of the scan clock's period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the abstract and timing views that the slice reads, committed from a
# build of this flow (make bank-views-commit)
[[rebuilt]]
committed = "views/sbuf_bank/sbuf_bank.lef"
built = "build/sbuf_bank/sbuf_bank.lef"

[[rebuilt]]
committed = "views/sbuf_bank/sbuf_bank_*.lib"
built = "build/sbuf_bank/sbuf_bank_*.lib"
