include = ["signoff/adrastea_mif.limits.toml", "signoff/adrastea_mif.power.toml", "signoff/adrastea_mif.setup.toml"]

# DECKS
# Over 10,000 cells the kit's extra DRC rules are left out, as at a release.
# They run one deck a core for over an hour on this die, so they have a run of
# their own from adrastea_mif_extra_drc.toml (make drc-extra).
[decks]
extra_rules = false
