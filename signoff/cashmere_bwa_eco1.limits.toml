# cashmere_bwa_eco1.limits.toml: limits of the first functional ECO of Cashmere-BWA

# An ECO on the released block is held to the block's own limits, outline
# goal included.
include = "signoff/cashmere_bwa.limits.toml"
