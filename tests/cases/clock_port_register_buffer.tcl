# Bad input for the clock check's targets: one buffer put in ahead of the sample_valid port register's
# clock pin, which moves it about 20 ps at SS, past the 15 ps target
set block [ord::get_db_block]
set register {}
foreach inst [$block getInsts] {
    if {[string match {u_engine.sample_valid_q*} [$inst getName]]} { set register $inst }
}
set pin [$register findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$register getLocation] x y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] late_clock_0]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
set net [odb::dbNet_create $block late_clock_0]
[$buffer findITerm Y] connect $net
$pin connect $net
