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

# register handshake between the ring and the core, and core_up with its
# acknowledge, which is the ring node's synchroniser output
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request*", "u_ring_node.status_request*",
        "u_ring_crossing.config_acknowledge*", "u_ring_crossing.status_acknowledge*",
        "u_ring_crossing.core_up*", "u_ring_node.u_core_up_sync.q*"]
reason = "request, acknowledge, core_up and core_up acknowledge levels, each through a two-stage synchroniser"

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
  ["M9", 4.000, 6.0], ["M9", 4.000, 12.0], ["M9", 4.000, 18.0],
  ["M9", 8.800, 6.0], ["M9", 8.800, 12.0], ["M9", 8.800, 18.0],
  ["M9", 13.600, 6.0], ["M9", 13.600, 12.0], ["M9", 13.600, 18.0],
  ["M9", 18.400, 6.0], ["M9", 18.400, 12.0], ["M9", 18.400, 18.0],
  ["M9", 4.000, 56.0], ["M9", 4.000, 62.0], ["M9", 4.000, 68.0],
  ["M9", 8.800, 56.0], ["M9", 8.800, 62.0], ["M9", 8.800, 68.0],
  ["M9", 13.600, 56.0], ["M9", 13.600, 62.0], ["M9", 13.600, 68.0],
  ["M9", 18.400, 56.0], ["M9", 18.400, 62.0], ["M9", 18.400, 68.0],
  ["M9", 4.000, 106.0], ["M9", 4.000, 112.0], ["M9", 4.000, 118.0],
  ["M9", 8.800, 106.0], ["M9", 8.800, 112.0], ["M9", 8.800, 118.0],
  ["M9", 13.600, 106.0], ["M9", 13.600, 112.0], ["M9", 13.600, 118.0],
  ["M9", 18.400, 106.0], ["M9", 18.400, 112.0], ["M9", 18.400, 118.0],
  ["M9", 4.000, 156.0], ["M9", 4.000, 162.0], ["M9", 4.000, 168.0],
  ["M9", 8.800, 156.0], ["M9", 8.800, 162.0], ["M9", 8.800, 168.0],
  ["M9", 13.600, 156.0], ["M9", 13.600, 162.0], ["M9", 13.600, 168.0],
  ["M9", 18.400, 156.0], ["M9", 18.400, 162.0], ["M9", 18.400, 168.0],
  ["M9", 4.000, 206.0], ["M9", 4.000, 212.0], ["M9", 4.000, 218.0],
  ["M9", 8.800, 206.0], ["M9", 8.800, 212.0], ["M9", 8.800, 218.0],
  ["M9", 13.600, 206.0], ["M9", 13.600, 212.0], ["M9", 13.600, 218.0],
  ["M9", 18.400, 206.0], ["M9", 18.400, 212.0], ["M9", 18.400, 218.0],
  ["M9", 4.000, 256.0], ["M9", 4.000, 262.0], ["M9", 4.000, 268.0],
  ["M9", 8.800, 256.0], ["M9", 8.800, 262.0], ["M9", 8.800, 268.0],
  ["M9", 13.600, 256.0], ["M9", 13.600, 262.0], ["M9", 13.600, 268.0],
  ["M9", 18.400, 256.0], ["M9", 18.400, 262.0], ["M9", 18.400, 268.0],
  ["M9", 56.800, 6.0], ["M9", 56.800, 12.0], ["M9", 56.800, 18.0],
  ["M9", 61.600, 6.0], ["M9", 61.600, 12.0], ["M9", 61.600, 18.0],
  ["M9", 66.400, 6.0], ["M9", 66.400, 12.0], ["M9", 66.400, 18.0],
  ["M9", 56.800, 56.0], ["M9", 56.800, 62.0], ["M9", 56.800, 68.0],
  ["M9", 61.600, 56.0], ["M9", 61.600, 62.0], ["M9", 61.600, 68.0],
  ["M9", 66.400, 56.0], ["M9", 66.400, 62.0], ["M9", 66.400, 68.0],
  ["M9", 56.800, 106.0], ["M9", 56.800, 112.0], ["M9", 56.800, 118.0],
  ["M9", 61.600, 106.0], ["M9", 61.600, 112.0], ["M9", 61.600, 118.0],
  ["M9", 66.400, 106.0], ["M9", 66.400, 112.0], ["M9", 66.400, 118.0],
  ["M9", 56.800, 156.0], ["M9", 56.800, 162.0], ["M9", 56.800, 168.0],
  ["M9", 61.600, 156.0], ["M9", 61.600, 162.0], ["M9", 61.600, 168.0],
  ["M9", 66.400, 156.0], ["M9", 66.400, 162.0], ["M9", 66.400, 168.0],
  ["M9", 56.800, 206.0], ["M9", 56.800, 212.0], ["M9", 56.800, 218.0],
  ["M9", 61.600, 206.0], ["M9", 61.600, 212.0], ["M9", 61.600, 218.0],
  ["M9", 66.400, 206.0], ["M9", 66.400, 212.0], ["M9", 66.400, 218.0],
  ["M9", 56.800, 256.0], ["M9", 56.800, 262.0], ["M9", 56.800, 268.0],
  ["M9", 61.600, 256.0], ["M9", 61.600, 262.0], ["M9", 61.600, 268.0],
  ["M9", 66.400, 256.0], ["M9", 66.400, 262.0], ["M9", 66.400, 268.0],
  ["M9", 104.800, 6.0], ["M9", 104.800, 12.0], ["M9", 104.800, 18.0],
  ["M9", 109.600, 6.0], ["M9", 109.600, 12.0], ["M9", 109.600, 18.0],
  ["M9", 114.400, 6.0], ["M9", 114.400, 12.0], ["M9", 114.400, 18.0],
  ["M9", 119.200, 6.0], ["M9", 119.200, 12.0], ["M9", 119.200, 18.0],
  ["M9", 104.800, 56.0], ["M9", 104.800, 62.0], ["M9", 104.800, 68.0],
  ["M9", 109.600, 56.0], ["M9", 109.600, 62.0], ["M9", 109.600, 68.0],
  ["M9", 114.400, 56.0], ["M9", 114.400, 62.0], ["M9", 114.400, 68.0],
  ["M9", 119.200, 56.0], ["M9", 119.200, 62.0], ["M9", 119.200, 68.0],
  ["M9", 104.800, 106.0], ["M9", 104.800, 112.0], ["M9", 104.800, 118.0],
  ["M9", 109.600, 106.0], ["M9", 109.600, 112.0], ["M9", 109.600, 118.0],
  ["M9", 114.400, 106.0], ["M9", 114.400, 112.0], ["M9", 114.400, 118.0],
  ["M9", 119.200, 106.0], ["M9", 119.200, 112.0], ["M9", 119.200, 118.0],
  ["M9", 104.800, 156.0], ["M9", 104.800, 162.0], ["M9", 104.800, 168.0],
  ["M9", 109.600, 156.0], ["M9", 109.600, 162.0], ["M9", 109.600, 168.0],
  ["M9", 114.400, 156.0], ["M9", 114.400, 162.0], ["M9", 114.400, 168.0],
  ["M9", 119.200, 156.0], ["M9", 119.200, 162.0], ["M9", 119.200, 168.0],
  ["M9", 104.800, 206.0], ["M9", 104.800, 212.0], ["M9", 104.800, 218.0],
  ["M9", 109.600, 206.0], ["M9", 109.600, 212.0], ["M9", 109.600, 218.0],
  ["M9", 114.400, 206.0], ["M9", 114.400, 212.0], ["M9", 114.400, 218.0],
  ["M9", 119.200, 206.0], ["M9", 119.200, 212.0], ["M9", 119.200, 218.0],
  ["M9", 104.800, 256.0], ["M9", 104.800, 262.0], ["M9", 104.800, 268.0],
  ["M9", 109.600, 256.0], ["M9", 109.600, 262.0], ["M9", 109.600, 268.0],
  ["M9", 114.400, 256.0], ["M9", 114.400, 262.0], ["M9", 114.400, 268.0],
  ["M9", 119.200, 256.0], ["M9", 119.200, 262.0], ["M9", 119.200, 268.0],
  ["M9", 157.600, 6.0], ["M9", 157.600, 12.0], ["M9", 157.600, 18.0],
  ["M9", 162.400, 6.0], ["M9", 162.400, 12.0], ["M9", 162.400, 18.0],
  ["M9", 167.200, 6.0], ["M9", 167.200, 12.0], ["M9", 167.200, 18.0],
  ["M9", 157.600, 56.0], ["M9", 157.600, 62.0], ["M9", 157.600, 68.0],
  ["M9", 162.400, 56.0], ["M9", 162.400, 62.0], ["M9", 162.400, 68.0],
  ["M9", 167.200, 56.0], ["M9", 167.200, 62.0], ["M9", 167.200, 68.0],
  ["M9", 157.600, 106.0], ["M9", 157.600, 112.0], ["M9", 157.600, 118.0],
  ["M9", 162.400, 106.0], ["M9", 162.400, 112.0], ["M9", 162.400, 118.0],
  ["M9", 167.200, 106.0], ["M9", 167.200, 112.0], ["M9", 167.200, 118.0],
  ["M9", 157.600, 156.0], ["M9", 157.600, 162.0], ["M9", 157.600, 168.0],
  ["M9", 162.400, 156.0], ["M9", 162.400, 162.0], ["M9", 162.400, 168.0],
  ["M9", 167.200, 156.0], ["M9", 167.200, 162.0], ["M9", 167.200, 168.0],
  ["M9", 157.600, 206.0], ["M9", 157.600, 212.0], ["M9", 157.600, 218.0],
  ["M9", 162.400, 206.0], ["M9", 162.400, 212.0], ["M9", 162.400, 218.0],
  ["M9", 167.200, 206.0], ["M9", 167.200, 212.0], ["M9", 167.200, 218.0],
  ["M9", 157.600, 256.0], ["M9", 157.600, 262.0], ["M9", 157.600, 268.0],
  ["M9", 162.400, 256.0], ["M9", 162.400, 262.0], ["M9", 162.400, 268.0],
  ["M9", 167.200, 256.0], ["M9", 167.200, 262.0], ["M9", 167.200, 268.0],
  ["M9", 205.600, 6.0], ["M9", 205.600, 12.0], ["M9", 205.600, 18.0],
  ["M9", 210.400, 6.0], ["M9", 210.400, 12.0], ["M9", 210.400, 18.0],
  ["M9", 215.200, 6.0], ["M9", 215.200, 12.0], ["M9", 215.200, 18.0],
  ["M9", 220.000, 6.0], ["M9", 220.000, 12.0], ["M9", 220.000, 18.0],
  ["M9", 205.600, 56.0], ["M9", 205.600, 62.0], ["M9", 205.600, 68.0],
  ["M9", 210.400, 56.0], ["M9", 210.400, 62.0], ["M9", 210.400, 68.0],
  ["M9", 215.200, 56.0], ["M9", 215.200, 62.0], ["M9", 215.200, 68.0],
  ["M9", 220.000, 56.0], ["M9", 220.000, 62.0], ["M9", 220.000, 68.0],
  ["M9", 205.600, 106.0], ["M9", 205.600, 112.0], ["M9", 205.600, 118.0],
  ["M9", 210.400, 106.0], ["M9", 210.400, 112.0], ["M9", 210.400, 118.0],
  ["M9", 215.200, 106.0], ["M9", 215.200, 112.0], ["M9", 215.200, 118.0],
  ["M9", 220.000, 106.0], ["M9", 220.000, 112.0], ["M9", 220.000, 118.0],
  ["M9", 205.600, 156.0], ["M9", 205.600, 162.0], ["M9", 205.600, 168.0],
  ["M9", 210.400, 156.0], ["M9", 210.400, 162.0], ["M9", 210.400, 168.0],
  ["M9", 215.200, 156.0], ["M9", 215.200, 162.0], ["M9", 215.200, 168.0],
  ["M9", 220.000, 156.0], ["M9", 220.000, 162.0], ["M9", 220.000, 168.0],
  ["M9", 205.600, 206.0], ["M9", 205.600, 212.0], ["M9", 205.600, 218.0],
  ["M9", 210.400, 206.0], ["M9", 210.400, 212.0], ["M9", 210.400, 218.0],
  ["M9", 215.200, 206.0], ["M9", 215.200, 212.0], ["M9", 215.200, 218.0],
  ["M9", 220.000, 206.0], ["M9", 220.000, 212.0], ["M9", 220.000, 218.0],
  ["M9", 205.600, 256.0], ["M9", 205.600, 262.0], ["M9", 205.600, 268.0],
  ["M9", 210.400, 256.0], ["M9", 210.400, 262.0], ["M9", 210.400, 268.0],
  ["M9", 215.200, 256.0], ["M9", 215.200, 262.0], ["M9", 215.200, 268.0],
  ["M9", 220.000, 256.0], ["M9", 220.000, 262.0], ["M9", 220.000, 268.0],
  ["M9", 258.400, 6.0], ["M9", 258.400, 12.0], ["M9", 258.400, 18.0],
  ["M9", 263.200, 6.0], ["M9", 263.200, 12.0], ["M9", 263.200, 18.0],
  ["M9", 268.000, 6.0], ["M9", 268.000, 12.0], ["M9", 268.000, 18.0],
  ["M9", 258.400, 56.0], ["M9", 258.400, 62.0], ["M9", 258.400, 68.0],
  ["M9", 263.200, 56.0], ["M9", 263.200, 62.0], ["M9", 263.200, 68.0],
  ["M9", 268.000, 56.0], ["M9", 268.000, 62.0], ["M9", 268.000, 68.0],
  ["M9", 258.400, 106.0], ["M9", 258.400, 112.0], ["M9", 258.400, 118.0],
  ["M9", 263.200, 106.0], ["M9", 263.200, 112.0], ["M9", 263.200, 118.0],
  ["M9", 268.000, 106.0], ["M9", 268.000, 112.0], ["M9", 268.000, 118.0],
  ["M9", 258.400, 156.0], ["M9", 258.400, 162.0], ["M9", 258.400, 168.0],
  ["M9", 263.200, 156.0], ["M9", 263.200, 162.0], ["M9", 263.200, 168.0],
  ["M9", 268.000, 156.0], ["M9", 268.000, 162.0], ["M9", 268.000, 168.0],
  ["M9", 258.400, 206.0], ["M9", 258.400, 212.0], ["M9", 258.400, 218.0],
  ["M9", 263.200, 206.0], ["M9", 263.200, 212.0], ["M9", 263.200, 218.0],
  ["M9", 268.000, 206.0], ["M9", 268.000, 212.0], ["M9", 268.000, 218.0],
  ["M9", 258.400, 256.0], ["M9", 258.400, 262.0], ["M9", 258.400, 268.0],
  ["M9", 263.200, 256.0], ["M9", 263.200, 262.0], ["M9", 263.200, 268.0],
  ["M9", 268.000, 256.0], ["M9", 268.000, 262.0], ["M9", 268.000, 268.0],
  ["M9", 306.400, 6.0], ["M9", 306.400, 12.0], ["M9", 306.400, 18.0],
  ["M9", 311.200, 6.0], ["M9", 311.200, 12.0], ["M9", 311.200, 18.0],
  ["M9", 316.000, 6.0], ["M9", 316.000, 12.0], ["M9", 316.000, 18.0],
  ["M9", 306.400, 56.0], ["M9", 306.400, 62.0], ["M9", 306.400, 68.0],
  ["M9", 311.200, 56.0], ["M9", 311.200, 62.0], ["M9", 311.200, 68.0],
  ["M9", 316.000, 56.0], ["M9", 316.000, 62.0], ["M9", 316.000, 68.0],
  ["M9", 306.400, 106.0], ["M9", 306.400, 112.0], ["M9", 306.400, 118.0],
  ["M9", 311.200, 106.0], ["M9", 311.200, 112.0], ["M9", 311.200, 118.0],
  ["M9", 316.000, 106.0], ["M9", 316.000, 112.0], ["M9", 316.000, 118.0],
  ["M9", 306.400, 156.0], ["M9", 306.400, 162.0], ["M9", 306.400, 168.0],
  ["M9", 311.200, 156.0], ["M9", 311.200, 162.0], ["M9", 311.200, 168.0],
  ["M9", 316.000, 156.0], ["M9", 316.000, 162.0], ["M9", 316.000, 168.0],
  ["M9", 306.400, 206.0], ["M9", 306.400, 212.0], ["M9", 306.400, 218.0],
  ["M9", 311.200, 206.0], ["M9", 311.200, 212.0], ["M9", 311.200, 218.0],
  ["M9", 316.000, 206.0], ["M9", 316.000, 212.0], ["M9", 316.000, 218.0],
  ["M9", 306.400, 256.0], ["M9", 306.400, 262.0], ["M9", 306.400, 268.0],
  ["M9", 311.200, 256.0], ["M9", 311.200, 262.0], ["M9", 311.200, 268.0],
  ["M9", 316.000, 256.0], ["M9", 316.000, 262.0], ["M9", 316.000, 268.0],
  ["M9", 354.400, 6.0], ["M9", 354.400, 12.0], ["M9", 354.400, 18.0],
  ["M9", 359.200, 6.0], ["M9", 359.200, 12.0], ["M9", 359.200, 18.0],
  ["M9", 364.000, 6.0], ["M9", 364.000, 12.0], ["M9", 364.000, 18.0],
  ["M9", 368.800, 6.0], ["M9", 368.800, 12.0], ["M9", 368.800, 18.0],
  ["M9", 354.400, 56.0], ["M9", 354.400, 62.0], ["M9", 354.400, 68.0],
  ["M9", 359.200, 56.0], ["M9", 359.200, 62.0], ["M9", 359.200, 68.0],
  ["M9", 364.000, 56.0], ["M9", 364.000, 62.0], ["M9", 364.000, 68.0],
  ["M9", 368.800, 56.0], ["M9", 368.800, 62.0], ["M9", 368.800, 68.0],
  ["M9", 354.400, 106.0], ["M9", 354.400, 112.0], ["M9", 354.400, 118.0],
  ["M9", 359.200, 106.0], ["M9", 359.200, 112.0], ["M9", 359.200, 118.0],
  ["M9", 364.000, 106.0], ["M9", 364.000, 112.0], ["M9", 364.000, 118.0],
  ["M9", 368.800, 106.0], ["M9", 368.800, 112.0], ["M9", 368.800, 118.0],
  ["M9", 354.400, 156.0], ["M9", 354.400, 162.0], ["M9", 354.400, 168.0],
  ["M9", 359.200, 156.0], ["M9", 359.200, 162.0], ["M9", 359.200, 168.0],
  ["M9", 364.000, 156.0], ["M9", 364.000, 162.0], ["M9", 364.000, 168.0],
  ["M9", 368.800, 156.0], ["M9", 368.800, 162.0], ["M9", 368.800, 168.0],
  ["M9", 354.400, 206.0], ["M9", 354.400, 212.0], ["M9", 354.400, 218.0],
  ["M9", 359.200, 206.0], ["M9", 359.200, 212.0], ["M9", 359.200, 218.0],
  ["M9", 364.000, 206.0], ["M9", 364.000, 212.0], ["M9", 364.000, 218.0],
  ["M9", 368.800, 206.0], ["M9", 368.800, 212.0], ["M9", 368.800, 218.0],
  ["M9", 354.400, 256.0], ["M9", 354.400, 262.0], ["M9", 354.400, 268.0],
  ["M9", 359.200, 256.0], ["M9", 359.200, 262.0], ["M9", 359.200, 268.0],
  ["M9", 364.000, 256.0], ["M9", 364.000, 262.0], ["M9", 364.000, 268.0],
  ["M9", 368.800, 256.0], ["M9", 368.800, 262.0], ["M9", 368.800, 268.0],
  ["M9", 407.200, 6.0], ["M9", 407.200, 12.0], ["M9", 407.200, 18.0],
  ["M9", 412.000, 6.0], ["M9", 412.000, 12.0], ["M9", 412.000, 18.0],
  ["M9", 416.800, 6.0], ["M9", 416.800, 12.0], ["M9", 416.800, 18.0],
  ["M9", 407.200, 56.0], ["M9", 407.200, 62.0], ["M9", 407.200, 68.0],
  ["M9", 412.000, 56.0], ["M9", 412.000, 62.0], ["M9", 412.000, 68.0],
  ["M9", 416.800, 56.0], ["M9", 416.800, 62.0], ["M9", 416.800, 68.0],
  ["M9", 407.200, 106.0], ["M9", 407.200, 112.0], ["M9", 407.200, 118.0],
  ["M9", 412.000, 106.0], ["M9", 412.000, 112.0], ["M9", 412.000, 118.0],
  ["M9", 416.800, 106.0], ["M9", 416.800, 112.0], ["M9", 416.800, 118.0],
  ["M9", 407.200, 156.0], ["M9", 407.200, 162.0], ["M9", 407.200, 168.0],
  ["M9", 412.000, 156.0], ["M9", 412.000, 162.0], ["M9", 412.000, 168.0],
  ["M9", 416.800, 156.0], ["M9", 416.800, 162.0], ["M9", 416.800, 168.0],
  ["M9", 407.200, 206.0], ["M9", 407.200, 212.0], ["M9", 407.200, 218.0],
  ["M9", 412.000, 206.0], ["M9", 412.000, 212.0], ["M9", 412.000, 218.0],
  ["M9", 416.800, 206.0], ["M9", 416.800, 212.0], ["M9", 416.800, 218.0],
  ["M9", 407.200, 256.0], ["M9", 407.200, 262.0], ["M9", 407.200, 268.0],
  ["M9", 412.000, 256.0], ["M9", 412.000, 262.0], ["M9", 412.000, 268.0],
  ["M9", 416.800, 256.0], ["M9", 416.800, 262.0], ["M9", 416.800, 268.0],
  ["M9", 455.200, 6.0], ["M9", 455.200, 12.0], ["M9", 455.200, 18.0],
  ["M9", 460.000, 6.0], ["M9", 460.000, 12.0], ["M9", 460.000, 18.0],
  ["M9", 464.800, 6.0], ["M9", 464.800, 12.0], ["M9", 464.800, 18.0],
  ["M9", 469.600, 6.0], ["M9", 469.600, 12.0], ["M9", 469.600, 18.0],
  ["M9", 455.200, 56.0], ["M9", 455.200, 62.0], ["M9", 455.200, 68.0],
  ["M9", 460.000, 56.0], ["M9", 460.000, 62.0], ["M9", 460.000, 68.0],
  ["M9", 464.800, 56.0], ["M9", 464.800, 62.0], ["M9", 464.800, 68.0],
  ["M9", 469.600, 56.0], ["M9", 469.600, 62.0], ["M9", 469.600, 68.0],
  ["M9", 455.200, 106.0], ["M9", 455.200, 112.0], ["M9", 455.200, 118.0],
  ["M9", 460.000, 106.0], ["M9", 460.000, 112.0], ["M9", 460.000, 118.0],
  ["M9", 464.800, 106.0], ["M9", 464.800, 112.0], ["M9", 464.800, 118.0],
  ["M9", 469.600, 106.0], ["M9", 469.600, 112.0], ["M9", 469.600, 118.0],
  ["M9", 455.200, 156.0], ["M9", 455.200, 162.0], ["M9", 455.200, 168.0],
  ["M9", 460.000, 156.0], ["M9", 460.000, 162.0], ["M9", 460.000, 168.0],
  ["M9", 464.800, 156.0], ["M9", 464.800, 162.0], ["M9", 464.800, 168.0],
  ["M9", 469.600, 156.0], ["M9", 469.600, 162.0], ["M9", 469.600, 168.0],
  ["M9", 455.200, 206.0], ["M9", 455.200, 212.0], ["M9", 455.200, 218.0],
  ["M9", 460.000, 206.0], ["M9", 460.000, 212.0], ["M9", 460.000, 218.0],
  ["M9", 464.800, 206.0], ["M9", 464.800, 212.0], ["M9", 464.800, 218.0],
  ["M9", 469.600, 206.0], ["M9", 469.600, 212.0], ["M9", 469.600, 218.0],
  ["M9", 455.200, 256.0], ["M9", 455.200, 262.0], ["M9", 455.200, 268.0],
  ["M9", 460.000, 256.0], ["M9", 460.000, 262.0], ["M9", 460.000, 268.0],
  ["M9", 464.800, 256.0], ["M9", 464.800, 262.0], ["M9", 464.800, 268.0],
  ["M9", 469.600, 256.0], ["M9", 469.600, 262.0], ["M9", 469.600, 268.0],
  ["M9", 508.000, 6.0], ["M9", 508.000, 12.0], ["M9", 508.000, 18.0],
  ["M9", 512.800, 6.0], ["M9", 512.800, 12.0], ["M9", 512.800, 18.0],
  ["M9", 517.600, 6.0], ["M9", 517.600, 12.0], ["M9", 517.600, 18.0],
  ["M9", 508.000, 56.0], ["M9", 508.000, 62.0], ["M9", 508.000, 68.0],
  ["M9", 512.800, 56.0], ["M9", 512.800, 62.0], ["M9", 512.800, 68.0],
  ["M9", 517.600, 56.0], ["M9", 517.600, 62.0], ["M9", 517.600, 68.0],
  ["M9", 508.000, 106.0], ["M9", 508.000, 112.0], ["M9", 508.000, 118.0],
  ["M9", 512.800, 106.0], ["M9", 512.800, 112.0], ["M9", 512.800, 118.0],
  ["M9", 517.600, 106.0], ["M9", 517.600, 112.0], ["M9", 517.600, 118.0],
  ["M9", 508.000, 156.0], ["M9", 508.000, 162.0], ["M9", 508.000, 168.0],
  ["M9", 512.800, 156.0], ["M9", 512.800, 162.0], ["M9", 512.800, 168.0],
  ["M9", 517.600, 156.0], ["M9", 517.600, 162.0], ["M9", 517.600, 168.0],
  ["M9", 508.000, 206.0], ["M9", 508.000, 212.0], ["M9", 508.000, 218.0],
  ["M9", 512.800, 206.0], ["M9", 512.800, 212.0], ["M9", 512.800, 218.0],
  ["M9", 517.600, 206.0], ["M9", 517.600, 212.0], ["M9", 517.600, 218.0],
  ["M9", 508.000, 256.0], ["M9", 508.000, 262.0], ["M9", 508.000, 268.0],
  ["M9", 512.800, 256.0], ["M9", 512.800, 262.0], ["M9", 512.800, 268.0],
  ["M9", 517.600, 256.0], ["M9", 517.600, 262.0], ["M9", 517.600, 268.0],
  ["M9", 556.000, 6.0], ["M9", 556.000, 12.0], ["M9", 556.000, 18.0],
  ["M9", 560.800, 6.0], ["M9", 560.800, 12.0], ["M9", 560.800, 18.0],
  ["M9", 565.600, 6.0], ["M9", 565.600, 12.0], ["M9", 565.600, 18.0],
  ["M9", 556.000, 56.0], ["M9", 556.000, 62.0], ["M9", 556.000, 68.0],
  ["M9", 560.800, 56.0], ["M9", 560.800, 62.0], ["M9", 560.800, 68.0],
  ["M9", 565.600, 56.0], ["M9", 565.600, 62.0], ["M9", 565.600, 68.0],
  ["M9", 556.000, 106.0], ["M9", 556.000, 112.0], ["M9", 556.000, 118.0],
  ["M9", 560.800, 106.0], ["M9", 560.800, 112.0], ["M9", 560.800, 118.0],
  ["M9", 565.600, 106.0], ["M9", 565.600, 112.0], ["M9", 565.600, 118.0],
  ["M9", 556.000, 156.0], ["M9", 556.000, 162.0], ["M9", 556.000, 168.0],
  ["M9", 560.800, 156.0], ["M9", 560.800, 162.0], ["M9", 560.800, 168.0],
  ["M9", 565.600, 156.0], ["M9", 565.600, 162.0], ["M9", 565.600, 168.0],
  ["M9", 556.000, 206.0], ["M9", 556.000, 212.0], ["M9", 556.000, 218.0],
  ["M9", 560.800, 206.0], ["M9", 560.800, 212.0], ["M9", 560.800, 218.0],
  ["M9", 565.600, 206.0], ["M9", 565.600, 212.0], ["M9", 565.600, 218.0],
  ["M9", 556.000, 256.0], ["M9", 556.000, 262.0], ["M9", 556.000, 268.0],
  ["M9", 560.800, 256.0], ["M9", 560.800, 262.0], ["M9", 560.800, 268.0],
  ["M9", 565.600, 256.0], ["M9", 565.600, 262.0], ["M9", 565.600, 268.0],
  ["M9", 604.000, 6.0], ["M9", 604.000, 12.0], ["M9", 604.000, 18.0],
  ["M9", 608.800, 6.0], ["M9", 608.800, 12.0], ["M9", 608.800, 18.0],
  ["M9", 613.600, 6.0], ["M9", 613.600, 12.0], ["M9", 613.600, 18.0],
  ["M9", 618.400, 6.0], ["M9", 618.400, 12.0], ["M9", 618.400, 18.0],
  ["M9", 604.000, 56.0], ["M9", 604.000, 62.0], ["M9", 604.000, 68.0],
  ["M9", 608.800, 56.0], ["M9", 608.800, 62.0], ["M9", 608.800, 68.0],
  ["M9", 613.600, 56.0], ["M9", 613.600, 62.0], ["M9", 613.600, 68.0],
  ["M9", 618.400, 56.0], ["M9", 618.400, 62.0], ["M9", 618.400, 68.0],
  ["M9", 604.000, 106.0], ["M9", 604.000, 112.0], ["M9", 604.000, 118.0],
  ["M9", 608.800, 106.0], ["M9", 608.800, 112.0], ["M9", 608.800, 118.0],
  ["M9", 613.600, 106.0], ["M9", 613.600, 112.0], ["M9", 613.600, 118.0],
  ["M9", 618.400, 106.0], ["M9", 618.400, 112.0], ["M9", 618.400, 118.0],
  ["M9", 604.000, 156.0], ["M9", 604.000, 162.0], ["M9", 604.000, 168.0],
  ["M9", 608.800, 156.0], ["M9", 608.800, 162.0], ["M9", 608.800, 168.0],
  ["M9", 613.600, 156.0], ["M9", 613.600, 162.0], ["M9", 613.600, 168.0],
  ["M9", 618.400, 156.0], ["M9", 618.400, 162.0], ["M9", 618.400, 168.0],
  ["M9", 604.000, 206.0], ["M9", 604.000, 212.0], ["M9", 604.000, 218.0],
  ["M9", 608.800, 206.0], ["M9", 608.800, 212.0], ["M9", 608.800, 218.0],
  ["M9", 613.600, 206.0], ["M9", 613.600, 212.0], ["M9", 613.600, 218.0],
  ["M9", 618.400, 206.0], ["M9", 618.400, 212.0], ["M9", 618.400, 218.0],
  ["M9", 604.000, 256.0], ["M9", 604.000, 262.0], ["M9", 604.000, 268.0],
  ["M9", 608.800, 256.0], ["M9", 608.800, 262.0], ["M9", 608.800, 268.0],
  ["M9", 613.600, 256.0], ["M9", 613.600, 262.0], ["M9", 613.600, 268.0],
  ["M9", 618.400, 256.0], ["M9", 618.400, 262.0], ["M9", 618.400, 268.0],
  ["M9", 656.800, 6.0], ["M9", 656.800, 12.0], ["M9", 656.800, 18.0],
  ["M9", 661.600, 6.0], ["M9", 661.600, 12.0], ["M9", 661.600, 18.0],
  ["M9", 666.400, 6.0], ["M9", 666.400, 12.0], ["M9", 666.400, 18.0],
  ["M9", 656.800, 56.0], ["M9", 656.800, 62.0], ["M9", 656.800, 68.0],
  ["M9", 661.600, 56.0], ["M9", 661.600, 62.0], ["M9", 661.600, 68.0],
  ["M9", 666.400, 56.0], ["M9", 666.400, 62.0], ["M9", 666.400, 68.0],
  ["M9", 656.800, 106.0], ["M9", 656.800, 112.0], ["M9", 656.800, 118.0],
  ["M9", 661.600, 106.0], ["M9", 661.600, 112.0], ["M9", 661.600, 118.0],
  ["M9", 666.400, 106.0], ["M9", 666.400, 112.0], ["M9", 666.400, 118.0],
  ["M9", 656.800, 156.0], ["M9", 656.800, 162.0], ["M9", 656.800, 168.0],
  ["M9", 661.600, 156.0], ["M9", 661.600, 162.0], ["M9", 661.600, 168.0],
  ["M9", 666.400, 156.0], ["M9", 666.400, 162.0], ["M9", 666.400, 168.0],
  ["M9", 656.800, 206.0], ["M9", 656.800, 212.0], ["M9", 656.800, 218.0],
  ["M9", 661.600, 206.0], ["M9", 661.600, 212.0], ["M9", 661.600, 218.0],
  ["M9", 666.400, 206.0], ["M9", 666.400, 212.0], ["M9", 666.400, 218.0],
  ["M9", 656.800, 256.0], ["M9", 656.800, 262.0], ["M9", 656.800, 268.0],
  ["M9", 661.600, 256.0], ["M9", 661.600, 262.0], ["M9", 661.600, 268.0],
  ["M9", 666.400, 256.0], ["M9", 666.400, 262.0], ["M9", 666.400, 268.0]
]
# 78 bumps
sources.VSS = [
  ["M9", 30.400, 31.0], ["M9", 30.400, 37.0], ["M9", 30.400, 43.0],
  ["M9", 35.200, 31.0], ["M9", 35.200, 37.0], ["M9", 35.200, 43.0],
  ["M9", 40.000, 31.0], ["M9", 40.000, 37.0], ["M9", 40.000, 43.0],
  ["M9", 44.800, 31.0], ["M9", 44.800, 37.0], ["M9", 44.800, 43.0],
  ["M9", 30.400, 81.0], ["M9", 30.400, 87.0], ["M9", 30.400, 93.0],
  ["M9", 35.200, 81.0], ["M9", 35.200, 87.0], ["M9", 35.200, 93.0],
  ["M9", 40.000, 81.0], ["M9", 40.000, 87.0], ["M9", 40.000, 93.0],
  ["M9", 44.800, 81.0], ["M9", 44.800, 87.0], ["M9", 44.800, 93.0],
  ["M9", 30.400, 131.0], ["M9", 30.400, 137.0], ["M9", 30.400, 143.0],
  ["M9", 35.200, 131.0], ["M9", 35.200, 137.0], ["M9", 35.200, 143.0],
  ["M9", 40.000, 131.0], ["M9", 40.000, 137.0], ["M9", 40.000, 143.0],
  ["M9", 44.800, 131.0], ["M9", 44.800, 137.0], ["M9", 44.800, 143.0],
  ["M9", 30.400, 181.0], ["M9", 30.400, 187.0], ["M9", 30.400, 193.0],
  ["M9", 35.200, 181.0], ["M9", 35.200, 187.0], ["M9", 35.200, 193.0],
  ["M9", 40.000, 181.0], ["M9", 40.000, 187.0], ["M9", 40.000, 193.0],
  ["M9", 44.800, 181.0], ["M9", 44.800, 187.0], ["M9", 44.800, 193.0],
  ["M9", 30.400, 231.0], ["M9", 30.400, 237.0], ["M9", 30.400, 243.0],
  ["M9", 35.200, 231.0], ["M9", 35.200, 237.0], ["M9", 35.200, 243.0],
  ["M9", 40.000, 231.0], ["M9", 40.000, 237.0], ["M9", 40.000, 243.0],
  ["M9", 44.800, 231.0], ["M9", 44.800, 237.0], ["M9", 44.800, 243.0],
  ["M9", 30.400, 281.0], ["M9", 30.400, 287.0], ["M9", 30.400, 293.0],
  ["M9", 35.200, 281.0], ["M9", 35.200, 287.0], ["M9", 35.200, 293.0],
  ["M9", 40.000, 281.0], ["M9", 40.000, 287.0], ["M9", 40.000, 293.0],
  ["M9", 44.800, 281.0], ["M9", 44.800, 287.0], ["M9", 44.800, 293.0],
  ["M9", 83.200, 31.0], ["M9", 83.200, 37.0], ["M9", 83.200, 43.0],
  ["M9", 88.000, 31.0], ["M9", 88.000, 37.0], ["M9", 88.000, 43.0],
  ["M9", 92.800, 31.0], ["M9", 92.800, 37.0], ["M9", 92.800, 43.0],
  ["M9", 83.200, 81.0], ["M9", 83.200, 87.0], ["M9", 83.200, 93.0],
  ["M9", 88.000, 81.0], ["M9", 88.000, 87.0], ["M9", 88.000, 93.0],
  ["M9", 92.800, 81.0], ["M9", 92.800, 87.0], ["M9", 92.800, 93.0],
  ["M9", 83.200, 131.0], ["M9", 83.200, 137.0], ["M9", 83.200, 143.0],
  ["M9", 88.000, 131.0], ["M9", 88.000, 137.0], ["M9", 88.000, 143.0],
  ["M9", 92.800, 131.0], ["M9", 92.800, 137.0], ["M9", 92.800, 143.0],
  ["M9", 83.200, 181.0], ["M9", 83.200, 187.0], ["M9", 83.200, 193.0],
  ["M9", 88.000, 181.0], ["M9", 88.000, 187.0], ["M9", 88.000, 193.0],
  ["M9", 92.800, 181.0], ["M9", 92.800, 187.0], ["M9", 92.800, 193.0],
  ["M9", 83.200, 231.0], ["M9", 83.200, 237.0], ["M9", 83.200, 243.0],
  ["M9", 88.000, 231.0], ["M9", 88.000, 237.0], ["M9", 88.000, 243.0],
  ["M9", 92.800, 231.0], ["M9", 92.800, 237.0], ["M9", 92.800, 243.0],
  ["M9", 83.200, 281.0], ["M9", 83.200, 287.0], ["M9", 83.200, 293.0],
  ["M9", 88.000, 281.0], ["M9", 88.000, 287.0], ["M9", 88.000, 293.0],
  ["M9", 92.800, 281.0], ["M9", 92.800, 287.0], ["M9", 92.800, 293.0],
  ["M9", 131.200, 31.0], ["M9", 131.200, 37.0], ["M9", 131.200, 43.0],
  ["M9", 136.000, 31.0], ["M9", 136.000, 37.0], ["M9", 136.000, 43.0],
  ["M9", 140.800, 31.0], ["M9", 140.800, 37.0], ["M9", 140.800, 43.0],
  ["M9", 131.200, 81.0], ["M9", 131.200, 87.0], ["M9", 131.200, 93.0],
  ["M9", 136.000, 81.0], ["M9", 136.000, 87.0], ["M9", 136.000, 93.0],
  ["M9", 140.800, 81.0], ["M9", 140.800, 87.0], ["M9", 140.800, 93.0],
  ["M9", 131.200, 131.0], ["M9", 131.200, 137.0], ["M9", 131.200, 143.0],
  ["M9", 136.000, 131.0], ["M9", 136.000, 137.0], ["M9", 136.000, 143.0],
  ["M9", 140.800, 131.0], ["M9", 140.800, 137.0], ["M9", 140.800, 143.0],
  ["M9", 131.200, 181.0], ["M9", 131.200, 187.0], ["M9", 131.200, 193.0],
  ["M9", 136.000, 181.0], ["M9", 136.000, 187.0], ["M9", 136.000, 193.0],
  ["M9", 140.800, 181.0], ["M9", 140.800, 187.0], ["M9", 140.800, 193.0],
  ["M9", 131.200, 231.0], ["M9", 131.200, 237.0], ["M9", 131.200, 243.0],
  ["M9", 136.000, 231.0], ["M9", 136.000, 237.0], ["M9", 136.000, 243.0],
  ["M9", 140.800, 231.0], ["M9", 140.800, 237.0], ["M9", 140.800, 243.0],
  ["M9", 131.200, 281.0], ["M9", 131.200, 287.0], ["M9", 131.200, 293.0],
  ["M9", 136.000, 281.0], ["M9", 136.000, 287.0], ["M9", 136.000, 293.0],
  ["M9", 140.800, 281.0], ["M9", 140.800, 287.0], ["M9", 140.800, 293.0],
  ["M9", 179.200, 31.0], ["M9", 179.200, 37.0], ["M9", 179.200, 43.0],
  ["M9", 184.000, 31.0], ["M9", 184.000, 37.0], ["M9", 184.000, 43.0],
  ["M9", 188.800, 31.0], ["M9", 188.800, 37.0], ["M9", 188.800, 43.0],
  ["M9", 193.600, 31.0], ["M9", 193.600, 37.0], ["M9", 193.600, 43.0],
  ["M9", 179.200, 81.0], ["M9", 179.200, 87.0], ["M9", 179.200, 93.0],
  ["M9", 184.000, 81.0], ["M9", 184.000, 87.0], ["M9", 184.000, 93.0],
  ["M9", 188.800, 81.0], ["M9", 188.800, 87.0], ["M9", 188.800, 93.0],
  ["M9", 193.600, 81.0], ["M9", 193.600, 87.0], ["M9", 193.600, 93.0],
  ["M9", 179.200, 131.0], ["M9", 179.200, 137.0], ["M9", 179.200, 143.0],
  ["M9", 184.000, 131.0], ["M9", 184.000, 137.0], ["M9", 184.000, 143.0],
  ["M9", 188.800, 131.0], ["M9", 188.800, 137.0], ["M9", 188.800, 143.0],
  ["M9", 193.600, 131.0], ["M9", 193.600, 137.0], ["M9", 193.600, 143.0],
  ["M9", 179.200, 181.0], ["M9", 179.200, 187.0], ["M9", 179.200, 193.0],
  ["M9", 184.000, 181.0], ["M9", 184.000, 187.0], ["M9", 184.000, 193.0],
  ["M9", 188.800, 181.0], ["M9", 188.800, 187.0], ["M9", 188.800, 193.0],
  ["M9", 193.600, 181.0], ["M9", 193.600, 187.0], ["M9", 193.600, 193.0],
  ["M9", 179.200, 231.0], ["M9", 179.200, 237.0], ["M9", 179.200, 243.0],
  ["M9", 184.000, 231.0], ["M9", 184.000, 237.0], ["M9", 184.000, 243.0],
  ["M9", 188.800, 231.0], ["M9", 188.800, 237.0], ["M9", 188.800, 243.0],
  ["M9", 193.600, 231.0], ["M9", 193.600, 237.0], ["M9", 193.600, 243.0],
  ["M9", 179.200, 281.0], ["M9", 179.200, 287.0], ["M9", 179.200, 293.0],
  ["M9", 184.000, 281.0], ["M9", 184.000, 287.0], ["M9", 184.000, 293.0],
  ["M9", 188.800, 281.0], ["M9", 188.800, 287.0], ["M9", 188.800, 293.0],
  ["M9", 193.600, 281.0], ["M9", 193.600, 287.0], ["M9", 193.600, 293.0],
  ["M9", 232.000, 31.0], ["M9", 232.000, 37.0], ["M9", 232.000, 43.0],
  ["M9", 236.800, 31.0], ["M9", 236.800, 37.0], ["M9", 236.800, 43.0],
  ["M9", 241.600, 31.0], ["M9", 241.600, 37.0], ["M9", 241.600, 43.0],
  ["M9", 232.000, 81.0], ["M9", 232.000, 87.0], ["M9", 232.000, 93.0],
  ["M9", 236.800, 81.0], ["M9", 236.800, 87.0], ["M9", 236.800, 93.0],
  ["M9", 241.600, 81.0], ["M9", 241.600, 87.0], ["M9", 241.600, 93.0],
  ["M9", 232.000, 131.0], ["M9", 232.000, 137.0], ["M9", 232.000, 143.0],
  ["M9", 236.800, 131.0], ["M9", 236.800, 137.0], ["M9", 236.800, 143.0],
  ["M9", 241.600, 131.0], ["M9", 241.600, 137.0], ["M9", 241.600, 143.0],
  ["M9", 232.000, 181.0], ["M9", 232.000, 187.0], ["M9", 232.000, 193.0],
  ["M9", 236.800, 181.0], ["M9", 236.800, 187.0], ["M9", 236.800, 193.0],
  ["M9", 241.600, 181.0], ["M9", 241.600, 187.0], ["M9", 241.600, 193.0],
  ["M9", 232.000, 231.0], ["M9", 232.000, 237.0], ["M9", 232.000, 243.0],
  ["M9", 236.800, 231.0], ["M9", 236.800, 237.0], ["M9", 236.800, 243.0],
  ["M9", 241.600, 231.0], ["M9", 241.600, 237.0], ["M9", 241.600, 243.0],
  ["M9", 232.000, 281.0], ["M9", 232.000, 287.0], ["M9", 232.000, 293.0],
  ["M9", 236.800, 281.0], ["M9", 236.800, 287.0], ["M9", 236.800, 293.0],
  ["M9", 241.600, 281.0], ["M9", 241.600, 287.0], ["M9", 241.600, 293.0],
  ["M9", 280.000, 31.0], ["M9", 280.000, 37.0], ["M9", 280.000, 43.0],
  ["M9", 284.800, 31.0], ["M9", 284.800, 37.0], ["M9", 284.800, 43.0],
  ["M9", 289.600, 31.0], ["M9", 289.600, 37.0], ["M9", 289.600, 43.0],
  ["M9", 294.400, 31.0], ["M9", 294.400, 37.0], ["M9", 294.400, 43.0],
  ["M9", 280.000, 81.0], ["M9", 280.000, 87.0], ["M9", 280.000, 93.0],
  ["M9", 284.800, 81.0], ["M9", 284.800, 87.0], ["M9", 284.800, 93.0],
  ["M9", 289.600, 81.0], ["M9", 289.600, 87.0], ["M9", 289.600, 93.0],
  ["M9", 294.400, 81.0], ["M9", 294.400, 87.0], ["M9", 294.400, 93.0],
  ["M9", 280.000, 131.0], ["M9", 280.000, 137.0], ["M9", 280.000, 143.0],
  ["M9", 284.800, 131.0], ["M9", 284.800, 137.0], ["M9", 284.800, 143.0],
  ["M9", 289.600, 131.0], ["M9", 289.600, 137.0], ["M9", 289.600, 143.0],
  ["M9", 294.400, 131.0], ["M9", 294.400, 137.0], ["M9", 294.400, 143.0],
  ["M9", 280.000, 181.0], ["M9", 280.000, 187.0], ["M9", 280.000, 193.0],
  ["M9", 284.800, 181.0], ["M9", 284.800, 187.0], ["M9", 284.800, 193.0],
  ["M9", 289.600, 181.0], ["M9", 289.600, 187.0], ["M9", 289.600, 193.0],
  ["M9", 294.400, 181.0], ["M9", 294.400, 187.0], ["M9", 294.400, 193.0],
  ["M9", 280.000, 231.0], ["M9", 280.000, 237.0], ["M9", 280.000, 243.0],
  ["M9", 284.800, 231.0], ["M9", 284.800, 237.0], ["M9", 284.800, 243.0],
  ["M9", 289.600, 231.0], ["M9", 289.600, 237.0], ["M9", 289.600, 243.0],
  ["M9", 294.400, 231.0], ["M9", 294.400, 237.0], ["M9", 294.400, 243.0],
  ["M9", 280.000, 281.0], ["M9", 280.000, 287.0], ["M9", 280.000, 293.0],
  ["M9", 284.800, 281.0], ["M9", 284.800, 287.0], ["M9", 284.800, 293.0],
  ["M9", 289.600, 281.0], ["M9", 289.600, 287.0], ["M9", 289.600, 293.0],
  ["M9", 294.400, 281.0], ["M9", 294.400, 287.0], ["M9", 294.400, 293.0],
  ["M9", 332.800, 31.0], ["M9", 332.800, 37.0], ["M9", 332.800, 43.0],
  ["M9", 337.600, 31.0], ["M9", 337.600, 37.0], ["M9", 337.600, 43.0],
  ["M9", 342.400, 31.0], ["M9", 342.400, 37.0], ["M9", 342.400, 43.0],
  ["M9", 332.800, 81.0], ["M9", 332.800, 87.0], ["M9", 332.800, 93.0],
  ["M9", 337.600, 81.0], ["M9", 337.600, 87.0], ["M9", 337.600, 93.0],
  ["M9", 342.400, 81.0], ["M9", 342.400, 87.0], ["M9", 342.400, 93.0],
  ["M9", 332.800, 131.0], ["M9", 332.800, 137.0], ["M9", 332.800, 143.0],
  ["M9", 337.600, 131.0], ["M9", 337.600, 137.0], ["M9", 337.600, 143.0],
  ["M9", 342.400, 131.0], ["M9", 342.400, 137.0], ["M9", 342.400, 143.0],
  ["M9", 332.800, 181.0], ["M9", 332.800, 187.0], ["M9", 332.800, 193.0],
  ["M9", 337.600, 181.0], ["M9", 337.600, 187.0], ["M9", 337.600, 193.0],
  ["M9", 342.400, 181.0], ["M9", 342.400, 187.0], ["M9", 342.400, 193.0],
  ["M9", 332.800, 231.0], ["M9", 332.800, 237.0], ["M9", 332.800, 243.0],
  ["M9", 337.600, 231.0], ["M9", 337.600, 237.0], ["M9", 337.600, 243.0],
  ["M9", 342.400, 231.0], ["M9", 342.400, 237.0], ["M9", 342.400, 243.0],
  ["M9", 332.800, 281.0], ["M9", 332.800, 287.0], ["M9", 332.800, 293.0],
  ["M9", 337.600, 281.0], ["M9", 337.600, 287.0], ["M9", 337.600, 293.0],
  ["M9", 342.400, 281.0], ["M9", 342.400, 287.0], ["M9", 342.400, 293.0],
  ["M9", 380.800, 31.0], ["M9", 380.800, 37.0], ["M9", 380.800, 43.0],
  ["M9", 385.600, 31.0], ["M9", 385.600, 37.0], ["M9", 385.600, 43.0],
  ["M9", 390.400, 31.0], ["M9", 390.400, 37.0], ["M9", 390.400, 43.0],
  ["M9", 380.800, 81.0], ["M9", 380.800, 87.0], ["M9", 380.800, 93.0],
  ["M9", 385.600, 81.0], ["M9", 385.600, 87.0], ["M9", 385.600, 93.0],
  ["M9", 390.400, 81.0], ["M9", 390.400, 87.0], ["M9", 390.400, 93.0],
  ["M9", 380.800, 131.0], ["M9", 380.800, 137.0], ["M9", 380.800, 143.0],
  ["M9", 385.600, 131.0], ["M9", 385.600, 137.0], ["M9", 385.600, 143.0],
  ["M9", 390.400, 131.0], ["M9", 390.400, 137.0], ["M9", 390.400, 143.0],
  ["M9", 380.800, 181.0], ["M9", 380.800, 187.0], ["M9", 380.800, 193.0],
  ["M9", 385.600, 181.0], ["M9", 385.600, 187.0], ["M9", 385.600, 193.0],
  ["M9", 390.400, 181.0], ["M9", 390.400, 187.0], ["M9", 390.400, 193.0],
  ["M9", 380.800, 231.0], ["M9", 380.800, 237.0], ["M9", 380.800, 243.0],
  ["M9", 385.600, 231.0], ["M9", 385.600, 237.0], ["M9", 385.600, 243.0],
  ["M9", 390.400, 231.0], ["M9", 390.400, 237.0], ["M9", 390.400, 243.0],
  ["M9", 380.800, 281.0], ["M9", 380.800, 287.0], ["M9", 380.800, 293.0],
  ["M9", 385.600, 281.0], ["M9", 385.600, 287.0], ["M9", 385.600, 293.0],
  ["M9", 390.400, 281.0], ["M9", 390.400, 287.0], ["M9", 390.400, 293.0],
  ["M9", 433.600, 31.0], ["M9", 433.600, 37.0], ["M9", 433.600, 43.0],
  ["M9", 438.400, 31.0], ["M9", 438.400, 37.0], ["M9", 438.400, 43.0],
  ["M9", 443.200, 31.0], ["M9", 443.200, 37.0], ["M9", 443.200, 43.0],
  ["M9", 433.600, 81.0], ["M9", 433.600, 87.0], ["M9", 433.600, 93.0],
  ["M9", 438.400, 81.0], ["M9", 438.400, 87.0], ["M9", 438.400, 93.0],
  ["M9", 443.200, 81.0], ["M9", 443.200, 87.0], ["M9", 443.200, 93.0],
  ["M9", 433.600, 131.0], ["M9", 433.600, 137.0], ["M9", 433.600, 143.0],
  ["M9", 438.400, 131.0], ["M9", 438.400, 137.0], ["M9", 438.400, 143.0],
  ["M9", 443.200, 131.0], ["M9", 443.200, 137.0], ["M9", 443.200, 143.0],
  ["M9", 433.600, 181.0], ["M9", 433.600, 187.0], ["M9", 433.600, 193.0],
  ["M9", 438.400, 181.0], ["M9", 438.400, 187.0], ["M9", 438.400, 193.0],
  ["M9", 443.200, 181.0], ["M9", 443.200, 187.0], ["M9", 443.200, 193.0],
  ["M9", 433.600, 231.0], ["M9", 433.600, 237.0], ["M9", 433.600, 243.0],
  ["M9", 438.400, 231.0], ["M9", 438.400, 237.0], ["M9", 438.400, 243.0],
  ["M9", 443.200, 231.0], ["M9", 443.200, 237.0], ["M9", 443.200, 243.0],
  ["M9", 433.600, 281.0], ["M9", 433.600, 287.0], ["M9", 433.600, 293.0],
  ["M9", 438.400, 281.0], ["M9", 438.400, 287.0], ["M9", 438.400, 293.0],
  ["M9", 443.200, 281.0], ["M9", 443.200, 287.0], ["M9", 443.200, 293.0],
  ["M9", 481.600, 31.0], ["M9", 481.600, 37.0], ["M9", 481.600, 43.0],
  ["M9", 486.400, 31.0], ["M9", 486.400, 37.0], ["M9", 486.400, 43.0],
  ["M9", 491.200, 31.0], ["M9", 491.200, 37.0], ["M9", 491.200, 43.0],
  ["M9", 481.600, 81.0], ["M9", 481.600, 87.0], ["M9", 481.600, 93.0],
  ["M9", 486.400, 81.0], ["M9", 486.400, 87.0], ["M9", 486.400, 93.0],
  ["M9", 491.200, 81.0], ["M9", 491.200, 87.0], ["M9", 491.200, 93.0],
  ["M9", 481.600, 131.0], ["M9", 481.600, 137.0], ["M9", 481.600, 143.0],
  ["M9", 486.400, 131.0], ["M9", 486.400, 137.0], ["M9", 486.400, 143.0],
  ["M9", 491.200, 131.0], ["M9", 491.200, 137.0], ["M9", 491.200, 143.0],
  ["M9", 481.600, 181.0], ["M9", 481.600, 187.0], ["M9", 481.600, 193.0],
  ["M9", 486.400, 181.0], ["M9", 486.400, 187.0], ["M9", 486.400, 193.0],
  ["M9", 491.200, 181.0], ["M9", 491.200, 187.0], ["M9", 491.200, 193.0],
  ["M9", 481.600, 231.0], ["M9", 481.600, 237.0], ["M9", 481.600, 243.0],
  ["M9", 486.400, 231.0], ["M9", 486.400, 237.0], ["M9", 486.400, 243.0],
  ["M9", 491.200, 231.0], ["M9", 491.200, 237.0], ["M9", 491.200, 243.0],
  ["M9", 481.600, 281.0], ["M9", 481.600, 287.0], ["M9", 481.600, 293.0],
  ["M9", 486.400, 281.0], ["M9", 486.400, 287.0], ["M9", 486.400, 293.0],
  ["M9", 491.200, 281.0], ["M9", 491.200, 287.0], ["M9", 491.200, 293.0],
  ["M9", 529.600, 31.0], ["M9", 529.600, 37.0], ["M9", 529.600, 43.0],
  ["M9", 534.400, 31.0], ["M9", 534.400, 37.0], ["M9", 534.400, 43.0],
  ["M9", 539.200, 31.0], ["M9", 539.200, 37.0], ["M9", 539.200, 43.0],
  ["M9", 544.000, 31.0], ["M9", 544.000, 37.0], ["M9", 544.000, 43.0],
  ["M9", 529.600, 81.0], ["M9", 529.600, 87.0], ["M9", 529.600, 93.0],
  ["M9", 534.400, 81.0], ["M9", 534.400, 87.0], ["M9", 534.400, 93.0],
  ["M9", 539.200, 81.0], ["M9", 539.200, 87.0], ["M9", 539.200, 93.0],
  ["M9", 544.000, 81.0], ["M9", 544.000, 87.0], ["M9", 544.000, 93.0],
  ["M9", 529.600, 131.0], ["M9", 529.600, 137.0], ["M9", 529.600, 143.0],
  ["M9", 534.400, 131.0], ["M9", 534.400, 137.0], ["M9", 534.400, 143.0],
  ["M9", 539.200, 131.0], ["M9", 539.200, 137.0], ["M9", 539.200, 143.0],
  ["M9", 544.000, 131.0], ["M9", 544.000, 137.0], ["M9", 544.000, 143.0],
  ["M9", 529.600, 181.0], ["M9", 529.600, 187.0], ["M9", 529.600, 193.0],
  ["M9", 534.400, 181.0], ["M9", 534.400, 187.0], ["M9", 534.400, 193.0],
  ["M9", 539.200, 181.0], ["M9", 539.200, 187.0], ["M9", 539.200, 193.0],
  ["M9", 544.000, 181.0], ["M9", 544.000, 187.0], ["M9", 544.000, 193.0],
  ["M9", 529.600, 231.0], ["M9", 529.600, 237.0], ["M9", 529.600, 243.0],
  ["M9", 534.400, 231.0], ["M9", 534.400, 237.0], ["M9", 534.400, 243.0],
  ["M9", 539.200, 231.0], ["M9", 539.200, 237.0], ["M9", 539.200, 243.0],
  ["M9", 544.000, 231.0], ["M9", 544.000, 237.0], ["M9", 544.000, 243.0],
  ["M9", 529.600, 281.0], ["M9", 529.600, 287.0], ["M9", 529.600, 293.0],
  ["M9", 534.400, 281.0], ["M9", 534.400, 287.0], ["M9", 534.400, 293.0],
  ["M9", 539.200, 281.0], ["M9", 539.200, 287.0], ["M9", 539.200, 293.0],
  ["M9", 544.000, 281.0], ["M9", 544.000, 287.0], ["M9", 544.000, 293.0],
  ["M9", 582.400, 31.0], ["M9", 582.400, 37.0], ["M9", 582.400, 43.0],
  ["M9", 587.200, 31.0], ["M9", 587.200, 37.0], ["M9", 587.200, 43.0],
  ["M9", 592.000, 31.0], ["M9", 592.000, 37.0], ["M9", 592.000, 43.0],
  ["M9", 582.400, 81.0], ["M9", 582.400, 87.0], ["M9", 582.400, 93.0],
  ["M9", 587.200, 81.0], ["M9", 587.200, 87.0], ["M9", 587.200, 93.0],
  ["M9", 592.000, 81.0], ["M9", 592.000, 87.0], ["M9", 592.000, 93.0],
  ["M9", 582.400, 131.0], ["M9", 582.400, 137.0], ["M9", 582.400, 143.0],
  ["M9", 587.200, 131.0], ["M9", 587.200, 137.0], ["M9", 587.200, 143.0],
  ["M9", 592.000, 131.0], ["M9", 592.000, 137.0], ["M9", 592.000, 143.0],
  ["M9", 582.400, 181.0], ["M9", 582.400, 187.0], ["M9", 582.400, 193.0],
  ["M9", 587.200, 181.0], ["M9", 587.200, 187.0], ["M9", 587.200, 193.0],
  ["M9", 592.000, 181.0], ["M9", 592.000, 187.0], ["M9", 592.000, 193.0],
  ["M9", 582.400, 231.0], ["M9", 582.400, 237.0], ["M9", 582.400, 243.0],
  ["M9", 587.200, 231.0], ["M9", 587.200, 237.0], ["M9", 587.200, 243.0],
  ["M9", 592.000, 231.0], ["M9", 592.000, 237.0], ["M9", 592.000, 243.0],
  ["M9", 582.400, 281.0], ["M9", 582.400, 287.0], ["M9", 582.400, 293.0],
  ["M9", 587.200, 281.0], ["M9", 587.200, 287.0], ["M9", 587.200, 293.0],
  ["M9", 592.000, 281.0], ["M9", 592.000, 287.0], ["M9", 592.000, 293.0],
  ["M9", 630.400, 31.0], ["M9", 630.400, 37.0], ["M9", 630.400, 43.0],
  ["M9", 635.200, 31.0], ["M9", 635.200, 37.0], ["M9", 635.200, 43.0],
  ["M9", 640.000, 31.0], ["M9", 640.000, 37.0], ["M9", 640.000, 43.0],
  ["M9", 644.800, 31.0], ["M9", 644.800, 37.0], ["M9", 644.800, 43.0],
  ["M9", 630.400, 81.0], ["M9", 630.400, 87.0], ["M9", 630.400, 93.0],
  ["M9", 635.200, 81.0], ["M9", 635.200, 87.0], ["M9", 635.200, 93.0],
  ["M9", 640.000, 81.0], ["M9", 640.000, 87.0], ["M9", 640.000, 93.0],
  ["M9", 644.800, 81.0], ["M9", 644.800, 87.0], ["M9", 644.800, 93.0],
  ["M9", 630.400, 131.0], ["M9", 630.400, 137.0], ["M9", 630.400, 143.0],
  ["M9", 635.200, 131.0], ["M9", 635.200, 137.0], ["M9", 635.200, 143.0],
  ["M9", 640.000, 131.0], ["M9", 640.000, 137.0], ["M9", 640.000, 143.0],
  ["M9", 644.800, 131.0], ["M9", 644.800, 137.0], ["M9", 644.800, 143.0],
  ["M9", 630.400, 181.0], ["M9", 630.400, 187.0], ["M9", 630.400, 193.0],
  ["M9", 635.200, 181.0], ["M9", 635.200, 187.0], ["M9", 635.200, 193.0],
  ["M9", 640.000, 181.0], ["M9", 640.000, 187.0], ["M9", 640.000, 193.0],
  ["M9", 644.800, 181.0], ["M9", 644.800, 187.0], ["M9", 644.800, 193.0],
  ["M9", 630.400, 231.0], ["M9", 630.400, 237.0], ["M9", 630.400, 243.0],
  ["M9", 635.200, 231.0], ["M9", 635.200, 237.0], ["M9", 635.200, 243.0],
  ["M9", 640.000, 231.0], ["M9", 640.000, 237.0], ["M9", 640.000, 243.0],
  ["M9", 644.800, 231.0], ["M9", 644.800, 237.0], ["M9", 644.800, 243.0],
  ["M9", 630.400, 281.0], ["M9", 630.400, 287.0], ["M9", 630.400, 293.0],
  ["M9", 635.200, 281.0], ["M9", 635.200, 287.0], ["M9", 635.200, 293.0],
  ["M9", 640.000, 281.0], ["M9", 640.000, 287.0], ["M9", 640.000, 293.0],
  ["M9", 644.800, 281.0], ["M9", 644.800, 287.0], ["M9", 644.800, 293.0]
]
