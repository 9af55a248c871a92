# CONTROL.ingress_pause and ingress_busy, bits 4 and 5 of address 0x01, as spare cells on the routed
# layout. The RTL of the change is ingress_pause.patch beside this file.

# NETS OF THE LAYOUT
# The age_shift registers of CONTROL share the hold net of their write enable, an OR3 of the inverted
# request_write, the inverted request_taken and an address match that is 0 for address 0x01.
set age_shift [lmap bit {0 1 2 3} {register "u_regs.age_shift\[$bit\]"}]
set hold [common_inputs [lmap inst $age_shift {driver [pin_net $inst D]}]]
if {[llength $hold] != 1} {
    error "the age_shift registers share [llength $hold] nets, expected the hold of their write enable"
}
set hold [lindex $hold 0]
expect_fanin $hold {u_regs.request_write u_regs.request_taken u_regs.request_address[0]
    u_regs.request_address[1] u_regs.request_address[2] u_regs.request_address[3]
    u_regs.request_address[4] u_regs.request_address[5] u_regs.request_address[6]
    u_regs.request_address[7]} "CONTROL write hold"
set hold_gate [driver $hold]
expect_master $hold_gate OR3* "CONTROL write hold"
set other_control {}
foreach net [input_nets $hold_gate] {
    if {[lsearch -glob [fanin_registers $net] u_regs.request_address*] >= 0} {
        lappend other_control $net
    }
}
if {[llength $other_control] != 1} {
    error "the CONTROL write hold reads [llength $other_control] address nets, expected one"
}
set not_control [lindex $other_control 0]
expect_fanin $not_control [lmap bit {0 1 2 3 4 5 6 7} {string cat "u_regs.request_address\[$bit\]"}] "address match"

set enable {}
foreach term [$hold getITerms] {
    if {[$term isInputSignal] && [string match INV* [[[$term getInst] getMaster] getName]]} {
        set enable [[[$term getInst] findITerm Y] getNet]
    }
}
if {$enable eq ""} {
    error "the CONTROL write hold has no inverter for the enable"
}
set data_n [pin_net [register "u_regs.request_data\[4\]"] QN]

# The in_cell and discarding registers take a NOR2 of the core reset and their inverted next state.
set in_cell_gate [driver [pin_net [register u_ingress.in_cell] D]]
set discarding_gate [driver [pin_net [register u_ingress.discarding] D]]
expect_master $in_cell_gate NOR2* "in_cell next state"
expect_master $discarding_gate NOR2* "discarding next state"
set core_reset [common_inputs [list $in_cell_gate $discarding_gate]]
if {[llength $core_reset] != 1} {
    error "the in_cell and discarding gates share [llength $core_reset] nets, expected the core reset"
}
set core_reset [lindex $core_reset 0]
expect_fanin $core_reset u_reset_sync.stage3 "core reset"
set in_cell_next_n [other_input $in_cell_gate $core_reset]
set discarding_next_n [other_input $discarding_gate $core_reset]

set ready [register u_ingress.seg_ready]
set ready_next [pin_net $ready D]

# The read data register of bit 4 takes an AOI21 whose B input is 1 unless a read is acted on.
set read_data [register "u_regs.reg_rdata\[4\]"]
set read_next [pin_net $read_data D]
set read_gate [driver $read_next]
expect_master $read_gate AOI21* "read data bit 4"
set no_read [pin_net $read_gate B]
expect_fanin $no_read {u_regs.request_write u_regs.request_taken u_reset_sync.stage2 u_reset_sync.stage4} \
    "read qualifier"

# REGISTER
# A spare scan flop holds the pause, and its output QN is the inverted pause. It keeps its clock from
# the tree and its place in the scan chain, and stands among the logic that it reads and feeds. Its
# next state is !core_reset & (hold ? pause : data), written as
# NOR2(core_reset, AO22(hold, pause_n, enable, data_n)).
lassign [pins_centre [list $hold $enable $data_n $ready_next $read_next]] x y
set pause [take_spare SDFHx1_ASAP7_75t_L $x $y $eco_reach "pause register"]
set pause_n [pin_net $pause QN]
touch $pause_n

