# A signal net gets a piece of M9, which the abstract does not obstruct.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set net [[$block findBTerm seg_valid] getNet]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $m9 100000 100000 101000 101000 NONE
