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

The design is **not signed off**. The latest sign-off run read the final
block of run R15 (`runs/r15_eco_routed.rst`): the routed tree of record R14
through the post-route ECO stage of commit `68e1a5c`, with the clock
schedule of `469bf8b`. `signoff run signoff/cashmere_bwa.toml --record`
gave SIGNOFF FAIL with 26 checks passed: setup `func` at SS -24.4 ps on one
endpoint (from -72.2 ps on 270 in run R12), no hold miss in either mode at
any corner (so three pending rows were stale and are removed), and slew 36
pins over at SS (worst 0.408 ns). Routing, DRC, LVS, IR, clocks, gate-level
simulation, equivalence, power and the function checks passed. The own clock
check on that block fails insertion at SS (351.5 ps against 350) and the
macro offsets (-65.2 to -77.9 ps at SS, -5.8 to -7.4 ps at FF, against the
new schedule of -30 and -50 ps); the offsets before the ECO's full reroute
were -26.2 to -33.6 and -47.7 to -56.5 ps, and the cause of the change is
not yet found. The hand-off views of this block were built and read back
(READ-BACK PASS). The table below still gives run R12's figures where it
names run R12.

Earlier status: Run R12 (`runs/r12_grid_and_repair.rst`)
took the RTL with the two-edge credit update through the flow of commit
`8a598b5` to GDS, and the full sign-off run (`signoff run
signoff/cashmere_bwa.toml --record`, both modes at SS, TT and FF) passed 24
checks. It failed on slack and electrical, and on three pending rows left
from run R10 that no longer had a miss under them (IR drop, port buffers and
clock slew, which now pass). With those rows removed, `signoff run --only
ir,clocks,electrical,slack` gives PASS on ir and clocks and OPEN on slack
and electrical. Two of the project's own clock checks are open as well. Every miss is listed in `signoff/pending` with
its figure and cause. Routing, DRC, LVS, IR drop, gate-level simulation,
equivalence, power and the function checks pass. Figures come from the run
named in each row, on the tree of the commit given in the run table
(`runs/runs.rst`). Timing and power that rest on the macros' typical-only
views are estimates.

