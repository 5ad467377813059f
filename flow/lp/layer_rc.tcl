# ESTIMATES
# Every scene takes the slow corner's fitted layer values (scripts/corner_rc.py). A session of
# slow and fast corners mixes values given with -corner, and setup at slow is what the repairs
# on estimated wires aim at; the routed stages read each corner's own.
set source [open $corner_rules/slow.tcl]
set commands [string map {"-corner slow " ""} [read $source]]
close $source
eval $commands
