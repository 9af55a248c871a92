# One bit of the write bus loses its wire to the bank 3 data macro.
set pin "${::slice_prefix}u_bank3.u_data_a.u_ram/wd_in\[7\]"
set term [[ord::get_db_block] findITerm $pin]
if {$term eq "NULL"} {
    error "the case finds no pin $pin"
}
$term disconnect
