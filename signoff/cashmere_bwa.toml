# ============================================================================
# cashmere_bwa.toml : sign-off configuration of the cashmere_bwa level
# ============================================================================

include = "signoff/cashmere_bwa.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/cashmere_bwa/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/cashmere_bwa/base/6_final.odb"
gds   = "build/flow/results/asap7/cashmere_bwa/base/6_final.gds"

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
reason = "each reset enters a three-flop synchronizer of its domain; ring_rst_n also reaches the core side of the crossing through a two-flop synchronizer"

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
