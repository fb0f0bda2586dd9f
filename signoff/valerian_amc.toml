# ==========================================================================
# valerian_amc.toml : sign-off configuration of the block
# ==========================================================================
# The locked limits carry the specification's figures; the common file
# follows the implementation: modes, macros, scan and crossings.

include = ["signoff/valerian_amc.limits.toml", "signoff/valerian_amc.common.toml"]
design  = "design.json"

# ==========================================================================
# Views
# ==========================================================================

[files]
synth = "build/syn/valerian_amc.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"
