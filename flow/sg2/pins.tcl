source flow/setup.tcl
read_db $build/2_macros.odb

# RELEASE 1.1'S PINS
# Grade 2 drops into release 1.1's place on the chip, so every signal pin is copied from the
# level's final DEF of release 1.1, with its layer, shape and place. The supply pins come from
# the grid stage, as in grade 1. A port of the DEF that the netlist lacks, a port of the netlist
# that the DEF lacks and a pin entry that is not understood each stop the stage.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $::env(FROZEN_DEF)]
set def [read $file]
close $file
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $def -> section]} {
    error "no PINS section in $::env(FROZEN_DEF)"
}

set copied 0
set seen {}
foreach entry [regexp -all -inline {\n    - [^;]*;} "\n$section"] {
    if {[string match "*+ SPECIAL*" $entry]} {
        continue
    }
    if {![regexp {^\s*- (\S+) \+ NET \S+ .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
              $entry -> name layer x1 y1 x2 y2 status x y]} {
        error "pin entry not understood: [string trim $entry]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name of the DEF is not in the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus $status
    dict set seen $name 1
    incr copied
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $seen [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] ports without a pin in $::env(FROZEN_DEF), such as [lindex $missing 0]"
}
puts "pins copied from release 1.1: $copied"

write_db $build/3_pins.odb
write_def $build/3_pins.def
