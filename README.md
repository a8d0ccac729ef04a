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

The final block of run R18 passes the sign-off command:
`signoff run signoff/cashmere_bwa.toml --record` gave **SIGNOFF PASS**
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). Release 1.0 has not been made, and one requirement that the
command does not measure is still missed (below). The latest figures come from run R18
(`runs/r18_register_swaps.rst`, figures of commit `16d07c2`): the routed
ECO block of run R15 (`runs/r15_eco_routed.rst`) through the ECO stage of
commit `ba0fc3e` (swap session with cone passes that also give SLVT to the
picker's registers, a patch session that buffers the one slew net and
routes that buffer's two nets alone, and the apply session), the stock
fill, final report and GDS, the hand-off views and
`signoff run signoff/cashmere_bwa.toml --record`. The patch session's
block was that of run R17 (`runs/r17_cone_patch.rst`), built from the same
routed block and the same buffer row. Nothing before the ECO route was run
again in runs R16 to R18, so these figures do not come from one
`make signoff` of a clean checkout.

Every check of the command passed, with no sign-off row left in
`signoff/pending`. `func` setup at SS is met by 5.1 ps (it missed by
11.3 ps in run R16 and by 4.7 ps in run R17), hold is met in both modes at
every corner (worst +4.8 ps at FF), and no pin exceeds the signal slew limit
(one pin in run R16, none since run R17 with the routed buffer). The requirement that
the command does not measure and that is still missed is `core_clk`
insertion at SS: 351.6 ps against 350 ps (own clock check), listed in
`signoff/pending` with its three attempts and cause. Skew and every
scheduled macro offset are met. The other own checks pass, and the hand-off
views read back within their tolerance. Timing and power that rest on the macros'
typical-only views are estimates.

Release 1.0 has not been made. Its candidate, run R19, runs the goals of
`make signoff` one at a time from a clean checkout: synthesis, placement
and the clock tree ran with the flow sources of commit `c29b7d4`, and
global routing at `8de6aca`, which differs from it in the ECO scripts
alone. Detailed routing and the ECO stage follow with the ECO scripts of
commit `1e9f561`, which sizes the clock root again
(`runs/r19_clock_root.rst`; on run R18's block a `BUFx12f` root took the
latest `core_clk` sink from 351.6 to 346.4 ps at SS, an estimate on the old
routes). No figure of run R19 is given yet. A clean `make signoff` takes
about eight and a half hours end to end (synthesis 10 min, placement 34,
tree and shift hold 37, global route with repair 78, detailed route 101,
ECO stage about 3 h with its full reroute, final steps 20, views 40,
sign-off 100 to 180), longer than one working session. The flow goals keep
the dates of unchanged sources between checkouts
(`scripts/source_dates.py`), so such a run can resume in a later session
from the stages already built.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload`, sign-off of run R15 |
| Power, workload | reported | 101.9 mW at SS, 85.3 mW of it in the macros (estimate) | sign-off of run R18 |
| Bench runs | all pass | 12 of 12, and the picker and line-receiver unit benches | sign-off of run R18 |
| Line and branch coverage | at least 90% | 99.8% lines, 99.2% branches (with the unit benches) | sign-off of run R18 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off of run R18 |
| Cell count | about 52,000 placed | 80,586 placed standard cells (80,585 in run R15, and the slew buffer; specification, section 1) | own cell-share check, run R18 |
| Global routing | no overflow | 0 (usage 17.8%) | run R15 |
| Detailed routing and DRC | clean | 0 router violations in the ECO route (run R15) and in the patch route (run R17); DRC clean in the deck's 192 drawn windows (159,202 markers in 16 rules that stock blocks also break are not judged); routing: 0 opens, shorts or rule violations of 84,021 signal nets | sign-off of run R18 |
| LVS | clean | clean (metal traced to cell pins; ASAP7 has no device deck) | sign-off of run R18 |
| Setup, `func` | met | +5.1 ps at SS, +203.6 ps at TT, +312.4 ps at FF | sign-off of run R18 |
| Hold, `func` | met | +18.2 ps at SS, +11.4 ps at TT, +4.8 ps at FF | sign-off of run R18 |
| Setup and hold, `shift` | met | setup +969.5 ps at SS; hold +18.2 ps at SS, +11.4 ps at TT, +4.8 ps at FF | sign-off of run R18 |
| Signal slew | at most 0.32 ns | no pin over, both modes, every corner | sign-off of run R18 |
| Clock slew | at most 60 ps at TT | 48.4 ps at TT, 0 of 9,619 clock pins over | sign-off of run R18 |
| core_clk insertion delay | at most 350 ps | 351.6 ps at SS (open), 244.7 ps at FF | own clock check, run R18 |
| Skew without scheduled offset | at most 80 ps | 48.9 ps at SS, 58.8 ps at FF | own clock check, run R18 |
| Scheduled macro offsets | three groups, each within 20 ps at SS and FF | met: SS -43.4 to -74.2, -53.0 to -77.9 and -32.9 to -65.7 ps; FF -13.6 to -37.3, -39.0 to -56.7 and -5.8 to -31.7 ps (west, centre, east) | own clock check, run R18 |
| Static IR drop per rail | at most 3% | 1.83% VDD, 2.00% VSS at SS (estimate) | sign-off of run R18 |
| Die area | at most 91,436 um2 | 91,435 um2 (598.32 x 152.82 um) | sign-off of run R18 |
| Hold buffers | at most 10% of cell area | 1.51% | own cell-share check, run R18 |
| SLVT cells | at most 25% | 13.75% | own cell-share check, run R18 |
| Scan shift simulation, every chain | passes | 8 chains, 9,603 flops, 0 mismatches | `make scan-shift`, final netlist of run R18 |
| Four-state simulation after each reset | no unknown control output | 3 resets, 0 unknown | `make four-state`, final netlist of run R18 |
| Shift-mode hold cuts | proved | four cut groups proved | `make shift-cuts`, final netlist of run R18 |
| Hand-off views read back | within 5 ps | READ-BACK PASS: inputs, outputs and insertion of both modes at SS, TT and FF within the 5 ps tolerance (largest difference 2.54 ps, a clock-to-output) | `make views`, run R18 |

Rows that name run R15 are figures that the ECO swaps and the one buffer
of runs R16 to R18 do not change (the function checks read the RTL, and no
global route was run again). The sign-off of run R18 ran on the tree of
commit `16d07c2`, whose flow and constraints are those of `ba0fc3e`.

The own checks' misses stand in `signoff/pending`. Other known weaknesses:

- The run that gave these figures took the ECO stage's routed block from
  run R15 and its patched block from run R17's trial of the patch session.
  The chained stage (swap, patch and apply sessions run by `make eco`) has
  not run end to end: its first chained patch session failed on a fault
  that is fixed (`4a7b04c`), and the fill step's copy of the routed block
  (`cfaf9e7`) ran by hand in runs R17 and R18.
- The setup-buffer step of the swap session (a buffer on a long one-load
  net of a path still short of setup) listed nothing in run R18. It has run
  once, in a scratch session on run R17's swapped block, where it listed
  the two expected nets (53.5 and 26.6 ps of wire); no setup buffer has yet
  been inserted and routed.
- The ECO stage's first detailed route still takes every signal wire off
  and routes the block again (1 h 48 min in run R15). The patch session
  shows that a route of the changed nets alone works here (2 nets, 41 min,
  0 violations, run R17); the repair and hold-pad steps before the first
  route do not use it yet.
- A repair with buffering on the routed block (`repair_timing`) failed in
  the tool three times (`RSZ-0074`, then a crash in the global router's
  callback), so setup is met by threshold-voltage swaps: 601 of them in the
  grant loop's fan-in in run R18, 152 of them registers.
- `core_clk` insertion at SS misses by 1.6 ps (351.6 ps; 351.5 ps in
  runs R16 and R17). The trunk nets are not held to M6 and M7 as the plan
  says, because the global router
  takes one layer range for all clock nets, and the longest trunk wire
  takes 48 ps. The fourth attempt sizes the clock root in the ECO stage's
  repair session (commit `82a1c42`); its routed figure comes from run R19.
  A reroute of the trunk alone by the patch session was not tried: the
  patch session's route of the root's two nets did not converge (14
  violations after 43 minutes, `runs/r19_clock_root.rst`).
- The worst hold slack is 4.8 ps at FF (a scan input inside the picker),
  which leaves little margin at the integrating level (integration
  datasheet, hold budget), where flat timing can read a block's inner hold
  a few ps worse than the block alone. A scratch session on run R18's final
  block (FF, `func`, its SPEF) found 32 endpoints within 8 ps of hold: 30
  scan inputs and two inputs of one bank's write data. The worst one sits
  behind an RVT hold buffer, which has no slower flavour for the swap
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
- CI is near its aim of 20 minutes, with little margin. Since commit
  `d993e76` it stops at global placement; a local run of `.ci/run` on a
  clean clone of commit `fdc41e1` (`CI=true`, empty `HOME`) took 18 min
  41 s and passed all five steps, with the release candidate's placement
  and tree steps on the same machine (40 min 35 s for `d993e76` while a
  detailed route shared the machine).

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
them the flow through global placement with its own checks of constraints,
macros and supplies, the early sign-off run and the floorplan and scan check
on a copy of the global placement that is legalized without repair
(`flow/scripts/ci_legal.tcl`), and the bench at an odd `SERVICES` (`make
bench-odd`).

`make signoff` rebuilds the layout to GDS and the hand-off views (GDS, LEF,
Liberty per mode and corner, netlist, SPEF, SDC and clock schedule in
`build/handoff/`, read back against the block's own timing), then runs
`signoff run` with `--record` (with `SIGNOFF_RELEASE=1`, `--release
--record`, which applies the release bars in the same run) and the own
checks: scan shift simulation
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
`make shift-cuts`.
`scripts/setup_classes.tcl` classes the failing setup endpoints of a routed
database, and `scripts/ir_map.py` draws the IR drop map of a sign-off run.
The own checks take `NETLIST=...` or `ODB=...` to
judge another database.

The flow decides by file dates, and `build/` outlives the checkout, so the
targets that build flow results (`synth`, `place`, `ci-flow`, `cts`, `grt`,
`route`, `eco`, `eco-routed`, `final`, `views`, `signoff`), and `bench-odd` and
`bench-odd-bad`, whose bench build is also kept by date, start by setting
each tracked source under `rtl/`, `flow/`, `scripts/` and `signoff/`,
`design.json`, `Makefile` and the `.mk` files back to its date in
`build/source_dates.json` when its content hash matches, and write that file
again when they end (`scripts/source_dates.py`). A fresh checkout of a built
commit then rebuilds nothing, and a changed source keeps its new date. With
no readable record, or a tracked source missing from it, nothing is set back
and make prints why. Any other tool that writes into `build/flow` by hand
must first remove `build/source_dates.json`.
