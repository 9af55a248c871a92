# The clock root buffer is swapped for a weaker one after the views were written, as an ECO on the
# layout would do.
set clock_net [get_nets -of_objects [get_ports clk]]
set root [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == input"]]
if {[llength $root] != 1} {
    error "the clock port drives [llength $root] cells, expected the root buffer alone"
}
replace_cell $root BUFx2_ASAP7_75t_L
