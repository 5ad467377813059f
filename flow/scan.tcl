source flow/setup.tcl
read_db $build/4_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Every flop takes the scan flop of the same drive and outputs. The shift enable goes to every
# scan flop now, and the scan data pins are joined by location after global placement.
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin has two pins more, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict keys $twins]} {
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops kept no scan twin"
}

write_db $build/5_scan.odb
write_def $build/5_scan.def
