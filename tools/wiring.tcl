# opens, dead ends and rings by metal alone, from laypnr's own check
lappend checks "wiring_faults [check_wiring]"
