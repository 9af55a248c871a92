# Every second low threshold cell becomes its SLVT twin, which takes the share near one half.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    # The spare cells may not be changed, so they keep their flavour.
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_L$} $name _SL twin_name]} {
        continue
    }
    incr count
    if {$count % 2} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
