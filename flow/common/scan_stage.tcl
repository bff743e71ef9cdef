# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)

load_stage $::env(INPUT)
swap_scan_flops scan_en
connect_supplies
report_utilization scan
save_stage $::env(OUT) scan
