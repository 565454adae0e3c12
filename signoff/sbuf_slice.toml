include = "signoff/sbuf_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sbuf_slice/1_synth.v"
odb = "build/sbuf_slice/6_final.odb"
gds = "build/sbuf_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbuf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_slice_shift.sdc"]

# port drivers and loads, which the specification leaves open
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports in functional mode, where they carry nothing
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# shift mode, every port as the tester drives and strobes it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# hardened bank: its committed views (views/sbuf_bank) and its built layout
[[macro]]
name = "sbuf_bank"
lef = "views/sbuf_bank/sbuf_bank.lef"
gds = "build/sbuf_bank/sbuf_bank.gds"
lib = { slow = "views/sbuf_bank/sbuf_bank_slow.lib", typical = "views/sbuf_bank/sbuf_bank_typical.lib", fast = "views/sbuf_bank/sbuf_bank_fast.lib" }

# the bank's SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-stage synchroniser of its own clock"

# register handshake between the ring and the core
# Synthesis merges the core_up register into the first bank reset register,
# since both take the core reset one cycle late, so core_up leaves as
# bank_rst_n[0].
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request*", "u_ring_node.status_request*",
        "u_ring_crossing.config_acknowledge*", "u_ring_crossing.status_acknowledge*",
        "bank_rst_n[0]"]
reason = "request, acknowledge and core_up levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_select*", "u_ring_node.config_data*", "u_ring_node.status_select*",
        "u_ring_crossing.status_data*"]
reason = "held while the request is up and loaded only once the request has passed its synchroniser"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]",
         "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]"]
stage = "layout"
reason = "the flow swaps in the scan flip-flops and stitches the top's ten chains after global placement, and the RTL leaves their inputs open and ties their outputs low"

