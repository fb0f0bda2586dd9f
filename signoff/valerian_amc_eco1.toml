# ==========================================================================
# valerian_amc_eco1.toml : sign-off of ECO 1, count clears
# ==========================================================================
# ECO 1 patches release 1.1's routed layout (r97) for the count clears of
# the ports and registers document, section 6.2. The limits are the
# block's; the RTL and bench are the patched copies that make eco-src
# writes under build/eco1/src.

include = ["signoff/valerian_amc.limits.toml", "signoff/valerian_amc.common.toml"]
name    = "valerian_amc-eco1"
design  = "eco/design.json"

# ==========================================================================
# Views
# ==========================================================================

[files]
synth = "build/eco1/syn/valerian_amc.v"
def   = "build/eco1/pnr/final.def"
gds   = "build/eco1/pnr/final.gds"

# ==========================================================================
# Frozen: release 1.1's routed layout
# ==========================================================================

# The swept cells are those of eco1.patch.txt (scripts/eco_cones.py on
# the patched RTL's synthesis); the two new flops are new clock sinks.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the gates that the changed read-data registers no longer use and adds the two clear flags as new clock sinks on mclk leaves"
except = [
  "u_regs.drops_clearing$_DFFE_PN0P_",
  "u_regs.refused_clearing$_DFFE_PN0P_",
  "load_slew9734",
  "rebuffer11121",
  "rebuffer1185",
  "rebuffer13003",
  "rebuffer1381",
  "rebuffer1684",
  "rebuffer1688",
  "rebuffer6953",
  "rebuffer6954",
  "rebuffer7040",
  "rebuffer7041",
  "remap11505",
  "remap11540",
  "remap11612",
  "remap11613",
  "remap11682",
  "remap11683",
  "remap11684",
  "remap11685",
  "remap11732",
  "remap12151",
  "remap12159",
  "remap12216",
  "remap12217",
  "remap12218",
  "remap12284",
  "remap12289",
  "remap12305",
  "remap12310",
  "remap12311",
  "remap12312",
  "remap12313",
  "remap12452",
  "remap12503",
  "remap12514",
  "remap12523",
  "remap12565",
  "remap12581",
  "remap12582",
  "remap12584",
  "remap12585",
  "remap12586",
  "remap12587",
  "remap12590",
  "remap12599",
  "remap12683",
  "remap12691",
  "remap12700",
  "remap12701",
  "remap12702",
  "remap12703",
  "remap12708",
  "remap12709",
  "remap12710",
  "remap12717",
  "remap12719",
  "remap12720",
  "remap12729",
  "remap12730",
  "remap12732",
  "remap12733",
  "remap12744",
  "remap12745",
  "remap12760",
  "remap12761",
  "remap12762",
  "remap12763",
  "remap12764",
  "remap12773",
  "remap12775",
  "remap12778",
  "remap12779",
  "remap12780",
  "remap12781",
  "u_regs._0337_",
  "u_regs._0427_",
  "u_regs._0441_",
  "u_regs._0442_",
  "u_regs._0449_",
  "u_regs._0451_",
  "u_regs._0472_",
  "u_regs._0489_",
  "u_regs._0506_",
  "u_regs._0512_"
]

# ==========================================================================
# Goals of the ECO, from the patch before its first layout
# ==========================================================================
# The patch copies 58 gates and adds 2 flops (60 cells), sweeps 84 cells
# and touches the pins of 271 nets (build/eco1/patch.txt). The repairs
# may add as many cells again on the patch's paths; each added cell may
# displace two fill cells; the repairs and the router's neighbours may
# reroute as many nets again.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 324

[[goal]]
figure = "nets_rerouted"
max = 542
