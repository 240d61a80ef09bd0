include = ["signoff/adrastea_mif.limits.toml", "signoff/adrastea_mif_r.power.toml", "signoff/adrastea_mif.setup.toml"]
name = "adrastea_mif_r-115mhz"

# The 115 MHz grade on derivative R's layout: core_clk at 8.695 ns, and
# cfg_clk, the crossing and reset bounds and the scan budgets with it. R's
# locked limits give the 133 MHz grade's periods (7.5 and 15 ns), so this run
# takes the specification's limits at 115 MHz, the L's locked limits, whose
# ports, budgets and uncertainties are R's. The design description is
# design.json with that period (make timing-115mhz writes it), so that the
# bench runs at it too. This configuration serves runs of their own, never
# the release's sign-off.
design = "build/design_115mhz.json"

[files]
synth = "build/synth/adrastea_mif.v"
def = "build/r/layout/final.def"
gds = "build/r/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_period = "8.695" }
