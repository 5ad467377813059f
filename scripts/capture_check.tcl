# CAPTURE CHECK
# Every SRAM read-data pin of a level's checkpoint must drive exactly one flop, with no cell
# between, and that flop must lie within LIMIT um (Manhattan, pin centre to cell centre) of the
# pin. Run by the router from the project's root with LEVEL, GRADE, DB and LIMIT. It prints one
# line for each pin that fails and a verdict; a missing checkpoint or a level without SRAM
# read-data nets stops it with FAIL.
proc fail {message} {
    puts "CAPTURE FAIL: $message"
    exit 1
}
source flow/setup.tcl
if {![file readable $::env(DB)]} {
    fail "missing $::env(DB)"
}
read_db $::env(DB)
set limit $::env(LIMIT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set pins 0
set failed 0
set farthest 0.0
set distances {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $srams} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"
            || ![string match *DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set name "[$macro getName]/[[$iterm getMTerm] getName]"
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
            continue
        }
        incr pins
        if {[llength $loads] != 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
            puts "FAIL $name drives [llength $loads] cells"
            incr failed
            continue
        }
        set flop [[lindex $loads 0] getInst]
        if {![[$flop getMaster] isSequential]} {
            puts "FAIL $name drives [[$flop getMaster] getName] [$flop getName], not a flop"
            incr failed
            continue
        }
        set pin [$iterm getBBox]
        set cell [$flop getBBox]
        set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2.0 - ([$cell xMin] + [$cell xMax]) / 2.0)
                             + abs(([$pin yMin] + [$pin yMax]) / 2.0 - ([$cell yMin] + [$cell yMax]) / 2.0)) / $dbu}]
        lappend distances $distance
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $limit} {
            puts [format "FAIL %s: its flop %s lies %.1f um away" $name [$flop getName] $distance]
            incr failed
        }
    }
}
if {$pins == 0} {
    fail "no SRAM read-data net in $::env(DB)"
}
set distances [lsort -real $distances]
puts [format "capture flops: %d read-data pins, flop distance median %.1f um, at most %.1f um, limit %.1f um" \
          $pins [lindex $distances [expr {[llength $distances] / 2}]] $farthest $limit]
if {$failed > 0} {
    puts "CAPTURE FAIL: $failed of $pins read-data pins"
    exit 1
}
puts "CAPTURE PASS: $pins read-data pins"
