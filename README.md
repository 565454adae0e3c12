# Gritstone-SBUF

Gritstone-SBUF is the shared-buffer egress slice of a 25.6 Tb/s switch, in the
ASAP7 kit at 1.0 GHz. One slice takes one 64-byte cell per cycle from the
ingress crossbar, stores it in one of eight bank partitions, and sends one cell
per cycle to four 100G ports through 20 queues and a deficit round-robin
scheduler. The top level is `sbuf_slice`. The bank partition `sbuf_bank` holds
256 cells in five 256x128 SRAM macros and two 64x64 register files, and is
hardened once and placed eight times.

![routed slice, run 9's layout with its two router markers (final stage made by hand)](runs/sbuf_slice_route.png)

The design is not signed off. The bank is routed to GDS and its whole
`signoff run` passes every check but the mutants, which stay open: rebuilt
from synthesis on an empty build folder (stage scripts and bank RTL of
commit 2a5ac5d), with its `signoff run --record` made at commit 08a6fde, it gave `SIGNOFF OPEN
sbuf_bank (not signed off): 27 passed; open: mutants`, setup +2.581 ps and
hold +2.731 ps, the figures of run P in `runs/signoff.csv`, and its timing
views and abstract came out identical to those in `views/sbuf_bank`.

The slice's latest whole sign-off is of its seventh run (RTL of commit
e39895b): `SIGNOFF FAIL sbuf_slice (not signed off): 24 passed; failed:
levels, record; open: rtl, ir, slack, electrical`, with setup -78.1 ps at SS,
DRC, LVS, routing, equivalence and the gate-level runs passing
(runs/sbuf_slice_route.rst). The ninth run, with SLVT swaps at global route
and after routing, missed setup by 20.4 ps inside the top on a database
with two router markers, read by hand, and `signoff run --only
slack,electrical,ir,power` on it passed the static drop (VDD 1.91%, VSS
1.54%) and missed setup by 39.1 ps into a bank, with 153 pins over the slew
limit at SS.

