# Cashmere-BWA

Cashmere-BWA is the receive-side OSU bandwidth-adjustment engine of one 100G
line port. It stores the payload of up to 256 services (192 in this build) in
ring buffers across twelve SRAM banks, regenerates each service's drain rate
from the payload counts of its frames, and takes hitless resize requests from
the frame headers, answering them on a reverse-overhead port. It is built in
ASAP7 at 850 MHz as one flat block, `cashmere_bwa`, with 17 SRAM macros, two
asynchronous functional clocks and full scan.

![Routed layout of run R22, release 1.1 (cells blue, fill green, macros grey, pins red)](runs/r22_routed_layout.png)

## Status

**Release 1.1 is the block of run R22**, laid out from the RTL of commit
`fa49ea8` with the flow sources of commit `fa286be`. It changes three
functions of release 1.0 (specification, section 12): the event counters
hold at 0xFFFF, the count-loop residue saturates instead of wrapping, and
the header of a disabled service passes the adjustment unit (request
answered rejected, mark counted as stray) while a ring write of 0 to ENABLE
clears the service's pending flag. `make signoff` builds the block from
synthesis through the flow, the ECO stage (repair, route of the whole
block, threshold-voltage swaps) and the clock ECO stage (the `core_clk`
trunk routed again on M6 and M7, balance and macro delay cells, `ring_clk`
load buffers, a slew buffer, swaps and hold pads, each change routed
alone), then fill, the final report and the GDS. On that block `signoff run signoff/cashmere_bwa.toml --record` gives SIGNOFF PASS (29 checks passed; `frozen`, `antenna`, `rebuilt`, `levels` and `record` not applicable), every own check passes, and the hand-off views read back (record R22). Release 1.1 is that block, at the commit that carries this status. Nothing stands in `signoff/pending`.

**Release 1.0 is commit `fc747c7`**, run R19's block, signed off by
`SIGNOFF_RELEASE=1 make signoff` from a clean clone (SIGNOFF PASS, 29
checks passed, `runs/r19_clock_root.rst`). `make signoff` at that commit
rebuilds it.

The counter change was first made as an ECO on release 1.0's routed block
(run R20, `runs/r20_counter_eco.rst`), whose detailed route of the changed
nets did not converge, and the release 1.1 layout does not use it. Its
patches, stage script, make steps and sign-off configuration stay under
`eco/` and in `signoff/cashmere_bwa_eco1.toml`, outside the build and CI;
they run at commit `884f18a`.

The flow goals keep the dates of unchanged sources between checkouts
(`scripts/source_dates.py`), so a later checkout of the same flow sources
goes on from the stages already built.

