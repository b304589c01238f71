# Bad input for the clock check: the assembler's running flag has its clock pin taken off the clock
# tree and left open
set register [[ord::get_db_block] findInst {u_assembler.running_q$_SDFF_PP0_}]
if {$register eq "NULL"} {
    puts "clock_flop_unclocked: no register u_assembler.running_q, the edit changes nothing"
    exit 1
}
[$register findITerm CLK] disconnect