Since run R12 the flow has a post-route ECO stage (`flow/eco.mk`,
`flow/scripts/eco.tcl`): on the routed block with extracted parasitics it
swaps cells on the failing setup paths of `func` at SS to SLVT, repairs
slew, puts delay buffers before the endpoints short of hold in both modes
at SS and FF, routes the changed nets with every other wire kept, then
fills and streams the GDS; sign-off, the views and
the own checks read its result. Run R15 (`runs/r15_eco_routed.rst`) routed
the tree of record R14 (0 router violations) and ran the ECO stage on it
for the first time. By the stage's own timing (OpenRCX parasitics, both
modes at SS and FF), the routed block had `func` setup at SS of -52.1 ps
on 90 endpoints, and after the setup swaps -17.4 ps on one endpoint; slew
misses fell from 31 pins to 1, and 59 delay buffers took the worst hold at
FF from -11.8 ps (nine ring output ports, `shift`) to +5.1 ps in both
modes. Its detailed route of the 361 changed nets had not finished when
this status was written. The sign-off command has not yet run on the
ECO'd block, so no row of the table below rests on the ECO stage except
where it says so, and release 1.0 has not been made. The own clock check
rows give run R15's routed block (before the ECO stage, which holds the
clock nets).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload`, sign-off run R12 |
| Power, workload at SS | reported | 101.7 mW, 85.3 mW of it in the macros (estimate) | sign-off run R12 |
| Bench runs | all pass | 12 of 12, and the picker and line-receiver unit benches | sign-off run R12 |
| Line and branch coverage | at least 90% | 99.8% lines, 99.2% branches (with the unit benches) | sign-off run R12 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off run R12 |
| Cell count | about 52,000 placed | 80,622 standard cells routed, 2,264 of them hold buffers | run R12 |
| Setup at SS, placed, ideal clocks | met | +3.0 ps, TNS 0 | run R12 |
| Global routing | no overflow | 0 (usage 17.8%) | run R12 |
| Detailed routing and DRC | clean | 0 router violations; 0 DRC violations (the deck's 159,273 markers in rules that stock blocks also break are not judged) | sign-off run R12 |
| LVS | clean | clean (metal traced to cell pins; ASAP7 has no device deck) | sign-off run R12 |
| Setup, `func` | met | -72.2 ps at SS (270 endpoints, TNS -3.08 ns, open), +221.2 ps at TT, +325.7 ps at FF | sign-off run R12 |
| Hold, `func` | met | +14.4 ps at SS, +8.2 ps at TT, -0.2 ps at FF (1 endpoint, open) | sign-off run R12 |
| Setup and hold, `shift` | met | setup +970.5 ps at SS; hold +14.4 ps at SS, +6.5 ps at TT, -0.2 ps at FF; output hold -18.6 ps at FF on 9 ring ports (open) | sign-off run R12 |
| Signal slew | at most 0.32 ns | 0.594 ns, 33 pins over at SS, led by the clock multiplexer's select (open) | sign-off run R12 |
| Clock slew | at most 60 ps at TT | 50.8 ps at TT, 0 of 9,619 pins over | sign-off run R12 |
| Port buffers | every port | every port buffered | sign-off run R12 |
| core_clk insertion delay | at most 350 ps | 352.1 ps at SS (open), 244.7 ps at FF | own clock check, run R15 (routed, before the ECO stage) |
| Skew without scheduled offset | at most 80 ps | 48.2 ps at SS, 59.0 ps at FF | own clock check, run R15 (routed, before the ECO stage) |
| Scheduled macro offset | SS -70 ps, FF -20 ps, within 20 ps | -26.2 to -33.6 ps at SS, -47.7 to -56.5 ps at FF (open) | own clock check, run R15 (routed, before the ECO stage) |
| Static IR drop per rail | at most 3% | 1.84% VDD, 2.00% VSS at SS (estimate) | sign-off run R12 |
| Die area | at most 91,436 um2 | 91,435 um2 (598.32 x 152.82 um) | run R12 |
| Hold buffers | at most 10% of cell area | 1.58% | own cell-share check, run R12 |
| SLVT cells | at most 25% | 12.55% | own cell-share check, run R12 |
| Utilization (cells and macros) | 50% at the start | 51.9% routed | own cell-share check, run R12 |
| Scan shift simulation, every chain | passes | 8 chains, 9,603 flops, 0 mismatches | `make scan-shift`, final netlist of run R12 |
| Four-state simulation after each reset | no unknown control output | 3 resets, 0 unknown | `make four-state`, final netlist of run R12 |
| Shift-mode hold cuts | proved | four cut groups proved | `make shift-cuts`, final netlist of run R12 |
| Hand-off views read back | within 5 ps | READ-BACK PASS: inputs, latest outputs and insertion within 5 ps in both modes at SS, TT and FF | `make views`, run R12 |

The sign-off misses and the own checks' misses stand in `signoff/pending`.
Other known weaknesses:

- The ECO stage has run once on a routed database of this design (run
  R15), and the sign-off command has not yet read its result. Its setup
  step swaps threshold voltages only, and one `func` endpoint at SS was
  left at -17.4 ps by the stage's own timing. The partial detailed route
  of its changes was tried only on the platform's example design before
  this run.
- The macro offsets of the clock schedule (SS -70 ps, FF -20 ps) are not
  met by the tree as built, at either corner (records R12, R14 and R15).
  The routed offsets of run R15 lie within one value of -40 ps and 20 ps at
  both corners; the schedule has not been changed.
- The repair after global routing is bounded at 150 iterations.
- The plan's M6 and M7 layers are not enforced for the trunk nets: the
  global router takes its layer range for all clock nets at once.
- The critical class of the picker cannot be raised from the ports
  (specification, section 4.2). Its mutant survives the sign-off mutant
  check, which runs no unit testbench on a mutant; the picker's unit
  testbench catches it.
- Only `make bench-odd` builds the bench with an odd `SERVICES` (193),
  outside the sign-off command, and its stalls at the wrap come from the
  seeded `bank_collide` runs alone (review row C2).
- The hand-off timing models carry no derate, and their earliest
  clock-to-output is 12.5 to 33.5 ps later than the block's (integration
  datasheet, hold budget).
- The shift-mode hold cuts are proved on the netlist with the TT Liberty
  functions only.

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
of the picker and the line receiver), mutants and coverage checks, and beside
them the flow through detailed placement with its own checks of constraints,
macros and supplies, the early sign-off run on the placed database, the
floorplan and scan check, and the bench at an odd `SERVICES` (`make
bench-odd`).

`make signoff` rebuilds the layout to GDS and the hand-off views (GDS, LEF,
Liberty per mode and corner, netlist, SPEF, SDC and clock schedule in
`build/handoff/`, read back against the block's own timing), then runs
`signoff run` with `--record` and the own checks: scan shift simulation
through every chain, four-state simulation after each reset, the clock
check, the cell-share check and the proof of the shift-mode hold cuts. It
takes hours and runs outside CI. Other targets are `make bench`,
`make model`, `make place`, `make cts` (the tree, then hold repair in the
shift mode), `make grt`, `make route`, `make eco` (the ECO stage on the
routed block, to its GDS), `make final`, `make views`,
`make read-back`, `make read-back-bad`, `make bench-odd`,
`make bench-odd-bad`, `make early`, `make scan-shift`,
`make four-state`, `make clock-check`, `make cell-shares` and
`make shift-cuts`.
`scripts/setup_classes.tcl` classes the failing setup endpoints of a routed
database, and `scripts/ir_map.py` draws the IR drop map of a sign-off run.
The own checks take `NETLIST=...` or `ODB=...` to
judge another database.

The flow decides by file dates, and `build/` outlives the checkout, so the
targets that build flow results (`synth`, `place`, `ci-flow`, `cts`, `grt`,
`route`, `eco`, `final`, `views`, `signoff`), and `bench-odd` and
`bench-odd-bad`, whose bench build is also kept by date, start by setting
each tracked source under `rtl/`, `flow/`, `scripts/` and `signoff/`,
`design.json`, `Makefile` and the `.mk` files back to its date in
`build/source_dates.json` when its content hash matches, and write that file
again when they end (`scripts/source_dates.py`). A fresh checkout of a built
commit then rebuilds nothing, and a changed source keeps its new date. With
no readable record, or a tracked source missing from it, nothing is set back
and make prints why. Any other tool that writes into `build/flow` by hand
must first remove `build/source_dates.json`.
