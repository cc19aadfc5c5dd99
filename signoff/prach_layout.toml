# The strip's layout, which both speed grades sign off

# the flow's output folder, which a run may point at another build of the same flow
[vars]
layout = "build/prach"

[files]
synth = "$layout/synth.v"
def = "$layout/reset_eco.def"
gds = "$layout/reset_eco.gds"

# releases 2.0 and 3.0 are new layouts on release 1.2's footprint
[frozen]
start = "build/release_1_2/build/prach/pdn.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.0 is a new layout of the same function for the same place in the chip, as release 2.0 was, so its pins, their order and the outline stay those of release 1.2, which release 1.0's power grid DEF holds"
