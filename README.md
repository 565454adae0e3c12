# Gritstone-SBUF

Gritstone-SBUF is the shared-buffer egress slice of a 25.6 Tb/s switch, in the
ASAP7 kit at 1.0 GHz. One slice takes one 64-byte cell per cycle from the
ingress crossbar, stores it in one of eight bank partitions, and sends one cell
per cycle to four 100G ports through 20 queues and a deficit round-robin
scheduler. The top level is `sbuf_slice`. The bank partition `sbuf_bank` holds
256 cells in five 256x128 SRAM macros and two 64x64 register files, and is
hardened once and placed eight times.

![routed slice](runs/sbuf_slice_route.png)

The design is not signed off. The bank is routed to GDS (run P) and its
whole `signoff run` passes every check but the mutants, which stay open
(`SIGNOFF OPEN sbuf_bank: 26 passed; open: mutants`): setup +2.6 ps and hold
+2.7 ps at sign-off, DRC, LVS, routing and IR drop clean; its figures are
recorded in `runs/signoff.csv`, written by `signoff run --record`. The
latest rebuild of the bank from synthesis, whose views the slice now reads
from `views/sbuf_bank`, gave `SIGNOFF OPEN sbuf_bank: 28 passed; open:
mutants`, `rebuilt` among the passes, setup +2.603 ps and hold +2.628 ps
(runs/runs.rst). The slice
is routed to GDS in its fourth run, with partial placement blockages beside
the west banks' crowded pins and the bank reset registers on clock taps of
their own: detailed routing converged in nine passes, and the clock tree
meets 600 ps and 100 ps over both levels (536.5 ps and 91.8 ps at SS,
`make own-clock-tree` on the extracted layout). Its setup misses by 98.8 ps
on the extracted layout, since no repair follows routing in the slice's
flow. Its first `signoff run` had passed 18 checks, LVS, routing, IR drop,
equivalence and the gate-level runs among them, and failed slack,
electrical (slew) and crossings (on its configuration, since mended) when
this landing cut it, before DRC had ended
(runs/sbuf_slice_route.rst). Every figure below names the run that made it.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | bank routed: setup +2.6 ps, hold +2.7 ps; slice routed: setup -98.8 ps, hold +5.7 ps (final stage report, run 4) | bank `signoff run` on run P; slice final 4, runs/sbuf_slice_route.rst |
| sustained egress, 96-byte packets | 400 Gb/s | 464 Gb/s | bench `+test=workload` |
| single queue drain, 96-byte packets | 100 Gb/s | 154.7 Gb/s | bench `+test=drain` |
| read latency, grant to egress | 9 cycles | 8, also on the bank's gate-level netlists | bench `+test=workload`, bank gatesim |
| read latency spread over banks | 0 | 0 | bench `+test=workload` |
| acceptance to grant | 7 cycles | 6 | bench `+test=workload` |
| 400G at 129-byte packets | 400 Gb/s | 397 Gb/s, open against the statement of work | bench `+test=size129` |
| DRR shares, equal quanta | equal | unicast 74.9, 66.67, 66.67% as configured; multicast at 64-byte packets 49.1% and 50.5% against 50% | bench `+test=drr` |
| bank utilization | 48% at floorplan | 49.9% placed (run 6), 52% routed (run P, flow report) | runs/sbuf_bank_place.rst, runs/sbuf_bank_eco.rst |
| channels between partitions | 10 um | 4.99 to 9.89 um between banks and rows | `make own-floorplan-figures` on the placed slice |
| SLVT share | 28% | bank 24.88% of 25,202 cells routed (run P), slice top 13.15% of 46,457 cells routed (run 4) | `make check-vt-bank`, `make check-vt-slice` |
| clock insertion delay, both levels | 600 ps | 536.5 ps at SS on slice run 4's extracted layout with run P's banks | `make own-clock-tree`, runs/sbuf_slice_route.rst |
| clock skew, both levels | 100 ps | 91.8 ps at SS on the same layout, of which the banks' own spread is 82.5 ps (run P) | `make own-clock-tree`, `scripts/bank_clock_groups.tcl`, runs/sbuf_slice_route.rst |
| static IR drop | bank 1%, slice 2% per rail | bank passes (run P); slice passes (run 4) | `signoff run` on each |
| DRC, LVS | clean | bank clean (run P); slice LVS clean, DRC not finished (run 4) | `signoff run` on each |
| mutants caught | 26 of 30, 14 of 20 control | slice 30/30 and 17/20 (CI on 569f5b1); bank 23/30 and 19/20 (run P) | `signoff run --only mutants`, in CI for the slice |
| coverage | 90% lines and branches | passes on the slice (bank modules included) | `signoff run --only coverage`, in CI |
| cells as placed | about 208,000 | about 248,000: 8 x 25,202 bank cells as routed (run P) and 46,457 top cells as routed (slice run 4), taps, fill and decaps left out | `make check-vt-bank`, `make check-vt-slice` |

The eight banks were kept (`BANKS` = 8), since at 19,362 cells a bank and
39,415 for the top the slice was already below the estimate of 208,000 at the
first synthesis.

## Open items

