# Bad input for the SLVT share check: every RVT cell that may change its master swapped for its SLVT
# twin. The spare groups are held from change, so they stay as they are.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} { $inst swapMaster $master }
    }
}
