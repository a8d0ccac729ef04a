# ============================================================================
# cashmere_bwa.toml : sign-off configuration of the cashmere_bwa level
# ============================================================================

include = "signoff/cashmere_bwa.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/cashmere_bwa/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/cashmere_bwa/base/6_final.odb"
gds   = "build/flow/results/asap7/cashmere_bwa/base/6_final.gds"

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
