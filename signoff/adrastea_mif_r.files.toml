design = "design.json"

# Derivative R's layout, built by make VARIANT=R from the same netlist as the L
[files]
synth = "build/synth/adrastea_mif.v"
def = "build/r/layout/final.def"
gds = "build/r/layout/final.gds"
