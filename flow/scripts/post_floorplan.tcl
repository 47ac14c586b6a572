source $::env(OCE_ROOT)/flow/scripts/scan_swap.tcl
source $::env(OCE_ROOT)/flow/scripts/clock_cells.tcl
