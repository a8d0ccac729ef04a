# Cashmere-BWA

Cashmere-BWA is the receive-side OSU bandwidth-adjustment engine of one 100G
line port. It stores the payload of up to 256 services (192 in this build) in ring
buffers across
twelve SRAM banks, regenerates each service's drain rate from the payload
counts of its frames, and takes hitless resize requests from the frame
headers, answering them on a reverse-overhead port. It is built in ASAP7 at
850 MHz as one flat block, `cashmere_bwa`, with 17 SRAM macros, two
asynchronous functional clocks and full scan.

![Placed layout](runs/placed_layout.png)

## Status

The design is **not signed off**. The RTL is complete and every bench run
passes. The flow reaches detailed placement on the planned floorplan with scan
flops and clock gates in. Placed timing at SS does not yet meet the period,
and no clock tree, routing or GDS exists yet. The figures below come from
commit `b1a8501`, run as CI runs it from a clean clone, unless a row says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Accepted line throughput | at least 108.8 Gb/s | 108.84 Gb/s | bench run `test=workload` |
| Bench runs | all pass | 12 of 12 | `make bench` |
| Line and branch coverage | at least 90% | passes (tree of `43a914f`, `SERVICES` 256) | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20, with the bench committed after `856514d` | `signoff --only mutants` |
| Cell count | about 52,000 placed | 73,645 placed, 71,123 synthesized (`SERVICES` 192) | run R3, record R1 |
| Setup at SS, placed | WNS no worse than about -59 ps | -91.4 ps, TNS -22.1 ns (open) | run R3 |
| Utilization (cells and macros) | 50% at the start | 52.8% | run R3 |
| SLVT cells, placed | at most 25% | 12.6% | run R3 |
| Setup and hold, both modes, routed | met | not run | |
| core_clk insertion delay | at most 350 ps | not run | |
| Skew without scheduled offset | at most 80 ps | not run | |
| Hold buffers | at most 10% of cell area | not run | |
| Static IR drop per rail | at most 3% | not run | |
| DRC and LVS | clean | not run | |

Open items are listed in the run records under `runs/`. Besides the rows above, these weaknesses are known:

- The placed worst path runs from the line receiver's write request through a
  buffer tree of about 300 ps into the picker's grant loop (record R3). The
  planned fix is per-group copies of the write bank in the picker.
- Three of the thirty mutants drawn over all modules survive, among them the
  clock multiplexer select, which only a scan test reaches.
- The hold cuts on the synchronizer and held-data paths in the `shift` mode
  rest on the argument in their SDC comments, not on a proof or an assertion.
- The early sign-off run passes on the placed database (lock, placement,
  constrained, exceptions, sdc). No scan shift simulation, four-state
  simulation or clock script has been written yet.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, behavioral macro models |
| `model/` | reference model used by the bench |
| `protocol/` | Murphi models of the resize protocol |
| `flow/` | constraints by mode, ORFS settings and hook scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records, layout picture |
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

It runs the sign-off command's lock, design, bench and mutants checks, the
flow through global placement with its own checks of constraints, macros and
supplies, the early sign-off run on the placed database, and the floorplan and
scan check. Other targets are `make bench`, `make model`, `make synth`,
`make place` and `make early`. There is no `make signoff` yet, because no
routed database exists.
