include = ["signoff/adrastea_mif_r.limits.toml", "signoff/adrastea_mif_r.power.toml", "signoff/adrastea_mif.modes.toml",
           "signoff/adrastea_mif.setup.toml", "signoff/adrastea_mif_r.files.toml"]
name = "adrastea_mif_r"

# The kit's extra rules run one deck a core and take over an hour on this die,
# so this configuration serves a DRC run of their own (make VARIANT=R drc-extra).
patience = 4

[decks]
extra_rules = true
