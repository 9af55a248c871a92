set mode $::env(VOQ_MODE)
if {$mode ni {func shift}} {
    error "VOQ_MODE is '$mode', expected func or shift"
}

# SPEED GRADE
# One layout serves the 900 MHz grade and the 1.0 GHz grade. Each functional port budget keeps its
# share of the period, since the segmenter, framer, scheduler, link monitor and register host run on
# the same clock as the slice. Uncertainty and derates do not shrink with the period.
if {![info exists ::env(VOQ_GRADE)]} {
    error "VOQ_GRADE is not set, expected 900mhz or 1ghz"
}
set grade $::env(VOQ_GRADE)
if {$grade eq "900mhz"} {
    set functional_period 1111
    set functional_budgets {seg_ 450 lnk_ 500 frm_ 550 sch_ 600 reg_ 500 scan_ 500}
} elseif {$grade eq "1ghz"} {
    set functional_period 1000
    set functional_budgets {seg_ 405 lnk_ 450 frm_ 495 sch_ 540 reg_ 450 scan_ 450}
} else {
    error "VOQ_GRADE is '$grade', expected 900mhz or 1ghz"
}

# CLOCK
if {$mode eq "func"} {
    set period $functional_period
} else {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry twice the derate of the cells. The
# patterns take the register files of either part.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_*x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# MODE
if {$mode eq "func"} {
    # Functional mode holds scan_en at 0, so the scan multiplexers and the test enables of the clock
    # gates stay out of the functional paths.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds scan_en at 1, so the chains are timed at the shift clock.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

if {$mode eq "func"} {
    set budgets $functional_budgets
} else {
    set budgets {seg_ 3000 lnk_ 3000 frm_ 3000 sch_ 3000 reg_ 3000 scan_ 3000}
}

# Segmenter, west
set inputs [get_ports -filter "direction == input" seg_*]
set outputs [get_ports -filter "direction == output" seg_*]
set_input_delay {*}$outside -max [dict get $budgets seg_] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budgets seg_] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Link monitor, west
set inputs [get_ports -filter "direction == input" lnk_*]
set outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}$outside -max [dict get $budgets lnk_] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budgets lnk_] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Framer, east
set inputs [get_ports -filter "direction == input" frm_*]
set outputs [get_ports -filter "direction == output" frm_*]
set_input_delay {*}$outside -max [dict get $budgets frm_] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budgets frm_] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scheduler, north
set inputs [get_ports -filter "direction == input" sch_*]
set outputs [get_ports -filter "direction == output" sch_*]
set_input_delay {*}$outside -max [dict get $budgets sch_] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budgets sch_] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Register port, south
set inputs [get_ports -filter "direction == input" reg_*]
set outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max [dict get $budgets reg_] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budgets reg_] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan, south
set inputs [get_ports -filter "direction == input" scan_*]
set outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$outside -max [dict get $budgets scan_] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budgets scan_] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n is asynchronous and enters only the reset synchroniser. Its input delay of 0 starts the path,
# and the bound below replaces the port budget.
set_input_delay {*}$outside 0 [get_ports rst_n]

# The wire from rst_n to the first synchroniser stage is bounded to 1 ns without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# The synchroniser resolves a reset edge in any cycle, so hold is not checked from rst_n.
set_false_path -hold -from [get_ports rst_n]
