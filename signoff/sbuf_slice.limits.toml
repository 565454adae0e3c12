# Gritstone-SBUF slice top level: limits from the statement of work
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 16,000 cells for the top level alone
cells = 32000

[limits]
# the slice grid's share of the 3% static drop per rail; each bank takes 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# configuration ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress cells and credits, from the crossbar across the die
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# egress cells, grant notices and port credits, to the adjoining packet editors
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# configuration ring data, on the ring clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]

# sustained workload: 96-byte packets, line rate with 20 bytes of preamble and gap per packet
[[goal]]
figure = "bench_egress_gbps"
min = 400.0

# grant to egress port, over every bank
[[goal]]
figure = "bench_read_latency_max_cycles"
max = 9

# every bank's reads arrive at one fixed latency
[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0

# acceptance at ingress to the earliest grant of that cell
[[goal]]
figure = "bench_accept_to_grant_max_cycles"
max = 7

# one backlogged unicast queue at 96-byte packets
[[goal]]
figure = "bench_queue_drain_gbps"
min = 100.0
