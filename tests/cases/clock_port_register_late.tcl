# Bad input for the clock check: four buffers put in ahead of the sample_valid port register's clock pin
set block [ord::get_db_block]
set register {}
foreach inst [$block getInsts] {
    if {[string match {u_engine.sample_valid_q*} [$inst getName]]} { set register $inst }
}
set pin [$register findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$register getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$stage]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
