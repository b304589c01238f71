# Balsas-MOD scan shift at 100 MHz, for the 1,500 MHz grade, in ps and fF
source [file join [file dirname [info script]] balsas_mod_1500.grade.sdc]
source [file join [file dirname [info script]] common/shift.sdc]
