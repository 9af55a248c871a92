# HAND-OFF VIEWS
# Both grades hand over one abstract and one set of timing models. The committed files equal those
# that make views builds from the final layout.
[[rebuilt]]
committed = "views/voq_slice.lef"
built = "build/voq_slice/views/voq_slice.lef"

[[rebuilt]]
committed = "views/voq_slice_SS.lib"
built = "build/voq_slice/views/voq_slice_SS.lib"

[[rebuilt]]
committed = "views/voq_slice_TT.lib"
built = "build/voq_slice/views/voq_slice_TT.lib"

[[rebuilt]]
committed = "views/voq_slice_FF.lib"
built = "build/voq_slice/views/voq_slice_FF.lib"