# static drop, fed at the bumps
# A 50 um array on each rail, each bump feeding the M9 straps of its net
# under its 16 um pad. Written by flow/slice/bumps.tcl from the grid.
[power]
# 84 bumps
sources.VDD = [
  ["M9", 4.800, 6.0], ["M9", 4.800, 12.0], ["M9", 4.800, 18.0],
  ["M9", 11.200, 6.0], ["M9", 11.200, 12.0], ["M9", 11.200, 18.0],
  ["M9", 17.600, 6.0], ["M9", 17.600, 12.0], ["M9", 17.600, 18.0],
  ["M9", 4.800, 56.0], ["M9", 4.800, 62.0], ["M9", 4.800, 68.0],
  ["M9", 11.200, 56.0], ["M9", 11.200, 62.0], ["M9", 11.200, 68.0],
  ["M9", 17.600, 56.0], ["M9", 17.600, 62.0], ["M9", 17.600, 68.0],
  ["M9", 4.800, 106.0], ["M9", 4.800, 112.0], ["M9", 4.800, 118.0],
  ["M9", 11.200, 106.0], ["M9", 11.200, 112.0], ["M9", 11.200, 118.0],
  ["M9", 17.600, 106.0], ["M9", 17.600, 112.0], ["M9", 17.600, 118.0],
  ["M9", 4.800, 156.0], ["M9", 4.800, 162.0], ["M9", 4.800, 168.0],
  ["M9", 11.200, 156.0], ["M9", 11.200, 162.0], ["M9", 11.200, 168.0],
  ["M9", 17.600, 156.0], ["M9", 17.600, 162.0], ["M9", 17.600, 168.0],
  ["M9", 4.800, 206.0], ["M9", 4.800, 212.0], ["M9", 4.800, 218.0],
  ["M9", 11.200, 206.0], ["M9", 11.200, 212.0], ["M9", 11.200, 218.0],
  ["M9", 17.600, 206.0], ["M9", 17.600, 212.0], ["M9", 17.600, 218.0],
  ["M9", 4.800, 256.0], ["M9", 4.800, 262.0], ["M9", 4.800, 268.0],
  ["M9", 11.200, 256.0], ["M9", 11.200, 262.0], ["M9", 11.200, 268.0],
  ["M9", 17.600, 256.0], ["M9", 17.600, 262.0], ["M9", 17.600, 268.0],
  ["M9", 56.000, 6.0], ["M9", 56.000, 12.0], ["M9", 56.000, 18.0],
  ["M9", 62.400, 6.0], ["M9", 62.400, 12.0], ["M9", 62.400, 18.0],
  ["M9", 68.800, 6.0], ["M9", 68.800, 12.0], ["M9", 68.800, 18.0],
  ["M9", 56.000, 56.0], ["M9", 56.000, 62.0], ["M9", 56.000, 68.0],
  ["M9", 62.400, 56.0], ["M9", 62.400, 62.0], ["M9", 62.400, 68.0],
  ["M9", 68.800, 56.0], ["M9", 68.800, 62.0], ["M9", 68.800, 68.0],
  ["M9", 56.000, 106.0], ["M9", 56.000, 112.0], ["M9", 56.000, 118.0],
  ["M9", 62.400, 106.0], ["M9", 62.400, 112.0], ["M9", 62.400, 118.0],
  ["M9", 68.800, 106.0], ["M9", 68.800, 112.0], ["M9", 68.800, 118.0],
  ["M9", 56.000, 156.0], ["M9", 56.000, 162.0], ["M9", 56.000, 168.0],
  ["M9", 62.400, 156.0], ["M9", 62.400, 162.0], ["M9", 62.400, 168.0],
  ["M9", 68.800, 156.0], ["M9", 68.800, 162.0], ["M9", 68.800, 168.0],
  ["M9", 56.000, 206.0], ["M9", 56.000, 212.0], ["M9", 56.000, 218.0],
  ["M9", 62.400, 206.0], ["M9", 62.400, 212.0], ["M9", 62.400, 218.0],
  ["M9", 68.800, 206.0], ["M9", 68.800, 212.0], ["M9", 68.800, 218.0],
  ["M9", 56.000, 256.0], ["M9", 56.000, 262.0], ["M9", 56.000, 268.0],
  ["M9", 62.400, 256.0], ["M9", 62.400, 262.0], ["M9", 62.400, 268.0],
  ["M9", 68.800, 256.0], ["M9", 68.800, 262.0], ["M9", 68.800, 268.0],
  ["M9", 107.200, 6.0], ["M9", 107.200, 12.0], ["M9", 107.200, 18.0],
  ["M9", 113.600, 6.0], ["M9", 113.600, 12.0], ["M9", 113.600, 18.0],
  ["M9", 120.000, 6.0], ["M9", 120.000, 12.0], ["M9", 120.000, 18.0],
  ["M9", 107.200, 56.0], ["M9", 107.200, 62.0], ["M9", 107.200, 68.0],
  ["M9", 113.600, 56.0], ["M9", 113.600, 62.0], ["M9", 113.600, 68.0],
  ["M9", 120.000, 56.0], ["M9", 120.000, 62.0], ["M9", 120.000, 68.0],
  ["M9", 107.200, 106.0], ["M9", 107.200, 112.0], ["M9", 107.200, 118.0],
  ["M9", 113.600, 106.0], ["M9", 113.600, 112.0], ["M9", 113.600, 118.0],
  ["M9", 120.000, 106.0], ["M9", 120.000, 112.0], ["M9", 120.000, 118.0],
  ["M9", 107.200, 156.0], ["M9", 107.200, 162.0], ["M9", 107.200, 168.0],
  ["M9", 113.600, 156.0], ["M9", 113.600, 162.0], ["M9", 113.600, 168.0],
  ["M9", 120.000, 156.0], ["M9", 120.000, 162.0], ["M9", 120.000, 168.0],
  ["M9", 107.200, 206.0], ["M9", 107.200, 212.0], ["M9", 107.200, 218.0],
  ["M9", 113.600, 206.0], ["M9", 113.600, 212.0], ["M9", 113.600, 218.0],
  ["M9", 120.000, 206.0], ["M9", 120.000, 212.0], ["M9", 120.000, 218.0],
  ["M9", 107.200, 256.0], ["M9", 107.200, 262.0], ["M9", 107.200, 268.0],
  ["M9", 113.600, 256.0], ["M9", 113.600, 262.0], ["M9", 113.600, 268.0],
  ["M9", 120.000, 256.0], ["M9", 120.000, 262.0], ["M9", 120.000, 268.0],
  ["M9", 158.400, 6.0], ["M9", 158.400, 12.0], ["M9", 158.400, 18.0],
  ["M9", 164.800, 6.0], ["M9", 164.800, 12.0], ["M9", 164.800, 18.0],
  ["M9", 158.400, 56.0], ["M9", 158.400, 62.0], ["M9", 158.400, 68.0],
  ["M9", 164.800, 56.0], ["M9", 164.800, 62.0], ["M9", 164.800, 68.0],
  ["M9", 158.400, 106.0], ["M9", 158.400, 112.0], ["M9", 158.400, 118.0],
  ["M9", 164.800, 106.0], ["M9", 164.800, 112.0], ["M9", 164.800, 118.0],
  ["M9", 158.400, 156.0], ["M9", 158.400, 162.0], ["M9", 158.400, 168.0],
  ["M9", 164.800, 156.0], ["M9", 164.800, 162.0], ["M9", 164.800, 168.0],
  ["M9", 158.400, 206.0], ["M9", 158.400, 212.0], ["M9", 158.400, 218.0],
  ["M9", 164.800, 206.0], ["M9", 164.800, 212.0], ["M9", 164.800, 218.0],
  ["M9", 158.400, 256.0], ["M9", 158.400, 262.0], ["M9", 158.400, 268.0],
  ["M9", 164.800, 256.0], ["M9", 164.800, 262.0], ["M9", 164.800, 268.0],
  ["M9", 209.600, 6.0], ["M9", 209.600, 12.0], ["M9", 209.600, 18.0],
  ["M9", 216.000, 6.0], ["M9", 216.000, 12.0], ["M9", 216.000, 18.0],
  ["M9", 209.600, 56.0], ["M9", 209.600, 62.0], ["M9", 209.600, 68.0],
  ["M9", 216.000, 56.0], ["M9", 216.000, 62.0], ["M9", 216.000, 68.0],
  ["M9", 209.600, 106.0], ["M9", 209.600, 112.0], ["M9", 209.600, 118.0],
  ["M9", 216.000, 106.0], ["M9", 216.000, 112.0], ["M9", 216.000, 118.0],
  ["M9", 209.600, 156.0], ["M9", 209.600, 162.0], ["M9", 209.600, 168.0],
  ["M9", 216.000, 156.0], ["M9", 216.000, 162.0], ["M9", 216.000, 168.0],
  ["M9", 209.600, 206.0], ["M9", 209.600, 212.0], ["M9", 209.600, 218.0],
  ["M9", 216.000, 206.0], ["M9", 216.000, 212.0], ["M9", 216.000, 218.0],
  ["M9", 209.600, 256.0], ["M9", 209.600, 262.0], ["M9", 209.600, 268.0],
  ["M9", 216.000, 256.0], ["M9", 216.000, 262.0], ["M9", 216.000, 268.0],
  ["M9", 254.400, 6.0], ["M9", 254.400, 12.0], ["M9", 254.400, 18.0],
  ["M9", 260.800, 6.0], ["M9", 260.800, 12.0], ["M9", 260.800, 18.0],
  ["M9", 267.200, 6.0], ["M9", 267.200, 12.0], ["M9", 267.200, 18.0],
  ["M9", 254.400, 56.0], ["M9", 254.400, 62.0], ["M9", 254.400, 68.0],
  ["M9", 260.800, 56.0], ["M9", 260.800, 62.0], ["M9", 260.800, 68.0],
  ["M9", 267.200, 56.0], ["M9", 267.200, 62.0], ["M9", 267.200, 68.0],
  ["M9", 254.400, 106.0], ["M9", 254.400, 112.0], ["M9", 254.400, 118.0],
  ["M9", 260.800, 106.0], ["M9", 260.800, 112.0], ["M9", 260.800, 118.0],
  ["M9", 267.200, 106.0], ["M9", 267.200, 112.0], ["M9", 267.200, 118.0],
  ["M9", 254.400, 156.0], ["M9", 254.400, 162.0], ["M9", 254.400, 168.0],
  ["M9", 260.800, 156.0], ["M9", 260.800, 162.0], ["M9", 260.800, 168.0],
  ["M9", 267.200, 156.0], ["M9", 267.200, 162.0], ["M9", 267.200, 168.0],
  ["M9", 254.400, 206.0], ["M9", 254.400, 212.0], ["M9", 254.400, 218.0],
  ["M9", 260.800, 206.0], ["M9", 260.800, 212.0], ["M9", 260.800, 218.0],
  ["M9", 267.200, 206.0], ["M9", 267.200, 212.0], ["M9", 267.200, 218.0],
  ["M9", 254.400, 256.0], ["M9", 254.400, 262.0], ["M9", 254.400, 268.0],
  ["M9", 260.800, 256.0], ["M9", 260.800, 262.0], ["M9", 260.800, 268.0],
  ["M9", 267.200, 256.0], ["M9", 267.200, 262.0], ["M9", 267.200, 268.0],
  ["M9", 305.600, 6.0], ["M9", 305.600, 12.0], ["M9", 305.600, 18.0],
  ["M9", 312.000, 6.0], ["M9", 312.000, 12.0], ["M9", 312.000, 18.0],
  ["M9", 318.400, 6.0], ["M9", 318.400, 12.0], ["M9", 318.400, 18.0],
  ["M9", 305.600, 56.0], ["M9", 305.600, 62.0], ["M9", 305.600, 68.0],
  ["M9", 312.000, 56.0], ["M9", 312.000, 62.0], ["M9", 312.000, 68.0],
  ["M9", 318.400, 56.0], ["M9", 318.400, 62.0], ["M9", 318.400, 68.0],
  ["M9", 305.600, 106.0], ["M9", 305.600, 112.0], ["M9", 305.600, 118.0],
  ["M9", 312.000, 106.0], ["M9", 312.000, 112.0], ["M9", 312.000, 118.0],
  ["M9", 318.400, 106.0], ["M9", 318.400, 112.0], ["M9", 318.400, 118.0],
  ["M9", 305.600, 156.0], ["M9", 305.600, 162.0], ["M9", 305.600, 168.0],
  ["M9", 312.000, 156.0], ["M9", 312.000, 162.0], ["M9", 312.000, 168.0],
  ["M9", 318.400, 156.0], ["M9", 318.400, 162.0], ["M9", 318.400, 168.0],
  ["M9", 305.600, 206.0], ["M9", 305.600, 212.0], ["M9", 305.600, 218.0],
  ["M9", 312.000, 206.0], ["M9", 312.000, 212.0], ["M9", 312.000, 218.0],
  ["M9", 318.400, 206.0], ["M9", 318.400, 212.0], ["M9", 318.400, 218.0],
  ["M9", 305.600, 256.0], ["M9", 305.600, 262.0], ["M9", 305.600, 268.0],
  ["M9", 312.000, 256.0], ["M9", 312.000, 262.0], ["M9", 312.000, 268.0],
  ["M9", 318.400, 256.0], ["M9", 318.400, 262.0], ["M9", 318.400, 268.0],
  ["M9", 356.800, 6.0], ["M9", 356.800, 12.0], ["M9", 356.800, 18.0],
  ["M9", 363.200, 6.0], ["M9", 363.200, 12.0], ["M9", 363.200, 18.0],
  ["M9", 369.600, 6.0], ["M9", 369.600, 12.0], ["M9", 369.600, 18.0],
  ["M9", 356.800, 56.0], ["M9", 356.800, 62.0], ["M9", 356.800, 68.0],
  ["M9", 363.200, 56.0], ["M9", 363.200, 62.0], ["M9", 363.200, 68.0],
  ["M9", 369.600, 56.0], ["M9", 369.600, 62.0], ["M9", 369.600, 68.0],
  ["M9", 356.800, 106.0], ["M9", 356.800, 112.0], ["M9", 356.800, 118.0],
  ["M9", 363.200, 106.0], ["M9", 363.200, 112.0], ["M9", 363.200, 118.0],
  ["M9", 369.600, 106.0], ["M9", 369.600, 112.0], ["M9", 369.600, 118.0],
  ["M9", 356.800, 156.0], ["M9", 356.800, 162.0], ["M9", 356.800, 168.0],
  ["M9", 363.200, 156.0], ["M9", 363.200, 162.0], ["M9", 363.200, 168.0],
  ["M9", 369.600, 156.0], ["M9", 369.600, 162.0], ["M9", 369.600, 168.0],
  ["M9", 356.800, 206.0], ["M9", 356.800, 212.0], ["M9", 356.800, 218.0],
  ["M9", 363.200, 206.0], ["M9", 363.200, 212.0], ["M9", 363.200, 218.0],
  ["M9", 369.600, 206.0], ["M9", 369.600, 212.0], ["M9", 369.600, 218.0],
  ["M9", 356.800, 256.0], ["M9", 356.800, 262.0], ["M9", 356.800, 268.0],
  ["M9", 363.200, 256.0], ["M9", 363.200, 262.0], ["M9", 363.200, 268.0],
  ["M9", 369.600, 256.0], ["M9", 369.600, 262.0], ["M9", 369.600, 268.0],
  ["M9", 408.000, 6.0], ["M9", 408.000, 12.0], ["M9", 408.000, 18.0],
  ["M9", 414.400, 6.0], ["M9", 414.400, 12.0], ["M9", 414.400, 18.0],
  ["M9", 408.000, 56.0], ["M9", 408.000, 62.0], ["M9", 408.000, 68.0],
  ["M9", 414.400, 56.0], ["M9", 414.400, 62.0], ["M9", 414.400, 68.0],
  ["M9", 408.000, 106.0], ["M9", 408.000, 112.0], ["M9", 408.000, 118.0],
  ["M9", 414.400, 106.0], ["M9", 414.400, 112.0], ["M9", 414.400, 118.0],
  ["M9", 408.000, 156.0], ["M9", 408.000, 162.0], ["M9", 408.000, 168.0],
  ["M9", 414.400, 156.0], ["M9", 414.400, 162.0], ["M9", 414.400, 168.0],
  ["M9", 408.000, 206.0], ["M9", 408.000, 212.0], ["M9", 408.000, 218.0],
  ["M9", 414.400, 206.0], ["M9", 414.400, 212.0], ["M9", 414.400, 218.0],
  ["M9", 408.000, 256.0], ["M9", 408.000, 262.0], ["M9", 408.000, 268.0],
  ["M9", 414.400, 256.0], ["M9", 414.400, 262.0], ["M9", 414.400, 268.0],
  ["M9", 459.200, 6.0], ["M9", 459.200, 12.0], ["M9", 459.200, 18.0],
  ["M9", 465.600, 6.0], ["M9", 465.600, 12.0], ["M9", 465.600, 18.0],
  ["M9", 459.200, 56.0], ["M9", 459.200, 62.0], ["M9", 459.200, 68.0],
  ["M9", 465.600, 56.0], ["M9", 465.600, 62.0], ["M9", 465.600, 68.0],
  ["M9", 459.200, 106.0], ["M9", 459.200, 112.0], ["M9", 459.200, 118.0],
  ["M9", 465.600, 106.0], ["M9", 465.600, 112.0], ["M9", 465.600, 118.0],
  ["M9", 459.200, 156.0], ["M9", 459.200, 162.0], ["M9", 459.200, 168.0],
  ["M9", 465.600, 156.0], ["M9", 465.600, 162.0], ["M9", 465.600, 168.0],
  ["M9", 459.200, 206.0], ["M9", 459.200, 212.0], ["M9", 459.200, 218.0],
  ["M9", 465.600, 206.0], ["M9", 465.600, 212.0], ["M9", 465.600, 218.0],
  ["M9", 459.200, 256.0], ["M9", 459.200, 262.0], ["M9", 459.200, 268.0],
  ["M9", 465.600, 256.0], ["M9", 465.600, 262.0], ["M9", 465.600, 268.0],
  ["M9", 504.000, 6.0], ["M9", 504.000, 12.0], ["M9", 504.000, 18.0],
  ["M9", 510.400, 6.0], ["M9", 510.400, 12.0], ["M9", 510.400, 18.0],
  ["M9", 516.800, 6.0], ["M9", 516.800, 12.0], ["M9", 516.800, 18.0],
  ["M9", 504.000, 56.0], ["M9", 504.000, 62.0], ["M9", 504.000, 68.0],
  ["M9", 510.400, 56.0], ["M9", 510.400, 62.0], ["M9", 510.400, 68.0],
  ["M9", 516.800, 56.0], ["M9", 516.800, 62.0], ["M9", 516.800, 68.0],
  ["M9", 504.000, 106.0], ["M9", 504.000, 112.0], ["M9", 504.000, 118.0],
  ["M9", 510.400, 106.0], ["M9", 510.400, 112.0], ["M9", 510.400, 118.0],
  ["M9", 516.800, 106.0], ["M9", 516.800, 112.0], ["M9", 516.800, 118.0],
  ["M9", 504.000, 156.0], ["M9", 504.000, 162.0], ["M9", 504.000, 168.0],
  ["M9", 510.400, 156.0], ["M9", 510.400, 162.0], ["M9", 510.400, 168.0],
  ["M9", 516.800, 156.0], ["M9", 516.800, 162.0], ["M9", 516.800, 168.0],
  ["M9", 504.000, 206.0], ["M9", 504.000, 212.0], ["M9", 504.000, 218.0],
  ["M9", 510.400, 206.0], ["M9", 510.400, 212.0], ["M9", 510.400, 218.0],
  ["M9", 516.800, 206.0], ["M9", 516.800, 212.0], ["M9", 516.800, 218.0],
  ["M9", 504.000, 256.0], ["M9", 504.000, 262.0], ["M9", 504.000, 268.0],
  ["M9", 510.400, 256.0], ["M9", 510.400, 262.0], ["M9", 510.400, 268.0],
  ["M9", 516.800, 256.0], ["M9", 516.800, 262.0], ["M9", 516.800, 268.0],
  ["M9", 555.200, 6.0], ["M9", 555.200, 12.0], ["M9", 555.200, 18.0],
  ["M9", 561.600, 6.0], ["M9", 561.600, 12.0], ["M9", 561.600, 18.0],
  ["M9", 568.000, 6.0], ["M9", 568.000, 12.0], ["M9", 568.000, 18.0],
  ["M9", 555.200, 56.0], ["M9", 555.200, 62.0], ["M9", 555.200, 68.0],
  ["M9", 561.600, 56.0], ["M9", 561.600, 62.0], ["M9", 561.600, 68.0],
  ["M9", 568.000, 56.0], ["M9", 568.000, 62.0], ["M9", 568.000, 68.0],
  ["M9", 555.200, 106.0], ["M9", 555.200, 112.0], ["M9", 555.200, 118.0],
  ["M9", 561.600, 106.0], ["M9", 561.600, 112.0], ["M9", 561.600, 118.0],
  ["M9", 568.000, 106.0], ["M9", 568.000, 112.0], ["M9", 568.000, 118.0],
  ["M9", 555.200, 156.0], ["M9", 555.200, 162.0], ["M9", 555.200, 168.0],
  ["M9", 561.600, 156.0], ["M9", 561.600, 162.0], ["M9", 561.600, 168.0],
  ["M9", 568.000, 156.0], ["M9", 568.000, 162.0], ["M9", 568.000, 168.0],
  ["M9", 555.200, 206.0], ["M9", 555.200, 212.0], ["M9", 555.200, 218.0],
  ["M9", 561.600, 206.0], ["M9", 561.600, 212.0], ["M9", 561.600, 218.0],
  ["M9", 568.000, 206.0], ["M9", 568.000, 212.0], ["M9", 568.000, 218.0],
  ["M9", 555.200, 256.0], ["M9", 555.200, 262.0], ["M9", 555.200, 268.0],
  ["M9", 561.600, 256.0], ["M9", 561.600, 262.0], ["M9", 561.600, 268.0],
  ["M9", 568.000, 256.0], ["M9", 568.000, 262.0], ["M9", 568.000, 268.0],
  ["M9", 606.400, 6.0], ["M9", 606.400, 12.0], ["M9", 606.400, 18.0],
  ["M9", 612.800, 6.0], ["M9", 612.800, 12.0], ["M9", 612.800, 18.0],
  ["M9", 619.200, 6.0], ["M9", 619.200, 12.0], ["M9", 619.200, 18.0],
  ["M9", 606.400, 56.0], ["M9", 606.400, 62.0], ["M9", 606.400, 68.0],
  ["M9", 612.800, 56.0], ["M9", 612.800, 62.0], ["M9", 612.800, 68.0],
  ["M9", 619.200, 56.0], ["M9", 619.200, 62.0], ["M9", 619.200, 68.0],
  ["M9", 606.400, 106.0], ["M9", 606.400, 112.0], ["M9", 606.400, 118.0],
  ["M9", 612.800, 106.0], ["M9", 612.800, 112.0], ["M9", 612.800, 118.0],
  ["M9", 619.200, 106.0], ["M9", 619.200, 112.0], ["M9", 619.200, 118.0],
  ["M9", 606.400, 156.0], ["M9", 606.400, 162.0], ["M9", 606.400, 168.0],
  ["M9", 612.800, 156.0], ["M9", 612.800, 162.0], ["M9", 612.800, 168.0],
  ["M9", 619.200, 156.0], ["M9", 619.200, 162.0], ["M9", 619.200, 168.0],
  ["M9", 606.400, 206.0], ["M9", 606.400, 212.0], ["M9", 606.400, 218.0],
  ["M9", 612.800, 206.0], ["M9", 612.800, 212.0], ["M9", 612.800, 218.0],
  ["M9", 619.200, 206.0], ["M9", 619.200, 212.0], ["M9", 619.200, 218.0],
  ["M9", 606.400, 256.0], ["M9", 606.400, 262.0], ["M9", 606.400, 268.0],
  ["M9", 612.800, 256.0], ["M9", 612.800, 262.0], ["M9", 612.800, 268.0],
  ["M9", 619.200, 256.0], ["M9", 619.200, 262.0], ["M9", 619.200, 268.0],
  ["M9", 657.600, 6.0], ["M9", 657.600, 12.0], ["M9", 657.600, 18.0],
  ["M9", 664.000, 6.0], ["M9", 664.000, 12.0], ["M9", 664.000, 18.0],
  ["M9", 657.600, 56.0], ["M9", 657.600, 62.0], ["M9", 657.600, 68.0],
  ["M9", 664.000, 56.0], ["M9", 664.000, 62.0], ["M9", 664.000, 68.0],
  ["M9", 657.600, 106.0], ["M9", 657.600, 112.0], ["M9", 657.600, 118.0],
  ["M9", 664.000, 106.0], ["M9", 664.000, 112.0], ["M9", 664.000, 118.0],
  ["M9", 657.600, 156.0], ["M9", 657.600, 162.0], ["M9", 657.600, 168.0],
  ["M9", 664.000, 156.0], ["M9", 664.000, 162.0], ["M9", 664.000, 168.0],
  ["M9", 657.600, 206.0], ["M9", 657.600, 212.0], ["M9", 657.600, 218.0],
  ["M9", 664.000, 206.0], ["M9", 664.000, 212.0], ["M9", 664.000, 218.0],
  ["M9", 657.600, 256.0], ["M9", 657.600, 262.0], ["M9", 657.600, 268.0],
  ["M9", 664.000, 256.0], ["M9", 664.000, 262.0], ["M9", 664.000, 268.0]
]
# 78 bumps
sources.VSS = [
  ["M9", 33.600, 31.0], ["M9", 33.600, 37.0], ["M9", 33.600, 43.0],
  ["M9", 40.000, 31.0], ["M9", 40.000, 37.0], ["M9", 40.000, 43.0],
  ["M9", 33.600, 81.0], ["M9", 33.600, 87.0], ["M9", 33.600, 93.0],
  ["M9", 40.000, 81.0], ["M9", 40.000, 87.0], ["M9", 40.000, 93.0],
  ["M9", 33.600, 131.0], ["M9", 33.600, 137.0], ["M9", 33.600, 143.0],
  ["M9", 40.000, 131.0], ["M9", 40.000, 137.0], ["M9", 40.000, 143.0],
  ["M9", 33.600, 181.0], ["M9", 33.600, 187.0], ["M9", 33.600, 193.0],
  ["M9", 40.000, 181.0], ["M9", 40.000, 187.0], ["M9", 40.000, 193.0],
  ["M9", 33.600, 231.0], ["M9", 33.600, 237.0], ["M9", 33.600, 243.0],
  ["M9", 40.000, 231.0], ["M9", 40.000, 237.0], ["M9", 40.000, 243.0],
  ["M9", 33.600, 281.0], ["M9", 33.600, 287.0], ["M9", 33.600, 293.0],
  ["M9", 40.000, 281.0], ["M9", 40.000, 287.0], ["M9", 40.000, 293.0],
  ["M9", 84.800, 31.0], ["M9", 84.800, 37.0], ["M9", 84.800, 43.0],
  ["M9", 91.200, 31.0], ["M9", 91.200, 37.0], ["M9", 91.200, 43.0],
  ["M9", 84.800, 81.0], ["M9", 84.800, 87.0], ["M9", 84.800, 93.0],
  ["M9", 91.200, 81.0], ["M9", 91.200, 87.0], ["M9", 91.200, 93.0],
  ["M9", 84.800, 131.0], ["M9", 84.800, 137.0], ["M9", 84.800, 143.0],
  ["M9", 91.200, 131.0], ["M9", 91.200, 137.0], ["M9", 91.200, 143.0],
  ["M9", 84.800, 181.0], ["M9", 84.800, 187.0], ["M9", 84.800, 193.0],
  ["M9", 91.200, 181.0], ["M9", 91.200, 187.0], ["M9", 91.200, 193.0],
  ["M9", 84.800, 231.0], ["M9", 84.800, 237.0], ["M9", 84.800, 243.0],
  ["M9", 91.200, 231.0], ["M9", 91.200, 237.0], ["M9", 91.200, 243.0],
  ["M9", 84.800, 281.0], ["M9", 84.800, 287.0], ["M9", 84.800, 293.0],
  ["M9", 91.200, 281.0], ["M9", 91.200, 287.0], ["M9", 91.200, 293.0],
  ["M9", 129.600, 31.0], ["M9", 129.600, 37.0], ["M9", 129.600, 43.0],
  ["M9", 136.000, 31.0], ["M9", 136.000, 37.0], ["M9", 136.000, 43.0],
  ["M9", 142.400, 31.0], ["M9", 142.400, 37.0], ["M9", 142.400, 43.0],
  ["M9", 129.600, 81.0], ["M9", 129.600, 87.0], ["M9", 129.600, 93.0],
  ["M9", 136.000, 81.0], ["M9", 136.000, 87.0], ["M9", 136.000, 93.0],
  ["M9", 142.400, 81.0], ["M9", 142.400, 87.0], ["M9", 142.400, 93.0],
  ["M9", 129.600, 131.0], ["M9", 129.600, 137.0], ["M9", 129.600, 143.0],
  ["M9", 136.000, 131.0], ["M9", 136.000, 137.0], ["M9", 136.000, 143.0],
  ["M9", 142.400, 131.0], ["M9", 142.400, 137.0], ["M9", 142.400, 143.0],
  ["M9", 129.600, 181.0], ["M9", 129.600, 187.0], ["M9", 129.600, 193.0],
  ["M9", 136.000, 181.0], ["M9", 136.000, 187.0], ["M9", 136.000, 193.0],
  ["M9", 142.400, 181.0], ["M9", 142.400, 187.0], ["M9", 142.400, 193.0],
  ["M9", 129.600, 231.0], ["M9", 129.600, 237.0], ["M9", 129.600, 243.0],
  ["M9", 136.000, 231.0], ["M9", 136.000, 237.0], ["M9", 136.000, 243.0],
  ["M9", 142.400, 231.0], ["M9", 142.400, 237.0], ["M9", 142.400, 243.0],
  ["M9", 129.600, 281.0], ["M9", 129.600, 287.0], ["M9", 129.600, 293.0],
  ["M9", 136.000, 281.0], ["M9", 136.000, 287.0], ["M9", 136.000, 293.0],
  ["M9", 142.400, 281.0], ["M9", 142.400, 287.0], ["M9", 142.400, 293.0],
  ["M9", 180.800, 31.0], ["M9", 180.800, 37.0], ["M9", 180.800, 43.0],
  ["M9", 187.200, 31.0], ["M9", 187.200, 37.0], ["M9", 187.200, 43.0],
  ["M9", 193.600, 31.0], ["M9", 193.600, 37.0], ["M9", 193.600, 43.0],
  ["M9", 180.800, 81.0], ["M9", 180.800, 87.0], ["M9", 180.800, 93.0],
  ["M9", 187.200, 81.0], ["M9", 187.200, 87.0], ["M9", 187.200, 93.0],
  ["M9", 193.600, 81.0], ["M9", 193.600, 87.0], ["M9", 193.600, 93.0],
  ["M9", 180.800, 131.0], ["M9", 180.800, 137.0], ["M9", 180.800, 143.0],
  ["M9", 187.200, 131.0], ["M9", 187.200, 137.0], ["M9", 187.200, 143.0],
  ["M9", 193.600, 131.0], ["M9", 193.600, 137.0], ["M9", 193.600, 143.0],
  ["M9", 180.800, 181.0], ["M9", 180.800, 187.0], ["M9", 180.800, 193.0],
  ["M9", 187.200, 181.0], ["M9", 187.200, 187.0], ["M9", 187.200, 193.0],
  ["M9", 193.600, 181.0], ["M9", 193.600, 187.0], ["M9", 193.600, 193.0],
  ["M9", 180.800, 231.0], ["M9", 180.800, 237.0], ["M9", 180.800, 243.0],
  ["M9", 187.200, 231.0], ["M9", 187.200, 237.0], ["M9", 187.200, 243.0],
  ["M9", 193.600, 231.0], ["M9", 193.600, 237.0], ["M9", 193.600, 243.0],
  ["M9", 180.800, 281.0], ["M9", 180.800, 287.0], ["M9", 180.800, 293.0],
  ["M9", 187.200, 281.0], ["M9", 187.200, 287.0], ["M9", 187.200, 293.0],
  ["M9", 193.600, 281.0], ["M9", 193.600, 287.0], ["M9", 193.600, 293.0],
  ["M9", 232.000, 31.0], ["M9", 232.000, 37.0], ["M9", 232.000, 43.0],
  ["M9", 238.400, 31.0], ["M9", 238.400, 37.0], ["M9", 238.400, 43.0],
  ["M9", 244.800, 31.0], ["M9", 244.800, 37.0], ["M9", 244.800, 43.0],
  ["M9", 232.000, 81.0], ["M9", 232.000, 87.0], ["M9", 232.000, 93.0],
  ["M9", 238.400, 81.0], ["M9", 238.400, 87.0], ["M9", 238.400, 93.0],
  ["M9", 244.800, 81.0], ["M9", 244.800, 87.0], ["M9", 244.800, 93.0],
  ["M9", 232.000, 131.0], ["M9", 232.000, 137.0], ["M9", 232.000, 143.0],
  ["M9", 238.400, 131.0], ["M9", 238.400, 137.0], ["M9", 238.400, 143.0],
  ["M9", 244.800, 131.0], ["M9", 244.800, 137.0], ["M9", 244.800, 143.0],
  ["M9", 232.000, 181.0], ["M9", 232.000, 187.0], ["M9", 232.000, 193.0],
  ["M9", 238.400, 181.0], ["M9", 238.400, 187.0], ["M9", 238.400, 193.0],
  ["M9", 244.800, 181.0], ["M9", 244.800, 187.0], ["M9", 244.800, 193.0],
  ["M9", 232.000, 231.0], ["M9", 232.000, 237.0], ["M9", 232.000, 243.0],
  ["M9", 238.400, 231.0], ["M9", 238.400, 237.0], ["M9", 238.400, 243.0],
  ["M9", 244.800, 231.0], ["M9", 244.800, 237.0], ["M9", 244.800, 243.0],
  ["M9", 232.000, 281.0], ["M9", 232.000, 287.0], ["M9", 232.000, 293.0],
  ["M9", 238.400, 281.0], ["M9", 238.400, 287.0], ["M9", 238.400, 293.0],
  ["M9", 244.800, 281.0], ["M9", 244.800, 287.0], ["M9", 244.800, 293.0],
  ["M9", 283.200, 31.0], ["M9", 283.200, 37.0], ["M9", 283.200, 43.0],
  ["M9", 289.600, 31.0], ["M9", 289.600, 37.0], ["M9", 289.600, 43.0],
  ["M9", 283.200, 81.0], ["M9", 283.200, 87.0], ["M9", 283.200, 93.0],
  ["M9", 289.600, 81.0], ["M9", 289.600, 87.0], ["M9", 289.600, 93.0],
  ["M9", 283.200, 131.0], ["M9", 283.200, 137.0], ["M9", 283.200, 143.0],
  ["M9", 289.600, 131.0], ["M9", 289.600, 137.0], ["M9", 289.600, 143.0],
  ["M9", 283.200, 181.0], ["M9", 283.200, 187.0], ["M9", 283.200, 193.0],
  ["M9", 289.600, 181.0], ["M9", 289.600, 187.0], ["M9", 289.600, 193.0],
  ["M9", 283.200, 231.0], ["M9", 283.200, 237.0], ["M9", 283.200, 243.0],
  ["M9", 289.600, 231.0], ["M9", 289.600, 237.0], ["M9", 289.600, 243.0],
  ["M9", 283.200, 281.0], ["M9", 283.200, 287.0], ["M9", 283.200, 293.0],
  ["M9", 289.600, 281.0], ["M9", 289.600, 287.0], ["M9", 289.600, 293.0],
  ["M9", 334.400, 31.0], ["M9", 334.400, 37.0], ["M9", 334.400, 43.0],
  ["M9", 340.800, 31.0], ["M9", 340.800, 37.0], ["M9", 340.800, 43.0],
  ["M9", 334.400, 81.0], ["M9", 334.400, 87.0], ["M9", 334.400, 93.0],
  ["M9", 340.800, 81.0], ["M9", 340.800, 87.0], ["M9", 340.800, 93.0],
  ["M9", 334.400, 131.0], ["M9", 334.400, 137.0], ["M9", 334.400, 143.0],
  ["M9", 340.800, 131.0], ["M9", 340.800, 137.0], ["M9", 340.800, 143.0],
  ["M9", 334.400, 181.0], ["M9", 334.400, 187.0], ["M9", 334.400, 193.0],
  ["M9", 340.800, 181.0], ["M9", 340.800, 187.0], ["M9", 340.800, 193.0],
  ["M9", 334.400, 231.0], ["M9", 334.400, 237.0], ["M9", 334.400, 243.0],
  ["M9", 340.800, 231.0], ["M9", 340.800, 237.0], ["M9", 340.800, 243.0],
  ["M9", 334.400, 281.0], ["M9", 334.400, 287.0], ["M9", 334.400, 293.0],
  ["M9", 340.800, 281.0], ["M9", 340.800, 287.0], ["M9", 340.800, 293.0],
  ["M9", 379.200, 31.0], ["M9", 379.200, 37.0], ["M9", 379.200, 43.0],
  ["M9", 385.600, 31.0], ["M9", 385.600, 37.0], ["M9", 385.600, 43.0],
  ["M9", 392.000, 31.0], ["M9", 392.000, 37.0], ["M9", 392.000, 43.0],
  ["M9", 379.200, 81.0], ["M9", 379.200, 87.0], ["M9", 379.200, 93.0],
  ["M9", 385.600, 81.0], ["M9", 385.600, 87.0], ["M9", 385.600, 93.0],
  ["M9", 392.000, 81.0], ["M9", 392.000, 87.0], ["M9", 392.000, 93.0],
  ["M9", 379.200, 131.0], ["M9", 379.200, 137.0], ["M9", 379.200, 143.0],
  ["M9", 385.600, 131.0], ["M9", 385.600, 137.0], ["M9", 385.600, 143.0],
  ["M9", 392.000, 131.0], ["M9", 392.000, 137.0], ["M9", 392.000, 143.0],
  ["M9", 379.200, 181.0], ["M9", 379.200, 187.0], ["M9", 379.200, 193.0],
  ["M9", 385.600, 181.0], ["M9", 385.600, 187.0], ["M9", 385.600, 193.0],
  ["M9", 392.000, 181.0], ["M9", 392.000, 187.0], ["M9", 392.000, 193.0],
  ["M9", 379.200, 231.0], ["M9", 379.200, 237.0], ["M9", 379.200, 243.0],
  ["M9", 385.600, 231.0], ["M9", 385.600, 237.0], ["M9", 385.600, 243.0],
  ["M9", 392.000, 231.0], ["M9", 392.000, 237.0], ["M9", 392.000, 243.0],
  ["M9", 379.200, 281.0], ["M9", 379.200, 287.0], ["M9", 379.200, 293.0],
  ["M9", 385.600, 281.0], ["M9", 385.600, 287.0], ["M9", 385.600, 293.0],
  ["M9", 392.000, 281.0], ["M9", 392.000, 287.0], ["M9", 392.000, 293.0],
  ["M9", 430.400, 31.0], ["M9", 430.400, 37.0], ["M9", 430.400, 43.0],
  ["M9", 436.800, 31.0], ["M9", 436.800, 37.0], ["M9", 436.800, 43.0],
  ["M9", 443.200, 31.0], ["M9", 443.200, 37.0], ["M9", 443.200, 43.0],
  ["M9", 430.400, 81.0], ["M9", 430.400, 87.0], ["M9", 430.400, 93.0],
  ["M9", 436.800, 81.0], ["M9", 436.800, 87.0], ["M9", 436.800, 93.0],
  ["M9", 443.200, 81.0], ["M9", 443.200, 87.0], ["M9", 443.200, 93.0],
  ["M9", 430.400, 131.0], ["M9", 430.400, 137.0], ["M9", 430.400, 143.0],
  ["M9", 436.800, 131.0], ["M9", 436.800, 137.0], ["M9", 436.800, 143.0],
  ["M9", 443.200, 131.0], ["M9", 443.200, 137.0], ["M9", 443.200, 143.0],
  ["M9", 430.400, 181.0], ["M9", 430.400, 187.0], ["M9", 430.400, 193.0],
  ["M9", 436.800, 181.0], ["M9", 436.800, 187.0], ["M9", 436.800, 193.0],
  ["M9", 443.200, 181.0], ["M9", 443.200, 187.0], ["M9", 443.200, 193.0],
  ["M9", 430.400, 231.0], ["M9", 430.400, 237.0], ["M9", 430.400, 243.0],
  ["M9", 436.800, 231.0], ["M9", 436.800, 237.0], ["M9", 436.800, 243.0],
  ["M9", 443.200, 231.0], ["M9", 443.200, 237.0], ["M9", 443.200, 243.0],
  ["M9", 430.400, 281.0], ["M9", 430.400, 287.0], ["M9", 430.400, 293.0],
  ["M9", 436.800, 281.0], ["M9", 436.800, 287.0], ["M9", 436.800, 293.0],
  ["M9", 443.200, 281.0], ["M9", 443.200, 287.0], ["M9", 443.200, 293.0],
  ["M9", 481.600, 31.0], ["M9", 481.600, 37.0], ["M9", 481.600, 43.0],
  ["M9", 488.000, 31.0], ["M9", 488.000, 37.0], ["M9", 488.000, 43.0],
  ["M9", 494.400, 31.0], ["M9", 494.400, 37.0], ["M9", 494.400, 43.0],
  ["M9", 481.600, 81.0], ["M9", 481.600, 87.0], ["M9", 481.600, 93.0],
  ["M9", 488.000, 81.0], ["M9", 488.000, 87.0], ["M9", 488.000, 93.0],
  ["M9", 494.400, 81.0], ["M9", 494.400, 87.0], ["M9", 494.400, 93.0],
  ["M9", 481.600, 131.0], ["M9", 481.600, 137.0], ["M9", 481.600, 143.0],
  ["M9", 488.000, 131.0], ["M9", 488.000, 137.0], ["M9", 488.000, 143.0],
  ["M9", 494.400, 131.0], ["M9", 494.400, 137.0], ["M9", 494.400, 143.0],
  ["M9", 481.600, 181.0], ["M9", 481.600, 187.0], ["M9", 481.600, 193.0],
  ["M9", 488.000, 181.0], ["M9", 488.000, 187.0], ["M9", 488.000, 193.0],
  ["M9", 494.400, 181.0], ["M9", 494.400, 187.0], ["M9", 494.400, 193.0],
  ["M9", 481.600, 231.0], ["M9", 481.600, 237.0], ["M9", 481.600, 243.0],
  ["M9", 488.000, 231.0], ["M9", 488.000, 237.0], ["M9", 488.000, 243.0],
  ["M9", 494.400, 231.0], ["M9", 494.400, 237.0], ["M9", 494.400, 243.0],
  ["M9", 481.600, 281.0], ["M9", 481.600, 287.0], ["M9", 481.600, 293.0],
  ["M9", 488.000, 281.0], ["M9", 488.000, 287.0], ["M9", 488.000, 293.0],
  ["M9", 494.400, 281.0], ["M9", 494.400, 287.0], ["M9", 494.400, 293.0],
  ["M9", 532.800, 31.0], ["M9", 532.800, 37.0], ["M9", 532.800, 43.0],
  ["M9", 539.200, 31.0], ["M9", 539.200, 37.0], ["M9", 539.200, 43.0],
  ["M9", 532.800, 81.0], ["M9", 532.800, 87.0], ["M9", 532.800, 93.0],
  ["M9", 539.200, 81.0], ["M9", 539.200, 87.0], ["M9", 539.200, 93.0],
  ["M9", 532.800, 131.0], ["M9", 532.800, 137.0], ["M9", 532.800, 143.0],
  ["M9", 539.200, 131.0], ["M9", 539.200, 137.0], ["M9", 539.200, 143.0],
  ["M9", 532.800, 181.0], ["M9", 532.800, 187.0], ["M9", 532.800, 193.0],
  ["M9", 539.200, 181.0], ["M9", 539.200, 187.0], ["M9", 539.200, 193.0],
  ["M9", 532.800, 231.0], ["M9", 532.800, 237.0], ["M9", 532.800, 243.0],
  ["M9", 539.200, 231.0], ["M9", 539.200, 237.0], ["M9", 539.200, 243.0],
  ["M9", 532.800, 281.0], ["M9", 532.800, 287.0], ["M9", 532.800, 293.0],
  ["M9", 539.200, 281.0], ["M9", 539.200, 287.0], ["M9", 539.200, 293.0],
  ["M9", 584.000, 31.0], ["M9", 584.000, 37.0], ["M9", 584.000, 43.0],
  ["M9", 590.400, 31.0], ["M9", 590.400, 37.0], ["M9", 590.400, 43.0],
  ["M9", 584.000, 81.0], ["M9", 584.000, 87.0], ["M9", 584.000, 93.0],
  ["M9", 590.400, 81.0], ["M9", 590.400, 87.0], ["M9", 590.400, 93.0],
  ["M9", 584.000, 131.0], ["M9", 584.000, 137.0], ["M9", 584.000, 143.0],
  ["M9", 590.400, 131.0], ["M9", 590.400, 137.0], ["M9", 590.400, 143.0],
  ["M9", 584.000, 181.0], ["M9", 584.000, 187.0], ["M9", 584.000, 193.0],
  ["M9", 590.400, 181.0], ["M9", 590.400, 187.0], ["M9", 590.400, 193.0],
  ["M9", 584.000, 231.0], ["M9", 584.000, 237.0], ["M9", 584.000, 243.0],
  ["M9", 590.400, 231.0], ["M9", 590.400, 237.0], ["M9", 590.400, 243.0],
  ["M9", 584.000, 281.0], ["M9", 584.000, 287.0], ["M9", 584.000, 293.0],
  ["M9", 590.400, 281.0], ["M9", 590.400, 287.0], ["M9", 590.400, 293.0],
  ["M9", 635.200, 31.0], ["M9", 635.200, 37.0], ["M9", 635.200, 43.0],
  ["M9", 641.600, 31.0], ["M9", 641.600, 37.0], ["M9", 641.600, 43.0],
  ["M9", 635.200, 81.0], ["M9", 635.200, 87.0], ["M9", 635.200, 93.0],
  ["M9", 641.600, 81.0], ["M9", 641.600, 87.0], ["M9", 641.600, 93.0],
  ["M9", 635.200, 131.0], ["M9", 635.200, 137.0], ["M9", 635.200, 143.0],
  ["M9", 641.600, 131.0], ["M9", 641.600, 137.0], ["M9", 641.600, 143.0],
  ["M9", 635.200, 181.0], ["M9", 635.200, 187.0], ["M9", 635.200, 193.0],
  ["M9", 641.600, 181.0], ["M9", 641.600, 187.0], ["M9", 641.600, 193.0],
  ["M9", 635.200, 231.0], ["M9", 635.200, 237.0], ["M9", 635.200, 243.0],
  ["M9", 641.600, 231.0], ["M9", 641.600, 237.0], ["M9", 641.600, 243.0],
  ["M9", 635.200, 281.0], ["M9", 635.200, 287.0], ["M9", 635.200, 293.0],
  ["M9", 641.600, 281.0], ["M9", 641.600, 287.0], ["M9", 641.600, 293.0]
]
