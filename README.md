# Cashmere-BWA

Cashmere-BWA is the receive-side OSU bandwidth-adjustment engine of one 100G
line port. It stores the payload of up to 256 services (192 in this build) in
ring buffers across twelve SRAM banks, regenerates each service's drain rate
from the payload counts of its frames, and takes hitless resize requests from
the frame headers, answering them on a reverse-overhead port. It is built in
ASAP7 at 850 MHz as one flat block, `cashmere_bwa`, with 17 SRAM macros, two
asynchronous functional clocks and full scan.

![Routed layout](runs/routed_layout.png)

## Status

**Release 1.0 is commit `fc747c7`, and its block is signed off.** `make
signoff` with `SIGNOFF_RELEASE=1`, run once from a clean clone of that
commit, gave **SIGNOFF PASS** from `signoff run signoff/cashmere_bwa.toml
--release` (29 checks passed; frozen, antenna, rebuilt, levels and faults
not applicable), READ-BACK PASS for the hand-off views, and PASS from every
own check (`runs/r19_clock_root.rst`, section "Release run"). Its block is
run R19's, the release candidate: every goal of `make signoff`, from an
empty build folder in a clean clone, with the flow sources of commit
`d91ea61` (equal to those of `fc747c7` but for the sign-off step's flags).
Synthesis to GDS took 3 h 40 min, the views 13 min and the release run's
sign-off command 39 min. The `record` check compared the release's figures
with run R18's in `runs/signoff.csv` (within 2%, a slack within 2% of the
period); that file was not written again. Later commits change documents
and records only.

Before the release run, the sign-off command was run on the same block by
groups with `--only` (each with its own `--out`), and the own checks
alone; their figures are those of the release run. The function checks
also passed in CI's run of the command on commit `fdc41e1`. `core_clk`
insertion at SS is 345.7 ps against its 350 ps limit, met for the first
time, with the clock root sized in the ECO stage (351.6 ps in run R18;
three earlier trees missed it). `signoff/pending` is gone. Timing and power
that rest on the macros' typical-only views are estimates.

**Release 1.1 is not made yet.** It changes one function as an ECO on the
1.0 block: the eight event counters hold at 0xFFFF instead of wrapping
(specification, section 12; interface, sections 3 and 4). Done so far:

