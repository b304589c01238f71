# Bad input for the SLVT target: one LVT or RVT cell in six that may change its master swapped for its
# SLVT twin, which takes the share without spares from about 3% to about 19%, under the specification's
# 28% and over the 12% target. The spare groups are held from change, so they stay as they are.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} continue
    if {[incr count] % 6} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
