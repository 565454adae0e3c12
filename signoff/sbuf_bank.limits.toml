# Gritstone-SBUF bank partition: limits from the statement of work
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 24,000 cells for one bank
cells = 48000

[limits]
# the bank's share of the 3% static drop per rail; the slice grid takes 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock on the same pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
