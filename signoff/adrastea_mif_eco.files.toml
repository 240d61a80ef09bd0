# The ECO's design description, written by make from the patched copy.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/adrastea_mif.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"
