# ==========================================================================
# valerian_amc_eco2.toml : sign-off of ECO 2, guarded timing registers
# ==========================================================================
# ECO 2 patches release 2.1's routed layout (r111) on its spare cells, by
# metal alone: timing writes with the scheduler on are ignored and flagged
# (ports and registers document, section 6.2), and ID tells the revision
# (section 6.3). The limits are the block's; the RTL and bench are the
# patched copies that make eco-src writes under build/eco2/src.

include = ["signoff/valerian_amc.limits.toml", "signoff/valerian_amc.common.toml"]
name    = "valerian_amc-eco2"
design  = "eco/design.json"

# ==========================================================================
# Views
# ==========================================================================

[files]
synth = "build/eco2/syn/valerian_amc.v"
def   = "build/eco2/pnr/final.def"
gds   = "build/eco2/pnr/final.gds"

# ==========================================================================
# Frozen: release 2.1's routed layout
# ==========================================================================

# The base layers (every cell, its master and its place, fill included),
# the clock tree, the ports, pins and outline, and the wires and vias of
# met4 and above stay as r111 has them. The one spare flop that the patch
# uses holds the new register and becomes a sink of an mclk leaf.
[frozen]
start  = "build/pnr/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "via4", "met5"]
reason = "ECO 2 is a metal-only change on the spare cells of release 2.1's layout, routed on met1 to met3"
except = ["spare_south_5_sdfrtp0"]

# ==========================================================================
# Goals of the ECO, from the patch before its first judged layout
# ==========================================================================
# The patch changes the pins of 35 nets (build/eco2/patch.txt: 15 new
# nets of the spares' outputs, the nets that their inputs join, the pins it
# moves, the tie nets that the used spares leave, the flop's reset and
# chain nets) and the flop's clock leaf. The router may move at most two
# neighbours of each changed net on met1 to met3 to make way for its new
# wire: 3 x 35 = 105.
[[goal]]
figure = "nets_rerouted"
max = 105

# Revision B's aim for setup slack at ss (clocking document, section 5)
[[goal]]
figure = "setup_slack_ns"
min = 0.30
