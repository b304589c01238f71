# Bad input for the scan shift check: the sample_valid port register is taken out of its chain while
# the chain stays whole. The flop's output moves to a net of its own, and an inverter from its scan
# input drives the net that the chain reads, so the chain shifts one flop short.
/ \\u_engine\.sample_valid_q\$_DFF_P_ *(/{
:instance
/;/!{
N
b instance
}
s/\.QN(\([^)]*\))\(.*\)\.SI(\([^)]*\)));/.QN(scan_bypassed_qn)\2.SI(\3));\n INVx1_ASAP7_75t_R scan_bypass (.A(\3),\n    .Y(\1));/
}
