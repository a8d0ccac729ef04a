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

The design is **not signed off**. The block is routed to GDS with the
placed clock trunk, and the full sign-off run (`signoff run
signoff/cashmere_bwa.toml --record`, both modes at SS, TT and FF) passes 24
checks (run R10, `runs/r10_clock_trunk.rst`). Slack, electrical and ir are
open. Clocks failed in that run on a pending row left from run R9 with no miss
under it; with the row removed, the clocks check alone (`--only clocks`) is
open on the ring tree's clock slew at TT. Every miss is listed in
`signoff/pending`. Routing, DRC, LVS, gate-level simulation,
equivalence, power and the function checks pass. Run R10 used the flow of
commit `6d91d00` on the placed database of runs R8 and R9; the earlier pass
with the stock tree is run R9. Figures come from the run named in each row,
on the tree of the commit given in the run table (`runs/runs.rst`). Timing and
power that rest on the macros' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload`, sign-off run R10 |
| Bench runs | all pass | 12 of 12 | sign-off run R10 |
| Line and branch coverage | at least 90% | 99.3% lines, 97.4% branches | sign-off run R10 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off run R10 |
| Cell count | about 52,000 placed | 78,697 standard cells routed, 2,736 of them hold buffers | sign-off run R10 |
| Setup at SS, placed, ideal clocks | WNS no worse than about -59 ps | +0.2 ps, TNS 0 | run R8 |
| Global routing | no overflow | 0 (usage 16.8%) | run R10 |
| Detailed routing and DRC | clean | 0 router violations; 0 DRC violations on the 192 of 960 windows that the deck samples (72,103 markers in 17 rules that stock blocks also break are not judged) | sign-off run R10 |
| LVS | clean | clean (metal traced to cell pins; ASAP7 has no device deck) | sign-off run R10 |
| Setup, `func` | met | -104.3 ps at SS (2,313 endpoints, TNS -68.2 ns, open), +194.1 ps at TT, +308.8 ps at FF | sign-off run R10 |
| Hold, `func` | met | -3.4 ps at SS, +0.4 ps at TT, -5.6 ps at FF (open) | sign-off run R10 |
| Setup and hold, `shift` | met | setup +855.3 ps at SS; hold -75.3 ps at SS, -80.6 ps at TT and FF (open) | sign-off run R10 |
| Signal slew | at most 0.32 ns | 0.833 ns, 41 pins over at SS on the `test_mode` net (open) | sign-off run R10 |
| Clock slew | at most 60 ps | 133.3 ps at TT on 41 ring-tree pins (open); SS and FF pass | sign-off run R10 |
| Port register skew | at most 58.8 ps | 19.3 ps at SS | sign-off run R10 |
| core_clk insertion delay | at most 350 ps | 380 ps at SS (open), 247 ps at FF | own clock check, run R10 |
| Skew without scheduled offset | at most 80 ps | 41 ps at SS, 47 ps at FF | own clock check, run R10 |
| Scheduled macro offset -70 ps | within 20 ps | -16 to -26 ps at SS, +1 to -2 ps at FF (open) | own clock check, run R10 |
| Static IR drop per rail | at most 3% | 5.35% VDD, 5.41% VSS at SS (open) | sign-off run R10 |
| Power, workload at SS | reported | 100.9 mW, 85.3 mW of it in the macros (estimate) | sign-off run R10 |
| Hold buffers | at most 10% of cell area | 1.97% | own cell-share check, run R10 |
| SLVT cells | at most 25% | 13.37% | own cell-share check, run R10 |
| Utilization (cells and macros) | 50% at the start | 51.9% routed | sign-off run R10 |
| Scan shift simulation, every chain | passes | 8 chains, 9,410 flops, 0 mismatches | `make scan-shift`, final netlist of run R10 |
| Four-state simulation after each reset | no unknown control output | 3 resets, 0 unknown | `make four-state`, final netlist of run R10 |
| Shift-mode hold cuts | proved | four cut groups proved | `make shift-cuts`, final netlist of run R10 |

The sign-off misses and the own checks' misses stand in `signoff/pending`.
Other known weaknesses:

- The placed trunk's insertion is still over 350 ps at SS, and the plan's
  M6 and M7 layers are not enforced for the trunk nets. The macro clock tree
  is not early enough for the schedule (records R8, R10).
- No ECO stage exists yet, so the hold misses after routing are not
  repaired, and the repair after global routing is skipped.
- The timing views were written from the routed database of R10, one corner
  a session, and were not read back into an integrating level.
- In the flow, `scan_en` is left free, so scan-in paths are timed at
  `core_clk`; most of the hold buffers sit on them.
- One of the thirty mutants drawn over all modules survives: the
  critical-class term of the picker. No port sequence that separates it was
  found, and the mutant check did not decide it either.
- The slot-full drop and its header pass are not reached by traffic at the
  ports (review row R2). The burst run holds two services at rate 0 and reads
  DROP_FULL as 0, because the urgent class drains a frame before a slot can
  fill.
- In `shift`, with `scan_en` held, OpenSTA passes no rising edge through the
  clock gates, so the flow leaves the 668 flops behind them untimed in that
  mode; the sign-off command times them.
- The hold cuts of the `shift` mode are proved by `make shift-cuts` on the
  netlist (scan flops load SI, and nothing captured at a cut synchronizer
  stage reaches a scan pin, clock pin or port). Cell functions are read from
  the TT Liberty files only.

## RTL freeze

The RTL is frozen at commit `48b1a40`. Later RTL changes need a reason from
a report, a review or a failing test. Two have been made since:

| Commit | Change | Reason |
|---|---|---|
| `8178de2` | read select built per bank pair, with two OR chains toward the centre gap, each link a kept net | global-route overflow of 14,737 over the bank row (record R7) |
| `a8b9248` | assertion of no read and write on one bank and edge, in the buffer | review row R1 |

Neither changes the function, and the outline below still holds. The outline that 50% utilization gives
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

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the flow through detailed placement with its own checks of
constraints, macros and supplies, the early sign-off run on the placed
database, and the floorplan and scan check.

`make signoff` rebuilds the layout to GDS and the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC and clock schedule in
`build/handoff/`), then runs `signoff run` with `--record` and the own checks:
scan shift simulation through every chain, four-state simulation after each
reset, the clock check, the cell-share check and the proof of the shift-mode
hold cuts. It takes hours and runs outside CI. Other targets are
`make bench`, `make model`, `make place`, `make cts`, `make grt`,
`make route`, `make final`, `make views`, `make early`,
`make scan-shift`, `make four-state`, `make clock-check`, `make cell-shares`
and `make shift-cuts`. The own checks take `NETLIST=...` or `ODB=...` to
judge another database.
