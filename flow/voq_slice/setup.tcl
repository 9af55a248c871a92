source flow/voq_slice/config.tcl
source flow/lib/stage.tcl
set_thread_count $threads

# CORNERS
# Setup is closed at SS and hold at SS and FF. The SRAM views are typical and serve both corners.
define_corners ss ff
foreach file $liberty_files(SS) {
    read_liberty -corner ss $file
}
foreach file $liberty_files(FF) {
    read_liberty -corner ff $file
}
set_dont_use $dont_use_cells

# CONSTRAINTS
# The layout is timed with the functional mode's constraints. Each stage then frees scan_en, so the
# shift paths are timed too.
set ::env(VOQ_MODE) func

# Both parts share the constraints, and each layout is implemented against the grade that its settings
# name.
set ::env(VOQ_GRADE) $layout_grade
set sdc_file constraints/voq_slice.sdc
