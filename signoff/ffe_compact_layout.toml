# The compact derivative's files (the chip's smaller outline, 270.864 x 203.040 um
# die): the synthesized netlist, shared by both layouts, and the derivative's final
# DEF and GDS (make OUTLINE=compact)

[vars]
final = "build/compact/final"
synth = "build/synth/ffe.v"

[files]
synth = "$synth"
def = "$final/ffe.def"
gds = "$final/ffe.gds"
