# Gritstone-SBUF

Gritstone-SBUF is the shared-buffer egress slice of a 25.6 Tb/s switch, in the
ASAP7 kit at 1.0 GHz. One slice takes one 64-byte cell per cycle from the
ingress crossbar, stores it in one of eight bank partitions, and sends one cell
per cycle to four 100G ports through 20 queues and a deficit round-robin
scheduler. The top level is `sbuf_slice`. The bank partition `sbuf_bank` holds
256 cells in five 256x128 SRAM macros and two 64x64 register files, and is
hardened once and placed eight times.

![routed slice, run 11's final layout](runs/sbuf_slice_route.png)

The design is not signed off. The bank is routed to GDS and its whole
`signoff run` passes every check but the mutants, which stay open: rebuilt
from synthesis on an empty build folder (stage scripts and bank RTL of
commit 2a5ac5d), with its `signoff run --record` made at commit 08a6fde, it gave `SIGNOFF OPEN
sbuf_bank (not signed off): 27 passed; open: mutants`, setup +2.581 ps and
hold +2.731 ps, the figures of run P in `runs/signoff.csv`, and its timing
views and abstract came out identical to those in `views/sbuf_bank`.

The slice's latest whole sign-off is of its eleventh run (RTL of commit
08a6fde, stage scripts of commit 16c0fdf, the final database made from the
swap stage's): `SIGNOFF FAIL sbuf_slice (not signed off): 25 passed;
failed: slack; open: rtl, electrical, levels`. Every timing item of the
slack check passed, setup +6.3 ps and hold +5.8 ps over 44,426 endpoints in
both modes and at every corner; the check failed only because the ninth
run's pending setup row no longer matched a miss, and that row is now
removed. DRC, LVS, routing, static drop (VDD 1.91%, VSS 1.54%), clocks,
equivalence, the gate-level runs and the bench pass. Open are 371 pins over
the slew limit at SS (electrical), the register matching of the `rtl` check,
and `levels`, since the bank's run is open on its mutants. The project's
flat timing reads the same layout 4.2 ps short of setup at SS on one bus
path into bank 3 (8 endpoints), with hold met in both modes at both
corners (runs/sbuf_slice_route.rst, eleventh run).

The RTL is frozen at commit 08a6fde. Any later RTL change needs a reason
from a report, a review or a failing test, recorded with it.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | bank routed: setup +2.6 ps, hold +2.7 ps; slice routed: setup +6.3 ps, hold +5.8 ps (slice run 11's whole `signoff run`, banks timed by their views); flat timing across both levels on the same layout -4.2 ps setup at SS and +3.4 ps hold at FF | bank `signoff run` at 08a6fde; slice run 11, runs/sbuf_slice_route.rst |
| sustained egress, 96-byte packets | 400 Gb/s | 464 Gb/s | bench `+test=workload` |
| single queue drain, 96-byte packets | 100 Gb/s | 154.7 Gb/s | bench `+test=drain` |
| read latency, grant to egress | 9 cycles | 8, also on the bank's gate-level netlists | bench `+test=workload`, bank gatesim |
| read latency spread over banks | 0 | 0 | bench `+test=workload` |
| acceptance to grant | 7 cycles | 6 | bench `+test=workload` |
| 400G at 129-byte packets | 400 Gb/s | 397 Gb/s, open against the statement of work | bench `+test=size129` |
| DRR shares, equal quanta | equal | unicast 74.9, 66.67, 66.67% as configured; multicast at 64-byte packets 49.1% and 50.5% against 50% | bench `+test=drr` |
| bank utilization | 48% at floorplan | 49.9% placed (run 6), 52% routed (run P, flow report) | runs/sbuf_bank_place.rst, runs/sbuf_bank_eco.rst |
| channels between partitions | 10 um | 4.99 to 9.89 um between banks and rows | `make own-floorplan-figures` on the placed slice |
| SLVT share | 28% | bank 24.88% of 25,202 cells routed (run P), slice top 11.75% of 46,495 cells routed (run 11) | `make check-vt-bank`, `make check-vt-slice` |
| clock insertion delay, both levels | 600 ps | 544.7 ps at SS on slice run 11's extracted layout with the bank's rebuilt netlist and SPEF (own check); 542.3 ps in the swap stage's report | `make own-clock-tree`, runs/sbuf_slice_route.rst |
| clock skew, both levels | 100 ps | 95.3 ps at SS on the same layout (own check); 98.6 ps in the swap stage's report, with the banks' clock pins 322.8 to 328.6 ps | `make own-clock-tree`, runs/sbuf_slice_route.rst |
| static IR drop | bank 1%, slice 2% per rail | bank passes (run P); slice run 11: VDD 1.91% and VSS 1.54% pass (whole `signoff run`); runs 7 and 8 had VSS 5.09% and 5.08% on one channel rail fed only at its ends | `signoff run` on each |
| DRC, LVS | clean | bank clean (run P); slice passes (run 11; DRC on the 436 of 2,176 windows that the check draws, with 17 rules that stock blocks break too not judged) | `signoff run` on each |
| mutants caught | 26 of 30, 14 of 20 control | slice 29/30 and 17/20 (CI on a8189f4; the new survivor is `view_pending` stuck at 1 in the scheduler's list-empty term, which now feeds only the underrun timer); bank 23/30 and 19/20 (run P) | `signoff run --only mutants`, in CI for the slice |
| coverage | 90% lines and branches | passes on the slice (bank modules included) | `signoff run --only coverage`, in CI |
| cells as placed | about 208,000 | about 248,000: 8 x 25,202 bank cells as routed (run P) and 46,495 top cells as routed (slice run 11), taps, fill and decaps left out | `make check-vt-bank`, `make check-vt-slice` |

The eight banks were kept (`BANKS` = 8), since at 19,362 cells a bank and
39,415 for the top the slice was already below the estimate of 208,000 at the
first synthesis.

## Open items

Each sign-off miss stands in `signoff/pending` with its figure. Beyond those:

- The slice's setup margin is thin at both levels. Sign-off, which times
  the banks by their views, reads +6.3 ps on the eleventh run; the project's
  flat timing, with each bank's own netlist and SPEF, reads -4.2 ps on the
  path from `g_row[0].u_launch.east_np_bank[0]` into bank 3's read index
  (8 endpoints), and the bus plan puts every segment of row 0's eastbound
  bus at -2.0 ps on that path. Where the two readings part has not been
  traced. The setup came from the registered port requests (L6), SLVT
  swaps at global route and on the extracted layout, and fitted wire
  capacitance at global route; the fuller repair stage after routing
  (`make slice-eco`) has never finished a run.
- 371 pins are over the 320 ps slew limit at SS on the eleventh run (worst
  416.5 ps on `g_row[1].u_launch.east_wr_data[303]/D`): long nets of the
  row registers, the row capture registers' scan links and gates on the
  launch data paths, which the estimate at global route read as within the
  limit. No repair after routing has been signed off yet. The slew repair
  stage (`make slice-slew`, `flow/slice/slew.tcl`, run at commit 3756c6e)
  buffered the 216 nets it found on the eleventh run's swap database (242
  buffers, 16 cells resized) and routed every net again from its guides:
  after 25 passes (4,816 s into the stage) one M3 spacing marker to VSS remained at
  (21.945, 191.953) um, so the stage wrote only its unclean database and
  has no final or sign-off. The stage has no marker repair of its own yet.
  Run by hand on that database, the route stage's marker repair cleared
  the marker (1,566 s); `signoff run --only slack,electrical` on a final
  made from it by hand found 62 pins over the limit at SS, 62 of them scan
  enable pins of the row capture registers (worst 522.9 ps), and setup
  -1.6 ps on one endpoint, so it is a trial only (runs/sbuf_slice_route.rst).
- The route stage's marker repair (a blockage over the supply shapes near
  each marker, one pitch and then three) has not met a marker inside a
  routing run: the ninth and seventh runs stopped on M3 shorts against VDD
  via stacks under the older, smaller blockage, and the eleventh run's
  router cleared its own such markers by its twenty-second pass. Its only
  use so far is the hand-run trial on the slew stage's database above,
  where it cleared the one marker; the slew stage does not call it yet.
- Detailed routing of the top column depends on its local density. The
  tenth run stalled with 154 markers in one 8 by 3.5 um box where the
  crowded-edge blockage, then 25 um deep, had pushed logic west to 635
  signal pins in a 5 um tile; at 15 um the eleventh run's densest tiles
  held 712 pins at most, 6 of them over 550, and routing converged.
- The skew over both levels passes with 4.7 ps to spare (95.3 ps, own
  check on the eleventh run). The banks' clock pins come out in a
  different order on extraction than on the global-route estimate, so
  the swap stage evens them on the extracted layout by moving early bank
  taps to LVT (the eleventh run: taps 0 and 1, the pins then 322.8 to
  328.6 ps); each bank adds its own 88.6 ps.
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
  with little else beside it. The eleventh run took 8, 7 and 23 minutes to
  the end of global route, 76 minutes for the route stage alone on
  fourteen threads (26.3 GB at its peak), 6 minutes from extraction to
  GDS, and 40 minutes for its whole sign-off on fourteen jobs.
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
- The slice's static drop passes on the eleventh run (VDD 1.91%, VSS
  1.54%, whole sign-off) with the grid mended for run 9, whose M8 and M9 straps are 1.4 um wide, 1 um apart, with a 2.2 um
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
  timing on the eleventh run's extracted layout reads +3.4 ps at FF there
  (bank 6's write data into an SRAM).
- The RTL changes that led to the freeze: commit e39895b captures the
  next-pointer fields beside the scheduler, registers the allocator's bank
  choice and gives the queues a one-hot grant, every cycle unchanged; the
  registered port requests (L6) followed, with the bench's figures
  unchanged, then the ring crossing's changes (L7 to L10, commit de04e16)
  and the assertion's wait for the first reset (08a6fde).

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
| `make slice-route slice-swap slice-slew slice-eco slice-final` | the slice's detailed routing, bank tap flavours and SLVT swaps on the extracted layout with every wire kept (`slice-swap`), slew repair on the swap stage's database with every net routed again from its guides (`slice-slew`), the fuller repair on the extracted layout (SLVT swaps, slew, setup and hold repair, then every net routed again, `slice-eco`) and the final database and GDS from the swap stage's database; `SLICE_FINAL_FROM=slew`, `eco` or `route` makes it from the slew repair's, the fuller repair's or the routed database instead |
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