Each sign-off miss stands in `signoff/pending` with its figure. Beyond those:

- The slice's setup misses by 98.8 ps on its extracted layout (TNS
  -90,650.5 ps), on the queue manager's multicast pointers and the row launch
  registers. Global routing estimated -23.3 ps. The flow now has a repair
  stage after detailed routing (`make slice-eco`: SLVT swaps, slew, setup and
  hold repair on the extracted SPEF, the changed nets routed again), whose
  steps were tried on the bank's routed database only (runs/runs.rst); it has
  not yet run on a routed slice, so its effect on these paths is unknown.
  The resizer's buffer removal crashes on extracted parasitics and is left
  out, and rebuffering finds no tree there, so its setup repair can only
  resize and swap flavours and pins.
- A rebuild from an empty build folder does not fit in one working session
  on the slower machines: on the sixth run's, the bank took about 75
  minutes, and the slice's placement 17 minutes and its clock tree 86, of
  which setup repair took 64 for 8 ps, before global and detailed routing,
  the repair after routing and sign-off. The bank's committed views let the
  slice start at once, and the tree stage no longer repairs setup (commit
  76d1905), since each move on the queue manager's paths costs a timing
  update of up to 40 s there; the next run judges that change at global
  route.
- The slice's routing depends on the partial blockages beside the west
  banks' crowded pins: the third run, without them, kept 6,035 markers after
  six passes in that box.
- The fourth run's placement costs setup: -33.23 ps with ideal clocks
  against +0.28 ps without the blockages (trial a), and -23.3 ps at global
  route, on the row launch registers and the queue manager's pointers.
- The skew over both levels leaves little margin: the banks' own registers
  and SRAMs spread 82.5 ps at SS on run P's routed layout, mostly inside the
  output and write gates' trees, whose registers stand in columns across
  the bank. A trial of split, balanced branches in the bank narrowed its
  flip-flops but moved them away from the SRAMs and cost 30 ps of setup,
  and was not adopted (runs/sbuf_bank_route.rst).
- Flat timing on the fourth run's clock-tree database found shift-mode hold
  51.3 ps short from `rst_n` to the core reset synchronizer, which the flow's
  functional SDC left unrepaired. Hold repair now covers both reset pins
  (commit f5149bf), but the fourth run was made before it. On the sixth
  run's clock-tree database, which has it, flat shift-mode hold is +5.4 ps
  at FF (`make own-flat-timing`, runs/sbuf_slice_route.rst); no routed slice
  has it yet.
- Six of the bank's mutant survivors sit in ECC decode paths that error
  injection cannot reach (it covers bits 0 and 1 of data word 0 only). A word
  and bit select in the injection register would reach them, but the design
  is not changed to catch a mutant, so they stay listed in `signoff/pending`.
- The bank's hold slack is +2.7 ps at its SRAM inputs on its own; flat
  timing with run P's banks read +3.5 ps there on estimated slice wires.
- The RTL is not frozen. The slice is routed on its last change (commit
  6a07fd6, a kept reset register for each bank), but misses setup by 98.8 ps
  on the queue manager's pointers before any repair after routing; whether
  that repair closes them decides whether those paths need RTL work first.

## Using it

The tools the project needs are installed on the machine image: Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts (in `$FLOW_HOME`, used
for synthesis), Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which judges every level. `rumur` (Debian package) runs the Murphi
models.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench, mutants and coverage on the slice, the bank through global placement with the floorplan check and early sign-off, and early sign-off of the slice |
| `make bank-place`, `make slice-place` | each level through detailed placement, one database per stage under `build/` |
| `make model` | both Murphi models (outside CI) |
| `make bank-final bank-views` | the bank to GDS and its abstract and timing views |
| `make bank-views-commit` | copies the bank's abstract and timing views into `views/sbuf_bank`, which the slice's flow and sign-off read; the bank's `signoff run` checks that its build gives them again |
| `make slice-route slice-eco slice-final` | the slice's detailed routing, its repair on the extracted layout (SLVT swaps, slew, setup and hold repair, with the changed nets routed again) and its final database and GDS |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks; hours, outside CI |
| `make own-checks`, `check-xprop`, `check-scan-slice`, `check-vt-bank` | the project's own checks of targets that `signoff` does not measure (flat timing, clock tree across both levels, channels and utilization, bus plan, four-state reset, scan shift, SLVT share) |

`build/` holds every result and is never committed. A stage is redone when the
content of its inputs changes. The bank's views in `views/sbuf_bank` are the
one generated result that is committed, so that the slice can be built while
the bank is: the bank's routing and the slice's stages are too long for the
slice to wait for the bank in one working session (runs/runs.rst).

## Documents

- doc/specification.rst: the specification, with the pipeline, buses, queues, scheduling and ring.
- doc/interface.rst: ports, registers and what happens where requests meet.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/budgets.rst: the bank's port budgets.
- doc/floorplan.rst: the slice and bank floorplans.
- doc/clocking.rst: the slice's clock trunk and trees.
- doc/bus_plan.rst: the bus plan, generated by scripts/bus_plan.tcl.
- runs/: one record of each run that decided something.
- signoff/pending: every sign-off item that is not met, with its figure.