set pause_next_n [new_net eco_pause_next_n]
set pause_next [new_net eco_pause_next]
lassign [pins_centre [list $hold $enable $data_n]] x y
set hold_mux [take_spare AO22x1_ASAP7_75t_L $x $y $eco_reach "pause hold"]
connect $hold_mux A1 $hold
connect $hold_mux A2 $pause_n
connect $hold_mux B1 $enable
connect $hold_mux B2 $data_n
connect $hold_mux Y $pause_next_n

lassign [pins_centre [list $pause_next_n $pause_n]] x y
set reset_gate [take_spare NOR2x1_ASAP7_75t_L $x $y $eco_reach "pause reset"]
connect $reset_gate A $core_reset
connect $reset_gate B $pause_next_n
connect $reset_gate Y $pause_next
connect $pause D $pause_next

# READ-BACK
# Bit 4 of a read of address 0x01 is the pause: read_next | NOR3(no_read, not_control, pause_n).
set read_pause [new_net eco_read_pause]
set read_value [new_net eco_read_value]
lassign [pins_centre [list $no_read $not_control]] x y
set read_match [take_spare NOR3x1_ASAP7_75t_L $x $y $eco_reach "read-back match"]
connect $read_match A $no_read
connect $read_match B $not_control
connect $read_match C $pause_n
connect $read_match Y $read_pause

lassign [pins_centre [list $read_next]] x y
set read_merge [take_spare OR2x2_ASAP7_75t_L $x $y $eco_reach "read-back merge"]
connect $read_merge A $read_next
connect $read_merge B $read_pause
connect $read_data D $read_value
connect $read_merge Y $read_value

# BUSY
# Bit 5 of a read of address 0x01 is in_cell | discarding:
# read_next_5 | AO21(NOR2(no_read, not_control), NAND2(in_cell_n, discarding_n)).
set busy_data [register "u_regs.reg_rdata\[5\]"]
set busy_next [pin_net $busy_data D]
set in_cell_n [pin_net [register u_ingress.in_cell] QN]
set discarding_n [pin_net [register u_ingress.discarding] QN]
set control_read [new_net eco_control_read]
set busy [new_net eco_busy]
set busy_value [new_net eco_busy_value]

lassign [pins_centre [list $no_read $not_control]] x y
set read_select [take_spare NOR2x1_ASAP7_75t_L $x $y $eco_reach "read of CONTROL"]
connect $read_select A $no_read
connect $read_select B $not_control
connect $read_select Y $control_read

lassign [pins_centre [list $in_cell_n $discarding_n]] x y
set busy_gate [take_spare NAND2x1_ASAP7_75t_L $x $y $eco_reach "cell open at the register"]
connect $busy_gate A $in_cell_n
connect $busy_gate B $discarding_n
connect $busy_gate Y $busy

lassign [pins_centre [list $busy_next]] x y
set busy_merge [take_spare AO21x1_ASAP7_75t_L $x $y $eco_reach "busy read-back"]
connect $busy_merge A1 $control_read
connect $busy_merge A2 $busy
connect $busy_merge B $busy_next
connect $busy_data D $busy_value
connect $busy_merge Y $busy_value

# READY
# Between cells the pause holds seg_ready at 0: ready_next & (pause_n | in_cell_next | discarding_next),
# with the last two from NAND2(in_cell_next_n, discarding_next_n).
set in_cell_or_discarding [new_net eco_in_cell_or_discarding]
set ready_value [new_net eco_ready_next]
lassign [pins_centre [list $in_cell_next_n $discarding_next_n]] x y
set cell_open [take_spare NAND2x1_ASAP7_75t_L $x $y $eco_reach "cell open"]
connect $cell_open A $in_cell_next_n
connect $cell_open B $discarding_next_n
connect $cell_open Y $in_cell_or_discarding

lassign [pins_centre [list $ready_next]] x y
set ready_gate [take_spare OA21x2_ASAP7_75t_L $x $y $eco_reach "ready gate"]
connect $ready_gate A1 $pause_n
connect $ready_gate A2 $in_cell_or_discarding
connect $ready_gate B $ready_next
connect $ready D $ready_value
connect $ready_gate Y $ready_value
