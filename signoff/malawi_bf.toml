# ==============================================================================
# malawi_bf.toml : Malawi-BF sign-off configuration
# ==============================================================================

include = "signoff/malawi_bf.limits.toml"
design  = "design.json"

[files]
synth = "build/malawi_bf/synth/malawi_bf.v"
odb   = "build/malawi_bf/final/malawi_bf.odb"
gds   = "build/malawi_bf/final/malawi_bf.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
