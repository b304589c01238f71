# Balsas-MOD functional mode at the 1,350 MHz grade, in ps and fF
source [file join [file dirname [info script]] balsas_mod.grade.sdc]
source [file join [file dirname [info script]] common/func.sdc]