The tenth run carries the registered port requests (finding L6 of
`doc/design_review.rst`) and the ring crossing's changes (L7 to L10: `core_up`
returned low by the ring node, whole-sample ring reads, the status sample held
across a core reset, synchroniser pairs kept together in the scan chains). It
ended global route at -2.8 ps (TNS -2.8 ps) and +10.0 ps of hold, with no
overflow. Its detailed routing had not converged when it was stopped (the
fifteenth of its 25 passes left 154 violations, all in one 8 by 3.5 um box
of dense logic and hold buffers in the top column at the die's west edge,
and the eighteenth 1,025), so it has no routed result and no sign-off. Flat timing on its global-route estimate
reads hold at SS of +30.4 ps overall and over 60 ps across the bank
boundary. Every figure below names the run that made it.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | bank routed: setup +2.6 ps, hold +2.7 ps; slice routed: setup -20.4 ps, hold +3.7 ps (slice run 9 with two router markers, swap and final stages by hand, not signed off); -52.7 ps and +6.0 ps (slice run 8, `signoff run --only slack`); run 7's whole `signoff run` -78.1 ps and +4.6 ps, flat timing across both levels -78.1 ps and +3.3 ps; slice run 10 at global route -2.8 ps and +10.0 ps | bank `signoff run` at 08a6fde; slice runs 7 to 10, runs/sbuf_slice_route.rst |
| sustained egress, 96-byte packets | 400 Gb/s | 464 Gb/s | bench `+test=workload` |
| single queue drain, 96-byte packets | 100 Gb/s | 154.7 Gb/s | bench `+test=drain` |
| read latency, grant to egress | 9 cycles | 8, also on the bank's gate-level netlists | bench `+test=workload`, bank gatesim |
| read latency spread over banks | 0 | 0 | bench `+test=workload` |
| acceptance to grant | 7 cycles | 6 | bench `+test=workload` |
| 400G at 129-byte packets | 400 Gb/s | 397 Gb/s, open against the statement of work | bench `+test=size129` |
| DRR shares, equal quanta | equal | unicast 74.9, 66.67, 66.67% as configured; multicast at 64-byte packets 49.1% and 50.5% against 50% | bench `+test=drr` |
| bank utilization | 48% at floorplan | 49.9% placed (run 6), 52% routed (run P, flow report) | runs/sbuf_bank_place.rst, runs/sbuf_bank_eco.rst |
| channels between partitions | 10 um | 4.99 to 9.89 um between banks and rows | `make own-floorplan-figures` on the placed slice |
| SLVT share | 28% | bank 24.88% of 25,202 cells routed (run P), slice top 13.87% of 46,790 cells routed (run 7) | `make check-vt-bank`, `make check-vt-slice` |
| clock insertion delay, both levels | 600 ps | 540.1 ps at SS on slice run 7's extracted layout with the committed bank views' build (own check); 543.1 ps on slice run 9's (final stage report) | `make own-clock-tree`, runs/sbuf_slice_route.rst |
| clock skew, both levels | 100 ps | 91.5 ps at SS on the same layout, of which each bank's own spread is 87.5 to 87.6 ps (own check); 99.2 ps on slice run 9's (final stage report) | `make own-clock-tree`, `scripts/bank_clock_groups.tcl`, runs/sbuf_slice_route.rst |
| static IR drop | bank 1%, slice 2% per rail | bank passes (run P); slice run 9 on the mended grid: VDD 1.91% and VSS 1.54% pass (`signoff run --only slack,electrical,ir,power` on its final made by hand); runs 7 and 8 had VSS 5.09% and 5.08% on one channel rail fed only at its ends | `signoff run` on each |
| DRC, LVS | clean | bank clean (run P); slice passes (run 7; DRC on the 436 of 2,176 windows that the check draws, with 19 rules that stock blocks break too not judged, among them M8.S.8 and M9.S.8, which run 7's grid broke 408 times and the grid stage now keeps) | `signoff run` on each |
| mutants caught | 26 of 30, 14 of 20 control | slice 29/30 and 17/20 (CI on a8189f4; the new survivor is `view_pending` stuck at 1 in the scheduler's list-empty term, which now feeds only the underrun timer); bank 23/30 and 19/20 (run P) | `signoff run --only mutants`, in CI for the slice |
| coverage | 90% lines and branches | passes on the slice (bank modules included) | `signoff run --only coverage`, in CI |
| cells as placed | about 208,000 | about 248,000: 8 x 25,202 bank cells as routed (run P) and 46,790 top cells as routed (slice run 7), taps, fill and decaps left out | `make check-vt-bank`, `make check-vt-slice` |

The eight banks were kept (`BANKS` = 8), since at 19,362 cells a bank and
39,415 for the top the slice was already below the estimate of 208,000 at the
first synthesis.

## Open items

Each sign-off miss stands in `signoff/pending` with its figure. Beyond those:

- The slice's setup still misses. On the seventh run's extracted layout it
  missed by 78.1 ps (1,426 endpoints), mostly on paths from the scheduler's
  candidates through the grant into the queue pointers, the allocator and
  the row launch, which run up and down the top column. Fitted wire
  capacitance at global route (eighth run, -52.7 ps), SLVT swaps and a
  second repair round there, and SLVT swaps after routing with every wire
  kept (ninth run, -20.4 ps, TNS -618.4 ps, read by hand on a database with
  two router markers) have closed most of it. The registered port
  requests (L6) shorten the grant paths themselves; the tenth run, which
  carries them, reached -2.8 ps at global route against the ninth run's
  -3.8 ps, and its routed timing is not known yet. The fuller repair
  stage after routing (`make slice-eco`) has never finished a run: the sixth run's repair lost its gains when every
  net was routed again.
- The ninth run's route stage stopped on two 3 nm M3 shorts between one
  net and the edge of a VDD via stack's M3 pad in the top column, which
  the router's repair with a blockage on each marker's box did not clear
  (the seventh run met the same kind). The repair now blocks every supply
  shape on the marker's layer within a pitch of the marker, grown by one
  pitch and then by three; the blockage was computed at the ninth run's
  boxes on the power grid (43.611 to 43.773 um by 175.444 to 175.553 um
  for the first), but no routing run has yet met a marker with it.
- The tenth run's detailed routing stalled in one box of the top column at
  the die's west edge, where cells fill 79% of the area (hold buffers of the ingress inputs
  among them); the next run must spread it before routing.
- Slice run 9's skew over both levels is 99.2 ps at SS in its final stage
  report, 0.8 ps inside the limit. On the tenth run's global-route
  estimate `make own-clock-tree` reads 104.3 ps, over the limit: the banks'
  clock pins spread 15.6 ps between positions on top of each bank's own
  88.6 ps, and the latest sink is at 594.2 ps against the 600 ps limit.
- Flat timing now judges hold at SS as well as at FF, in both modes
  (`make own-flat-timing`, bad case `own-flat-hold-bad`), but has not yet
  run on a routed layout. On the tenth run's global-route estimate it
  reads +30.4 ps at SS, with over 60 ps across the bank boundary, and
  -7.9 ps at FF on three ingress inputs.
- After a core reset of two or three cycles the core's copies of the
  writable registers return up to 74 cycles after the release
  (`bench_core_reset_resend_cycles`), since `core_up` waits for the ring
  node to return it low; only `PARITY_ERRORS` is read back to back in the
  bench, and `DROPS` and `ECC_ERRORS` pass the same path unread that way.
- The scheduler's registered requests leave one new mutant survivor
  (`view_pending` stuck at 1 in `list_empty`, which now feeds only the
  underrun timer); the bench does not see the timer count while a
  next-pointer read is in flight. The slice's mutant figures still pass.
- A whole run from an empty build folder does not fit in one working
  session on the slower machines: on the sixth run's, the slice's
  placement took 17 minutes, its clock tree 86, global route 56 and detailed
  routing 78, before the repair after routing and sign-off (the whole
  sign-off run took 77 minutes on fourteen jobs). The bank's committed views
  let the slice start at once. A trial of the tree stage without setup
  repair (commit 76d1905) saved 32 minutes over the tree and global-route
  stages for a like worst slack (-29.7 ps against -31.5 ps at the end of
  global routing) and twice the total negative slack; the flow keeps setup
  repair there, with which the routed run was made.
  On the ninth run's machine the stages from placement to the end of the
  route stage took about three hours (placement 14 minutes, tree 24,
  global route 38, route stage 100), beside a bank rebuild of about 50
  minutes. The tenth run took 9, 10 and 24 minutes to the end of global
  route. Its first route stage was killed by the kernel for lack of memory
  after 62 minutes while test compilations ran beside it (the router
  peaked at 26.1 GB of the machine's 47), so detailed routing must run
  with little else beside it.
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
- The slice's static drop passed on run 9's mended grid (VDD 1.91%, VSS
  1.54%), whose M8 and M9 straps are 1.4 um wide, 1 um apart, with a 2.2 um
  halo on the bank grid; run 7's VSS rail of the central channel had
  dropped 5.09%. Whether DRC now keeps M8.S.8 and M9.S.8 (not judged by
  sign-off) has not been run.
- Flat timing on the fourth run's clock-tree database found shift-mode hold
  51.3 ps short from `rst_n` to the core reset synchronizer, which the flow's
  functional SDC left unrepaired. Hold repair covers both reset pins from
  commit f5149bf on, and sign-off finds no shift-mode hold miss on the
  routed sixth run.
- Six of the bank's mutant survivors sit in ECC decode paths that error
  injection cannot reach (it covers bits 0 and 1 of data word 0 only). A word
  and bit select in the injection register would reach them, but the design
  is not changed to catch a mutant, so they stay listed in `signoff/pending`.
- The bank's hold slack is +2.7 ps at its SRAM inputs on its own; flat
  timing with run P's banks read +3.5 ps there on estimated slice wires.
- The RTL is not frozen. Commit e39895b captures the next-pointer
  fields beside the scheduler, registers the allocator's bank choice and
  gives the queues a one-hot grant, every cycle unchanged; on the seventh
  run the next-pointer register no longer starts a failing path (1,585
  endpoints in the sixth run) and the ingress header's paths no longer
  fail. A grant register ahead of the row launch (the architecture's spare
  read cycle) would reach only the 28 failing row launch endpoints, since
  the rest end in the queue manager and the allocator. The registered port
  requests (L6) followed, with the bench's figures unchanged, and then the
  ring crossing's changes (L7 to L9); the RTL freeze waits for the tenth
  run's routed result.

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
| `make slice-route slice-swap slice-eco slice-final` | the slice's detailed routing, SLVT swaps on the extracted layout with every wire kept (`slice-swap`), the fuller repair on the extracted layout (SLVT swaps, slew, setup and hold repair, then every net routed again from its guides, `slice-eco`) and the final database and GDS from the swap stage's database; `SLICE_FINAL_FROM=eco` or `route` makes it from the repair's or the routed database instead |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks; hours, outside CI |
| `make own-checks`, `check-xprop`, `check-scan-slice`, `check-vt-bank` | the project's own checks of targets that `signoff` does not measure (flat setup at SS and flat hold at SS and FF, clock tree across both levels, channels and utilization, bus plan, synchroniser first stages loaded only by their second stages, four-state reset, scan shift, SLVT share) |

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
