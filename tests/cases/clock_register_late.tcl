# Bad input for the clock check's skew bounds: two buffers put in ahead of the clock pin of a register
# that no port reaches (the NCO's first accumulator bit), which makes it about 40 ps late at SS and
# 20 ps or more at FF, past clk_core's 25 and 20 ps bounds
set block [ord::get_db_block]
set register {}
foreach inst [$block getInsts] {
    if {[regexp {^u_engine\.u_nco\.acc_q\\?\[0\\?\]} [$inst getName]]} { set register $inst }
}
if {$register eq ""} { error "clock_register_late: the NCO's first accumulator bit is not in the database" }
set pin [$register findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$register getLocation] x y
foreach stage {0 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] late_clock_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_$stage]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
