# Bad input for the clock check: the assembler's running flag has its clock pin taken off the clock
# tree and tied low through a tie cell of its own, as a spare flop's is
set block [ord::get_db_block]
set register [$block findInst {u_assembler.running_q$_SDFF_PP0_}]
if {$register eq "NULL"} {
    puts "clock_flop_tied: no register u_assembler.running_q, the edit changes nothing"
    exit 1
}
lassign [$register getLocation] x y
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] tied_clock]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block tied_clock]
[$tie findITerm L] connect $net
set pin [$register findITerm CLK]
$pin disconnect
$pin connect $net
