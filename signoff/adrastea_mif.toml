include = ["signoff/adrastea_mif.limits.toml", "signoff/adrastea_mif.power.toml", "signoff/adrastea_mif.setup.toml",
           "signoff/adrastea_mif.files.toml"]

# DECKS
# Over 10,000 cells the kit's extra DRC rules are left out, as at a release.
# They run one deck a core for over an hour on this die, so they have a run of
# their own from adrastea_mif_extra_drc.toml (make drc-extra).
[decks]
extra_rules = false

# FROZEN OUTLINE AND PINS
# The start is release 1.0's final layout, which make release-1.0 rebuilds
# from its commit. Sign-off refuses a start that equals the final layout byte
# for byte, so this check fails until the layout differs from release 1.0.
# It takes the die and core by their bounding boxes and skips the supply
# pins, so make outline-pins compares the L polygon and the supply straps.
[frozen]
start = "build/release-1.0/tree/build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan and its routes to this block are built on release 1.0's outline, ports and pins, so later releases change only what lies inside them"

# GOALS
# Release 1.1 cuts the workload's power by 30% from release 1.0's 33.58 mW
# with register clock gating.
[[goal]]
figure = "power_mw"
max = 23.5