- The RTL, model and testbench changes are patches under `eco/` that
  `make eco1-src` applies to a copy, and `signoff/cashmere_bwa_eco1.toml`
  (with the locked `signoff/cashmere_bwa_eco1.limits.toml`) runs the
  function checks on that copy. Its lock, design, bench (12 runs, with the
  tests `saturate` and `clear_saturated` and a unit testbench of the
  register block), mutants (29 of 30, 20 of 20) and coverage (99.8% lines,
  99.2% branches with the unit benches) pass, in CI too, and its planted
  fault (release 1.0's counter) fails the bench.
- `make eco1-synth` synthesizes the patched RTL with the block's script.
- The ECO stage (`eco/eco1.tcl`, `make eco1`) makes the edits on the 1.0
  final database: 56 cells for the counters and 493 delay cells for hold,
  every 1.0 cell locked, with setup at SS unchanged (+6.0 ps) and hold at FF
  at 10.5 ps in the stage's own pre-route timing (run R20).

Open: the detailed route of the 1,093 changed nets does not converge (over
a million violations within the first pass, `runs/r20_counter_eco.rst`),
so there is no routed ECO block, and no views, sign-off run, own checks,
`[frozen]` figures or goals of release 1.1 yet. `make signoff-eco1` stops
in that route. Trials show that the route fails once the new cells' pins
are connected: with the pins left open, or with only release 1.0's nets
rerouted, it is clean. 36 nets of release 1.0 (five clock leaf nets and a
scan-enable net among them) have M2 wires or vias over the new cells'
sites and keep those wires; they are the leading suspect, not proved.

Run R18, on run R15's routed block through later ECO sessions, gave
**SIGNOFF PASS** with `--record` (28 checks passed; record
`runs/r18_register_swaps.rst`), but with `core_clk` insertion at SS over
its limit (351.6 ps) and not from one `make signoff` of a clean checkout.
Its figures were the committed record until a `--record` run of its own on
run R19's block (`signoff run signoff/cashmere_bwa.toml --record` on the
checkout of commit `18da14b`, whose 1.0 sources equal release 1.0's) gave
SIGNOFF PASS (28 checks passed) and renewed `runs/signoff.csv` with run
R19's figures (record R19, section "Record run").

The flow goals keep the dates of unchanged sources between checkouts
(`scripts/source_dates.py`), so a later checkout of the same flow sources
goes on from the stages already built, and the ECO stage goes on from the
last of its three databases.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload`, sign-off release run, run R19 |
| Power, workload | reported | 101.9 mW at SS, 85.3 mW of it in the macros (estimate) | sign-off release run, run R19 |
| Bench runs | all pass | 12 of 12 | sign-off release run, run R19 |
| Line and branch coverage | at least 90% | 99.3% lines, 97.4% branches at the release (99.8% and 99.2% with the unit benches, in CI's run of `fdc41e1`) | sign-off release run, run R19 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off release run, run R19 |
| Cell count | about 52,000 placed | 80,586 placed standard cells (specification, section 1) | own cell-share check, run R19 |
| Global routing | no overflow | 0 (usage 17.79%) | `make grt`, run R19 |
| Detailed routing and DRC | clean | 0 router violations in the base route, the ECO route and the patch route; DRC clean in the deck's 192 drawn windows (159,119 markers in 16 rules that stock blocks also break are not judged); routing: 0 opens, shorts or rule violations | flow logs and sign-off release run, run R19 |
| LVS | clean | clean (metal traced to cell pins; ASAP7 has no device deck) | sign-off release run, run R19 |
| Setup, `func` | met | +6.0 ps at SS, +204.0 ps at TT, +312.9 ps at FF | sign-off release run, run R19 |
| Hold, `func` | met | +18.7 ps at SS, +12.2 ps at TT, +4.0 ps at FF | sign-off release run, run R19 |
| Setup and hold, `shift` | met | setup +969.9 ps at SS; hold +18.7 ps at SS, +12.2 ps at TT, +4.0 ps at FF | sign-off release run, run R19 |
| Signal slew | at most 0.32 ns | no pin over, both modes, every corner (worst 0.3125 ns at SS) | sign-off release run, run R19 |
| Clock slew | at most 60 ps at TT | 48.5 ps at TT, 0 of 9,619 clock pins over | sign-off release run, run R19 |
| core_clk insertion delay | at most 350 ps | 345.7 ps at SS, 239.1 ps at FF | own clock check, run R19 |
| Skew without scheduled offset | at most 80 ps | 48.9 ps at SS, 58.1 ps at FF | own clock check, run R19 |
| Scheduled macro offsets | three groups, each within 20 ps at SS and FF | met: SS -42.8 to -73.6, -53.4 to -77.5 and -33.3 to -65.8 ps; FF -13.1 to -36.9, -39.1 to -56.5 and -5.9 to -31.8 ps (west, centre, east) | own clock check, run R19 |
| Static IR drop per rail | at most 3% | 1.84% VDD, 2.00% VSS at SS (estimate) | sign-off release run, run R19 |
| Die area | at most 91,436 um2 | 91,435 um2 (598.32 x 152.82 um) | sign-off release run, run R19 |
| Hold buffers | at most 10% of cell area | 1.51% | own cell-share check, run R19 |
| SLVT cells | at most 25% | 13.64% | own cell-share check, run R19 |
| Scan shift simulation, every chain | passes | 8 chains, 9,603 flops, 0 mismatches | `make scan-shift`, final netlist of run R19 |
| Four-state simulation after each reset | no unknown control output | 3 resets, 0 unknown | `make four-state`, final netlist of run R19 |
| Shift-mode hold cuts | proved | four cut groups proved | `make shift-cuts`, final netlist of run R19 |
| Hand-off views read back | within 5 ps | READ-BACK PASS: inputs, outputs and insertion of both modes at SS, TT and FF within the 5 ps tolerance (largest difference 2.54 ps, a clock-to-output) | `make views`, run R19 |

Run R19's figures come from its block, built with the flow sources of
commit `d91ea61`, and from the release run of commit `fc747c7` on it; the
own checks are those of the release run. The worst paths are in
`runs/r19_worst_paths.rst`.

No own check misses, so `signoff/pending` is gone. Known weaknesses:

- The setup-buffer step of the swap session (a buffer on a long one-load
  net of a path still short of setup) listed nothing in runs R18 and R19,
  since no endpoint was left within the margin. It has run once, in a
  scratch session on run R17's swapped block, where it listed the two
  expected nets (53.5 and 26.6 ps of wire); no setup buffer has yet been
  inserted and routed.
- The ECO stage's first detailed route still takes every signal wire off
  and routes the block again (42 min 47 s on twelve threads in run R19).
  The patch session shows that a route of the changed nets alone works
  here (2 nets, 0 violations, 10 min 9 s in run R19); the repair and
  hold-pad steps before the first route do not use it yet.
- A repair with buffering on the routed block (`repair_timing`) failed in
  the tool three times (`RSZ-0074`, then a crash in the global router's
  callback), so setup is met by threshold-voltage swaps: in run R19, 322
  cells before the ECO route and 515 in the grant loop's fan-in after it.
- The trunk nets are not held to M6 and M7 as the plan says, because the
  global router takes one layer range for all clock nets; the longest
  trunk wire takes about 48 ps. `core_clk` insertion at SS meets its limit
  without that (345.7 ps, 4.3 ps to spare), after a root sized in the ECO
  stage (`runs/r19_clock_root.rst`).
- Release 1.1's directed counter tests are tests of the patched top-level
  testbench (`saturate`, `clear_saturated`), added to two existing runs
  because the sign-off command takes at most 12 bench runs; they are not
  files under `tests/cases/`, whose format describes resize header
  sequences only. FRAMING and URGENT reach 0xFFFF from the ports; all eight
  counters reach it in the unit testbench of the register block
  (`tb/bwa_core_regs_tb.sv`), since the others take at most one event per
  12-beat block and DROP_FULL cannot be raised from the ports.
  `clear_saturated` is timed to the 1.176 ns core period and fails with a
  message at any other.
- The integration datasheet's derived hold table (section 8) is still run
  R15's; its port timing tables (section 7.1) are generated from run R19's
  views (`make port-timing`).
- The worst hold slack is 4.0 ps at FF (a scan input inside the picker,
  whose capture clock comes from another tap column 60.6 ps later), which
  leaves little margin at the integrating level (integration datasheet,
  hold budget), where flat timing can read a block's inner hold a few ps
  worse than the block alone. A scratch session on run R18's final block
  (FF, `func`, its SPEF) found 32 endpoints within 8 ps of hold: 30 scan
  inputs and two inputs of one bank's write data. On run R19's block the
  ECO stage of release 1.1 reads 106 endpoints under 8 ps and 471 under
  10.5 ps at FF; its delay cells are placed but not routed (run R20). The worst one sits
  behind RVT hold buffers, which have no slower flavour for the swap
  session, and the ECO stage does not yet add buffers there.
- The repair after global routing is bounded at 150 iterations.
- The critical class of the picker cannot be raised from the ports
  (specification, section 4.2), so its mutant survives. The sign-off
  mutant check mutates the top alone and builds the unit testbenches from
  the unmutated sources; the picker's unit testbench fails on that change
  when it is made to its source by hand.
- Only `make bench-odd` builds the bench with an odd `SERVICES` (193),
  outside the sign-off command, and its stalls at the wrap come from the
  seeded `bank_collide` runs alone (review row C2).
- The hand-off timing models carry no derate (integration datasheet, hold
  budget).
- The shift-mode hold cuts are proved on the netlist with the TT Liberty
  functions only.
- CI is at its aim of 20 minutes, with no margin. Since commit `d993e76`
  it stops at global placement. Release 1.1's function checks run beside
  the others and took 6 min 39 s alone; nothing was moved out of CI for
  them. A local run of `.ci/run` on a clean clone of commit `18da14b`
  (`CI=true`, empty `HOME`) passed all six steps in 20 min 15 s. For its
  first few minutes a sign-off run (killed when the machine ran out of
  memory) and a detailed-route trial (stopped) shared the machine. The
  five steps of `fdc41e1` took 18 min 41 s before.

## RTL freeze

The RTL is frozen at commit `48b1a40`. Later RTL changes need a reason from
a report, a review or a failing test. Three have been made since:

| Commit | Change | Reason |
|---|---|---|
| `8178de2` | read select built per bank pair, with two OR chains toward the centre gap, each link a kept net | global-route overflow of 14,737 over the bank row (record R7) |
| `a8b9248` | assertion of no read and write on one bank and edge, in the buffer | review row R1 |
| `95a79d3` | credit update over two edges: the sweep announces the credited service a cycle early, and the picker registers its select, credit and take | worst setup class of run R10, sweep to picker, -104.3 ps on 1,325 endpoints (record R11); reviewed as rows C1 to C7 |

The first two do not change the function. The third moves the credit decode a cycle earlier with the same credits at the ports, and the bench, the mutants and the equivalence of the sign-off run pass with it. The outline below still holds. The outline that 50% utilization gives
for the frozen netlist, as a 4:1 strip, is derived in the specification
(section 7): core 594.00 x 148.50 um (88,209 um2), die 598.32 x 152.82 um
(91,435 um2), from 35,341.8 um2 of macros and 8,686.3 um2 of standard cells
with the scan flops swapped in. The flow uses that outline from run R5.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, behavioral macro models, gate-level benches |
| `model/` | reference model used by the bench |
| `protocol/` | Murphi models of the resize protocol |
| `flow/` | constraints by mode, ORFS settings, hook scripts, clock schedule |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, clock schedule, integration notes |
| `runs/` | run table, run records, layout picture |
| `scripts/` | CI steps, floorplan check, own sign-off checks |
| `tests/cases/` | directed test inputs written for this project |
| `tests/faults/` | planted faults that the bench must catch (sign-off `faults` check) |
| `eco/` | an earlier form of release 1.1 as an ECO on release 1.0's block; outside the build and CI, it runs at commit `884f18a` |

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys, OpenROAD, Verilator and Icarus Verilog. `make model` also needs
`rumur` (Debian package). Only SIGNOFF PASS from `signoff run` is sign-off.

## Test command

```
make ci
```

It runs the sign-off command's lock, design, bench (with the unit testbenches
of the picker, the line receiver and the core register block), mutants and
coverage checks, and beside them the flow through global placement with its own checks of constraints,
macros and supplies, the early sign-off run and the floorplan and scan check
on a copy of the global placement that is legalized without repair
(`flow/scripts/ci_legal.tcl`), and the bench at an odd `SERVICES` (`make
bench-odd`).

`make signoff` rebuilds the layout to GDS and the hand-off views (GDS, LEF,
Liberty per mode and corner, netlist, SPEF, SDC and clock schedule in
`build/handoff/`, read back against the block's own timing), then runs
`signoff run` with `--record` (with `SIGNOFF_RELEASE=1`, `--release`
instead, which applies the release bars and compares the figures with the
committed `runs/signoff.csv`) and the own checks: scan shift simulation
through every chain, four-state simulation after each reset, the clock
check, the cell-share check and the proof of the shift-mode hold cuts. It
takes hours and runs outside CI. Other targets are `make bench`,
`make model`, `make place`, `make cts` (the tree, then hold repair in the
shift mode), `make grt`, `make route`, `make eco` (the ECO stage on the
routed block, to its GDS, in three make steps that each end in a database:
repair, route, swaps; `make eco-routed` stops after the second),
`make final`, `make views`,
`make read-back`, `make read-back-bad`, `make bench-odd`,
`make bench-odd-bad`, `make early`, `make scan-shift`,
`make four-state`, `make clock-check`, `make cell-shares` and
`make shift-cuts`, and `make port-timing`, which writes
`doc/port_timing.rst` from the read-back files of the views.
`scripts/setup_classes.tcl` classes the failing setup endpoints of a routed
database, and `scripts/ir_map.py` draws the IR drop map of a sign-off run.
The own checks take `NETLIST=...` or `ODB=...` to
judge another database.

The flow decides by file dates, and `build/` outlives the checkout, so the
targets that build flow results (`synth`, `place`, `ci-flow`, `cts`, `grt`,
`route`, `eco`, `eco-routed`, `final`, `views`, `signoff`), and `bench-odd` and
`bench-odd-bad`, whose bench build is also kept by date, start by setting
each tracked source under `rtl/`, `flow/`, `scripts/`, `signoff/` and `eco/`,
`design.json`, `Makefile` and the `.mk` files back to its date in
`build/source_dates.json` when its content hash matches, and write that file
again when they end (`scripts/source_dates.py`). A fresh checkout of a built
commit then rebuilds nothing, and a changed source keeps its new date. With
no readable record, or a tracked source missing from it, nothing is set back
and make prints why. Any other tool that writes into `build/flow` by hand
must first remove `build/source_dates.json`.
