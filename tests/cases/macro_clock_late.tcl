# A slow macro branch: the clock gate of the first bank's data macro takes 100 ps from its clock
# input to its gated output at both corners, so that macro's clock comes after the register mean.
set gate ${::slice_prefix}u_bank0.u_data_a.u_gate.u_icg
foreach scene {ss ff} {
    set_assigned_delay -scene $scene -cell -rise -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 100
}
