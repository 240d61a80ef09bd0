include = ["signoff/adrastea_mif_r.limits.toml", "signoff/adrastea_mif_r.power.toml", "signoff/adrastea_mif.modes.toml",
           "signoff/adrastea_mif.setup.toml", "signoff/adrastea_mif_r.files.toml"]
name = "adrastea_mif_r"

# Derivative R: release 2.0's RTL on a rectangle 1,300 um high for the second
# chip's slot (flow/layout_r.toml), with the L's modes and setup. The top
# module, layout cell and LEF macro stay adrastea_mif.

# DECKS
# Over 10,000 cells the kit's extra DRC rules are left out, as at a release.
# They run one deck a core for over an hour, so they have a run of their own
# from adrastea_mif_r_extra_drc.toml (make VARIANT=R drc-extra).
[decks]
extra_rules = false

# GOALS
# The 133 MHz grade, core_clk at 7.5 ns, and the workload's power goal of
# release 1.1, as on the L. The die area's goal is in the locked limits.
[[goal]]
figure = "period_ns"
max = 7.5

[[goal]]
figure = "power_mw"
max = 23.5