The figures below are run R22's block, from `signoff run
signoff/cashmere_bwa.toml --record` on it, from the own checks and from
`make views`, all on the build of the flow sources of commit `fa286be` (record R22
gives how the build folder came to it).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload`, sign-off run, run R22 |
| Power, workload | reported | 102.3 mW at SS (estimate) | sign-off run, run R22 |
| Bench runs | all pass | 12 of 12 (with the unit testbenches of the picker, line receiver and register block) | sign-off run, run R22 |
| Line and branch coverage | at least 90% | 99.1% lines, 97.4% branches by the own bench | sign-off run, run R22 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off run, run R22 |
| Planted faults | each caught | 3 of 3 (counter wrap, residue wrap, resize lock) | sign-off run, run R22 |
| Cell count | about 52,000 placed | 81,498 placed standard cells (specification, section 1) | own cell-share check, run R22 |
| Global routing | no overflow | 0 (usage 17.67%) | `make grt`, run R21's base flow, which run R22 continues |
| Detailed routing and DRC | clean | 0 router violations in every route of the flow and both ECO stages; sign-off `drc` and `routing` pass | flow logs and sign-off run, run R22 |
| LVS | clean | clean (metal traced to cell pins; ASAP7 has no device deck) | sign-off run, run R22 |
| Antennas | no violation | not applicable: the kit has no antenna rules (sign-off `antenna` N/A); OpenROAD's `check_antennas` found 0 net and 0 pin violations on the clock ECO stage's first routed block | sign-off run, run R22 |
| Setup, `func` | met | +12.8 ps at SS, +236.3 ps at TT, +326.2 ps at FF | sign-off run, run R22 |
| Hold, `func` | met | +11.5 ps at SS, +7.9 ps at TT, +3.8 ps at FF | sign-off run, run R22 |
| Setup and hold, `shift` | met | setup +947.1 ps at SS; hold +11.5 ps at SS, +7.9 ps at TT, +3.7 ps at FF | sign-off run, run R22 |
| Signal slew | at most 0.32 ns | no pin over, both modes, every corner (worst 0.3164 ns at SS) | sign-off run, run R22 |
| Clock slew | at most 60 ps at TT | no pin over, both modes (worst 43.1 ps, a `ring_clk` register) | sign-off run, run R22 |
| core_clk insertion delay | at most 350 ps | 345.4 ps at SS, 231.0 ps at FF | own clock check, run R22 |
| Skew without scheduled offset | at most 80 ps | 38.7 ps at SS, 35.8 ps at FF | own clock check, run R22 |
| Scheduled macro offsets | three groups, each within 20 ps at SS and FF | met: SS -48.0 to -67.2, -53.6 to -71.6 and -39.6 to -56.6 ps; FF -22.0 to -39.4, -38.7 to -52.0 and -14.6 to -29.1 ps (west, centre, east; estimate) | own clock check, run R22 |
| Static IR drop per rail | at most 3% | 1.77% VDD, 2.17% VSS at SS (estimate) | sign-off run, run R22 |
| Die area | at most 91,436 um2 | 91,435 um2 (598.32 x 152.82 um) | sign-off run, run R22 |
| Hold buffers | at most 10% of cell area | 1.99% (2,874 buffers) | own cell-share check, run R22 |
| SLVT cells | at most 25% | 12.33% | own cell-share check, run R22 |
| Scan shift simulation, every chain | passes | 8 chains, 9,616 flops, 0 mismatches | `make scan-shift`, final netlist of run R22 |
| Four-state simulation after each reset | no unknown control output | 3 resets, 0 unknown | `make four-state`, final netlist of run R22 |
| Shift-mode hold cuts | proved | four cut groups proved | `make shift-cuts`, final netlist of run R22 |
| Hand-off views read back | within 5 ps | READ-BACK PASS for inputs, the outputs' latest clock-to-output and insertion of both modes at SS, TT and FF (largest difference 2.85 ps). **Not judged**: the earliest clock-to-output, which the views give up to 24.1 ps later than the block's own in `func` (`client_*` at SS) and 31.1 ps later in `shift` (`scan_out` at SS) | `make views`, run R22 |

The worst paths are in the sign-off run's timing reports.

Known weaknesses:

- The hand-off timing models take each clock-to-output from the latest
  path, so their earliest clock-to-output is later than the block's own,
  and the read-back shows that quantity without judging it.
  On run R22's views it is up to 24.1 ps later in `func` (`client_*` at SS)
  and 31.1 ps later in `shift` (`scan_out` at SS).
  An integrating level that times hold with these views reads that much
  more hold margin at its capture registers than exists.
- The hand-off timing models carry no derate (integration datasheet, hold
  budget).
- The worst hold slack at FF is +3.7 ps, and the earliest `client_*`
  output leaves 0.5 ps of margin at FF for the neighbour's own hold
  (integration datasheet, hold budget). Both leave little margin at the
  integrating level, where flat timing can read a block's inner hold a few
  ps worse than the block alone.
- The clock ECO stage chooses its balance and macro delay cells at SS
  alone. The two delay cells of the count-loop register files, which put
  them inside the `macro_west` window at FF, come from a list written from
  the clock check of run R22 (`flow/clock_eco_hold.txt`), not from a rule:
  a block rebuilt with other timing can need another list.
