# ============================================================================
# cashmere_bwa.toml : sign-off configuration of the cashmere_bwa level
# ============================================================================

include  = "signoff/cashmere_bwa.limits.toml"
design   = "design.json"

# A flat block of about 80,000 cells and 17 macros: every tool's time-out
# is tripled.
patience = 3

[files]
synth = "build/flow/results/asap7/cashmere_bwa/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/cashmere_bwa/eco_clock/6_final.odb"
gds   = "build/flow/results/asap7/cashmere_bwa/eco_clock/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/sdc/cashmere_bwa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/cashmere_bwa_shift.sdc"]

[timing]
max_delay_ns = 10.0

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "each reset enters a three-flop synchronizer of its own domain, and ring_rst_n also reaches the core side of the crossing through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.ring_request", "u_cdc_bridge.core_ack"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.core_ready_level", "u_cdc_bridge.core_reset_level"]
reason = "core initialized and core reset levels, read by the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.ring_held_*", "u_cdc_bridge.core_held_*"]
reason = "request and response held stable while their level is high, taken after the synchronized level"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added after the floorplan and after global placement"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = [
  "rovh_data[18]", "rovh_data[19]", "rovh_data[20]", "rovh_data[21]",
  "rovh_data[22]", "rovh_data[23]", "rovh_data[24]", "rovh_data[25]",
  "rovh_data[26]", "rovh_data[27]", "rovh_data[28]", "rovh_data[29]",
  "rovh_data[30]", "rovh_data[31]", "rovh_data[32]", "rovh_data[33]",
  "rovh_data[34]", "rovh_data[35]", "rovh_data[36]", "rovh_data[37]",
  "rovh_data[38]", "rovh_data[39]", "rovh_data[40]", "rovh_data[41]",
  "rovh_data[42]", "rovh_data[43]", "rovh_data[44]", "rovh_data[45]",
  "rovh_data[46]", "rovh_data[47]", "rovh_data[48]", "rovh_data[49]",
  "rovh_data[50]", "rovh_data[51]", "rovh_data[52]", "rovh_data[53]",
  "rovh_data[54]", "rovh_data[55]", "rovh_data[56]", "rovh_data[57]",
  "rovh_data[58]", "rovh_data[59]", "rovh_data[60]", "rovh_data[61]",
  "rovh_data[62]", "rovh_data[63]",
]
reason = "bits 63:18 of the answer word are zero by the interface definition"

# ---------------------------------------------------------------- power

[power]
mode = "func"
# The chip's bump pitch is not fixed yet. Each rail is fed on every other of
# its M9 straps (43.2 um apart) at three heights 50 um apart, the two rails
# alternating.
sources.VDD = [
  ["M9", 11.36, 25.0], ["M9", 11.36, 75.0], ["M9", 11.36, 125.0], ["M9", 54.56, 25.0],
  ["M9", 54.56, 75.0], ["M9", 54.56, 125.0], ["M9", 97.76, 25.0], ["M9", 97.76, 75.0],
  ["M9", 97.76, 125.0], ["M9", 140.96, 25.0], ["M9", 140.96, 75.0], ["M9", 140.96, 125.0],
  ["M9", 184.16, 25.0], ["M9", 184.16, 75.0], ["M9", 184.16, 125.0], ["M9", 227.36, 25.0],
  ["M9", 227.36, 75.0], ["M9", 227.36, 125.0], ["M9", 270.56, 25.0], ["M9", 270.56, 75.0],
  ["M9", 270.56, 125.0], ["M9", 313.76, 25.0], ["M9", 313.76, 75.0], ["M9", 313.76, 125.0],
  ["M9", 356.96, 25.0], ["M9", 356.96, 75.0], ["M9", 356.96, 125.0], ["M9", 400.16, 25.0],
  ["M9", 400.16, 75.0], ["M9", 400.16, 125.0], ["M9", 443.36, 25.0], ["M9", 443.36, 75.0],
  ["M9", 443.36, 125.0], ["M9", 486.56, 25.0], ["M9", 486.56, 75.0], ["M9", 486.56, 125.0],
  ["M9", 529.76, 25.0], ["M9", 529.76, 75.0], ["M9", 529.76, 125.0], ["M9", 572.96, 25.0],
  ["M9", 572.96, 75.0], ["M9", 572.96, 125.0],
]
sources.VSS = [
  ["M9", 29.16, 25.0], ["M9", 29.16, 75.0], ["M9", 29.16, 125.0], ["M9", 72.36, 25.0],
  ["M9", 72.36, 75.0], ["M9", 72.36, 125.0], ["M9", 115.56, 25.0], ["M9", 115.56, 75.0],
  ["M9", 115.56, 125.0], ["M9", 158.76, 25.0], ["M9", 158.76, 75.0], ["M9", 158.76, 125.0],
  ["M9", 201.96, 25.0], ["M9", 201.96, 75.0], ["M9", 201.96, 125.0], ["M9", 245.16, 25.0],
  ["M9", 245.16, 75.0], ["M9", 245.16, 125.0], ["M9", 288.36, 25.0], ["M9", 288.36, 75.0],
  ["M9", 288.36, 125.0], ["M9", 331.56, 25.0], ["M9", 331.56, 75.0], ["M9", 331.56, 125.0],
  ["M9", 374.76, 25.0], ["M9", 374.76, 75.0], ["M9", 374.76, 125.0], ["M9", 417.96, 25.0],
  ["M9", 417.96, 75.0], ["M9", 417.96, 125.0], ["M9", 461.16, 25.0], ["M9", 461.16, 75.0],
  ["M9", 461.16, 125.0], ["M9", 504.36, 25.0], ["M9", 504.36, 75.0], ["M9", 504.36, 125.0],
  ["M9", 547.56, 25.0], ["M9", 547.56, 75.0], ["M9", 547.56, 125.0],
]

# ---------------------------------------------------------------- unit benches

# The critical class and the slot-full drop cannot be reached from the ports,
# so the picker and the line receiver have benches of their own. The mutant
# check builds these benches from the unmutated sources (it mutates the top
# alone), so they catch none of its mutants; the picker bench fails on the
# critical-class survivor when that change is made to its source by hand.
[[extra_bench]]
top      = "bwa_picker_tb"
files    = ["tb/bwa_picker_tb.sv"]
plusargs = ["+test=critical", "+test=credit", "+test=random +seed=1"]

[[extra_bench]]
top      = "bwa_line_rx_tb"
files    = ["tb/bwa_line_rx_tb.sv"]
plusargs = ["+seed=1"]

# Only FRAMING and URGENT reach 0xFFFF from the ports in a short run (bench
# tests saturate and clear_saturated). The other counters take one event per
# 12-beat block at most, and DROP_FULL none, so the unit testbench of the
# register block drives all eight through 0xFFFF and clears them there.
[[extra_bench]]
top      = "bwa_core_regs_tb"
files    = ["tb/bwa_core_regs_tb.sv"]
plusargs = ["+seed=1"]

# ---------------------------------------------------------------- faults

# Each restores one release 1.0 behaviour that release 1.1 mends
[[fault]]
patch = "tests/faults/counter_wrap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/residue_wrap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/resize_lock.patch"
fails = "bench"

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
