include = ["signoff/adrastea_mif.limits.toml", "signoff/adrastea_mif.power.toml", "signoff/adrastea_mif.setup.toml",
           "signoff/adrastea_mif_eco.files.toml"]
name = "adrastea_mif-eco"

# The kit's extra rules on the layout after the metal change, in a DRC run
# of their own as for the base (make drc-extra TARGET_LAYOUT=change).
patience = 4

[decks]
extra_rules = true
