# Bad input for the floorplan check's scan items: the sample_valid port register is taken out of its
# chain while the chain stays whole. An inverter from the flop's scan input drives the net that its
# output drove, and the output is left open.
set block [ord::get_db_block]
set register [$block findInst {u_engine.sample_valid_q$_DFF_P_}]
if {$register eq "NULL"} {
    puts "floorplan_flop_bypassed: no register u_engine.sample_valid_q, the edit changes nothing"
    exit 1
}
set output [$register findITerm QN]
set chain_net [$output getNet]
$output disconnect
lassign [$register getLocation] x y
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_bypass]
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect [[$register findITerm SI] getNet]
[$inverter findITerm Y] connect $chain_net
