design = "design.json"

[files]
synth = "build/synth/adrastea_mif.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
