# The base layout's files (Release 1.3's outline, 292.086 x 218.160 um die): the
# synthesized netlist, shared by both layouts, and the final DEF and GDS
# (make, OUTLINE=base)

[vars]
final = "build/final"
synth = "build/synth/ffe.v"

[files]
synth = "$synth"
def = "$final/ffe.def"
gds = "$final/ffe.gds"
