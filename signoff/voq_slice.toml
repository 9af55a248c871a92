include = [
    "signoff/voq_slice.limits.toml",
    "signoff/voq_slice.power.toml",
    "signoff/voq_slice.common.toml",
]
design = "design.json"

[files]
synth = "build/voq_slice/synth/voq_slice.v"
def = "build/voq_slice/final/voq_slice.def"
gds = "build/voq_slice/final/voq_slice.gds"

# HAND-OFF VIEWS
# The committed abstract and timing models of the base layout, release 1.2, equal those that make
# views builds from its final layout. The ECO's views stand in views/ itself.
[[rebuilt]]
committed = "views/base/voq_slice.lef"
built = "build/voq_slice/views/voq_slice.lef"

[[rebuilt]]
committed = "views/base/voq_slice_SS.lib"
built = "build/voq_slice/views/voq_slice_SS.lib"

[[rebuilt]]
committed = "views/base/voq_slice_TT.lib"
built = "build/voq_slice/views/voq_slice_TT.lib"

[[rebuilt]]
committed = "views/base/voq_slice_FF.lib"
built = "build/voq_slice/views/voq_slice_FF.lib"
