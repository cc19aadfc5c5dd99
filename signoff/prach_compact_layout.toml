# The compact footprint's layout, which both speed grades sign off

[vars]
layout = "build/compact"
strip = "build/prach"

[files]
synth = "$layout/synth.v"
def = "$layout/reset_eco.def"
gds = "$layout/reset_eco.gds"

# the compact footprint is the strip's design in a shorter outline
[frozen]
start = "$strip/reset_eco.def"
keep = ["ports", "pin_order"]
reason = "release 4.0 lays out release 3.0's netlist on a shorter die for another chip, so its port list and each edge's pin order stay those of the strip's layout of the same build, while the outline and the pins' places follow the compact floorplan"
