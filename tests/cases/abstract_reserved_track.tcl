# A signal net gets a piece of M7 across the first reserved track, which the abstract leaves open.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set x [lindex [[$block findTrackGrid $m7] getGridX] 0]
set net [[$block findBTerm seg_valid] getNet]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $m7 [expr {$x - 100}] 100000 [expr {$x + 100}] 101000 NONE
