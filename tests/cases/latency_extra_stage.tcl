# Bad input for the latency check: one more register between the sample_i1[4] port register and its pin
set block [ord::get_db_block]
set port [$block findBTerm {sample_i1[4]}]
set pin_net [$port getNet]
foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}
set inner_net [odb::dbNet_create $block extra_stage]
$driver disconnect
$driver connect $inner_net

set port_register {}
foreach inst [$block getInsts] {
    if {[string match {u_engine.sample_i1_q\[4\]*} [string map {\\ {}} [$inst getName]]]} { set port_register $inst }
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] extra_stage_flop]
[$flop findITerm CLK] connect [[$port_register findITerm CLK] getNet]
[$flop findITerm D] connect $inner_net
[$flop findITerm QN] connect $pin_net