- The hold pads of the clock ECO stage are chosen in the flow's timing
  with one extraction for both corners (hold at FF -4.2 ps where sign-off
  read -3.3 ps on run R22's swapped block).
- The flow's own global route puts the trunk nets on M4 and M5 with the
  rest of the clock nets, because the global router takes one layer range
  for all of them. Only the clock ECO stage routes the trunk on M6 and M7,
  on the routed block, where the trunk nets are the only clock nets
  without wires (`flow/scripts/eco_trunk.tcl`).
- `ring_clk` has 188.7 ps of skew among its registers at SS and 454.2 ps
  of insertion (own clock check, run R22), which no limit covers.
- Steps 0 to 3 of the clock ECO stage in run R22 ran with the scripts of
  commit `dbed960`, which differ from the committed ones only in how
  `eco_clock.tcl` names its files; the stage has not been rebuilt from
  the committed scripts. The build folder of run R22 holds sources dated
  after those steps, so the next `make signoff` there runs the whole
  clock ECO stage again (about two hours).
- A request in a malformed block (rule 1) is never answered, and a far end
  that keeps the rules waits for it until a time-out of its own. A far end
  that keeps an accepted answer across a reconfiguration of its service
  can have its mark apply a later accepted rate (specification, 11.5).
- The count-loop residue's positive limit (127) and a fill above 19 beats
  are not reached by the bench: the directed test `residue_bound` drives the
  residue to -128 and back, and no test drives a fill above 19 beats at a
  header.
- The twelve bench runs take about 50 s of simulation together, over the
  sign-off command's guideline of 40 s.
- Release 1.1's directed tests are tests of the top-level testbench
  (`saturate`, `clear_saturated`, `residue_bound`, `resize_disabled`), added
  to existing runs because the sign-off command takes at most 12 bench
  runs; they are not files under `tests/cases/`, whose format describes
  resize header sequences only. FRAMING and URGENT reach 0xFFFF from the
  ports; all eight counters reach it in the unit testbench of the register
  block (`tb/bwa_core_regs_tb.sv`). `clear_saturated` is timed to the
  1.176 ns core period and fails with a message at any other.
- The ECO stage's first detailed route takes every signal wire off and
  routes the block again (41 min 44 s on twelve threads in run R21); only
  its patch session and the clock ECO stage route the changed nets alone.
- A repair with buffering on the routed block (`repair_timing`) failed in
  the tool three times (`RSZ-0074`, then a crash in the global router's
  callback), so setup is met by threshold-voltage swaps.
- The setup-buffer step of the swap session has listed a buffer only in a
  scratch session on run R17's block; no setup buffer has yet been
  inserted and routed.
- The repair after global routing is bounded at 150 iterations.
- The critical class of the picker cannot be raised from the ports
  (specification, section 4.2), so its mutant survives. The sign-off
  mutant check mutates the top alone and builds the unit testbenches from
  the unmutated sources; the picker's unit testbench fails on that change
  when it is made to its source by hand.
- Only `make bench-odd` builds the bench with an odd `SERVICES` (193),
  outside the sign-off command, and its stalls at the wrap come from the
  seeded `bank_collide` runs alone (review row C2).
- The shift-mode hold cuts are proved on the netlist with the TT Liberty
  functions only.
- The resize models (`make model`) run outside CI, about 14 minutes on
  four verifier threads; `pipeline` took 192 s of its 300 s limit beside a
  place-and-route run.
- CI is over its aim of 20 minutes. A local run of `.ci/run` on a clean
  clone of commit `524dabe` (`CI=true`, empty `HOME`) passed all five steps
  in 33 min 1 s, beside two sign-off runs on the same machine.

## RTL freeze

The RTL is frozen at commit `48b1a40`. Later RTL changes need a reason from
a report, a review or a failing test. Four have been made since:

| Commit | Change | Reason |
|---|---|---|
| `8178de2` | read select built per bank pair, with two OR chains toward the centre gap, each link a kept net | global-route overflow of 14,737 over the bank row (record R7) |
| `a8b9248` | assertion of no read and write on one bank and edge, in the buffer | review row R1 |
| `95a79d3` | credit update over two edges: the sweep announces the credited service a cycle early, and the picker registers its select, credit and take | worst setup class of run R10, sweep to picker, -104.3 ps on 1,325 endpoints (record R11); reviewed as rows C1 to C7 |
| `9cb562b` | release 1.1: counters hold at 0xFFFF, count-loop residue in 10 bits and saturated, header of a disabled service through the adjustment unit, ENABLE 0 clears the pending flag | failing tests `saturate`, `residue_bound` and `resize_disabled` (specification, section 12) |

The first two do not change the function, and the fourth changes it as
the specification's section 12 describes. The third moves the credit decode a cycle earlier with the same credits at the ports, and the bench, the mutants and the equivalence of the sign-off run pass with it. The outline below still holds. The outline that 50% utilization gives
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
`make eco-clock` (the clock ECO stage on the ECO stage's block: the
`core_clk` trunk routed again on M6 and M7, balance and macro delay cells
taken out or put in to the clock check's limits, buffers for `ring_clk`
and signal slew, hold pads, the changed nets routed, the ECO stage's swap
sessions, a hold step with the listed delay cells of
`flow/clock_eco_hold.txt`, then fill, final report and GDS in a folder of
its own), `make final` (the clock ECO stage's block and its picture),
`make views`,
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
`route`, `eco`, `eco-routed`, `eco-clock`, `final`, `views`, `signoff`), and `bench-odd` and
`bench-odd-bad`, whose bench build is also kept by date, start by setting
each tracked source under `rtl/`, `flow/`, `scripts/`, `signoff/` and `eco/`,
`design.json`, `Makefile` and the `.mk` files back to its date in
`build/source_dates.json` when its content hash matches, and write that file
again when they end (`scripts/source_dates.py`). A fresh checkout of a built
commit then rebuilds nothing, and a changed source keeps its new date. With
no readable record, or a tracked source missing from it, nothing is set back
and make prints why. Any other tool that writes into `build/flow` by hand
must first remove `build/source_dates.json`.
