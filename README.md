# Gritstone-SBUF

Gritstone-SBUF is the shared-buffer egress slice of a 25.6 Tb/s switch, in the
ASAP7 kit at 1.0 GHz. One slice takes one 64-byte cell per cycle from the
ingress crossbar, stores it in one of eight bank partitions, and sends one cell
per cycle to four 100G ports through 20 queues and a deficit round-robin
scheduler. The top level is `sbuf_slice`. The bank partition `sbuf_bank` holds
256 cells in five 256x128 SRAM macros and two 64x64 register files, and is
hardened once and placed eight times.

![placed slice](runs/sbuf_slice_place.png)

The design is not signed off. Both levels are placed; the bank is being taken
through clock tree and routing; the slice has not been routed.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | bank placed WNS -1.7 ps, slice placed WNS -22.5 ps (ideal clocks) | runs/sbuf_bank_place.rst, slice placement run of commit 74776b5 |
| sustained egress, 96-byte packets | 400 Gb/s | see the bench figures below | `+test=workload` |
| single queue drain, 96-byte packets | 100 Gb/s | see the bench figures below | `+test=drain` |
| read latency, grant to egress | 9 cycles | 8 by design | `+test=workload` |
| read latency spread over banks | 0 | see the bench figures below | `+test=workload` |
| acceptance to grant | 7 cycles | see the bench figures below | `+test=workload` |
| 400G at 129-byte packets | 400 Gb/s | 397 Gb/s, open item | `+test=size129` |
| bank utilization | 48% | 49.9% placed | runs/sbuf_bank_place.rst |
| channels between partitions | 10 um | 9.97, 5.0, 9.89 and 9.98 um | doc/floorplan.rst |
| SLVT share | 28% | bank 14.1%, slice top 11.8% placed | `make check-vt-bank`, slice placement |
| clock insertion delay and skew | 600 ps, 100 ps | not measured, no clock tree yet | |
| static IR drop per rail | 3% (slice 2%, bank 1%) | not measured | |
| cells as placed | about 208,000 | 8 x 19,362 synthesized bank + 43,890 placed top | synthesis and placement logs |

## Using it

The tools the project needs are installed on the machine image: Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts (in `$FLOW_HOME`, used
for synthesis), Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which judges every level. `rumur` (Debian package) runs the Murphi
models.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design and bench on the slice, the bank through global placement with the floorplan check and early sign-off, and early sign-off of the slice |
| `make bank-place`, `make slice-place` | each level through detailed placement, one database per stage under `build/` |
| `make model` | both Murphi models (outside CI) |
| `make check-xprop`, `check-scan-bank`, `check-vt-bank` | the project's own checks of targets that `signoff` does not measure |

`build/` holds every result and is never committed. A stage is redone when the
content of its inputs changes.

## Documents

- doc/specification.rst: the specification, with the pipeline, buses, queues, scheduling and ring.
- doc/interface.rst: ports, registers and what happens where requests meet.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/budgets.rst: the bank's port budgets.
- doc/floorplan.rst: the slice and bank floorplans.
- runs/: one record of each run that decided something.
- signoff/pending: every sign-off item that is not met, with its figure.
