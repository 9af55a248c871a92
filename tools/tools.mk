# SYNTHESIS
SYNTHESIS := gatesyn tools/synth.tcl

# LAYOUT
# The router's session stops with an error at a constraint that matches nothing, a dropped or guessed
# setting, and at the end of a stage on the checks that tools/layout_stage.tcl names. Liberty read for
# both corners (STA-1140) and commands without a corner (STA-1556) are expected here, and so are the
# density rules of the technology LEF that the detailed router does not apply (DRT-9890), since the
# pad layer's density is no concern of a block.
LAYOUT := laypnr --no-guess --allow STA-1140,STA-1556,DRT-9890 -exit tools/layout_stage.tcl
