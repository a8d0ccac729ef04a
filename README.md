# Cashmere-BWA

Cashmere-BWA is the receive-side OSU bandwidth-adjustment engine of one 100G
line port. It stores the payload of up to 256 services (192 in this build) in
ring buffers across twelve SRAM banks, regenerates each service's drain rate
from the payload counts of its frames, and takes hitless resize requests from
the frame headers, answering them on a reverse-overhead port. It is built in
ASAP7 at 850 MHz as one flat block, `cashmere_bwa`, with 17 SRAM macros, two
asynchronous functional clocks and full scan.

![Placed layout](runs/placed_layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit `48b1a40`
(section "RTL freeze" below). The flow runs through placement, where setup at
SS meets the period with ideal clocks, and through the clock tree, where hold
is repaired. Global routing overflows over the bank row, so no routed
database, GDS or full sign-off run exists yet. Figures come from the run named
in each row, on the tree of the commit given in the run table (`runs/runs.rst`).
Timing that rests on the macros' typical-only views is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload` |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, clean clone of `a486bae` |
| Line and branch coverage | at least 90% | 99.3% lines, 97.4% branches | `signoff --only coverage`, clean clone of `a486bae` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff --only mutants`, clean clone of `a486bae` |
| Cell count | about 52,000 placed | 78,467 placed (R5), 83,027 after the tree with 3,392 hold buffers (R6) | runs R5, R6 |
| Setup at SS, placed, ideal clocks | WNS no worse than about -59 ps | +1.6 ps, TNS 0 | run R5 |
| Hold after the tree (flow, both corners) | met | met with 10 ps margin | run R6 |
| core_clk insertion delay | at most 350 ps | 485 ps at SS, 332 ps at FF (open) | own clock check, run R6 |
| Skew without scheduled offset | at most 80 ps | 96 ps at SS, 98 ps at FF (open) | own clock check, run R6 |
| Scheduled macro offset -70 ps | within 20 ps | -16 to -49 ps by the flow, +29 to +38 ps by the check (open) | run R6 |
| Hold buffers | at most 10% of cell area | 2.34% | own cell-share check, run R6 |
| SLVT cells | at most 25% | 10.0% | own cell-share check, run R6 |
| Utilization (cells and macros) | 50% at the start | 52.0% after the tree | own cell-share check, run R6 |
| Scan shift simulation, every chain | passes | 8 chains, 9,410 flops, 0 mismatches | `make scan-shift`, netlist of run R6 |
| Four-state simulation after each reset | no unknown control output | 3 resets, 0 unknown | `make four-state`, netlist of run R6 |
| Global routing | no overflow | 14,737 over the bank row, M4 and M6 (open) | run R7 |
| Setup and hold, both modes, routed | met | not run | |
| Static IR drop per rail | at most 3% | not run | |
| DRC and LVS | clean | not run | |

The own checks' misses stand in `signoff/pending`. Other known weaknesses:

- The register clock tree comes from the flow's tree builder. The planned
  trunk on M6 and M7 with a branch down each channel is not built, and no
  setting of the tree builder tried brought the skew within 80 ps
  (record R8). The macro clock tree is not early enough for the schedule.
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
