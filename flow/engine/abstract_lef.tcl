# Engine partition LEF abstract

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir engine settings.tcl]

read_timing_views
read_db $::env(INPUT)

# Block every layer that the partition uses, so that the top routes over it on M7 alone
file mkdir $::env(OUT)
write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) $level.lef]
