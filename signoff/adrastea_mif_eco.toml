# The supply feed points are the base's, because the ECO changes no shape of
# the power grid.
include = ["signoff/adrastea_mif.limits.toml", "signoff/adrastea_mif.power.toml", "signoff/adrastea_mif.setup.toml",
           "signoff/adrastea_mif_eco.files.toml"]
name = "adrastea_mif-eco"

# DECKS
# The kit's extra DRC rules are left out as in the base's run.
[decks]
extra_rules = false

# FROZEN BASE LAYERS
# The start is the base's final layout, which make final builds from rtl/.
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the change is made in metal and vias only on the signed-off base layers, so every cell, fill cell and tap stays where the base placed it, and the chip keeps release 1.0's outline, ports and pins"

# GOALS
[[goal]]
figure = "power_mw"
max = 23.5
