set kit $::env(KIT)
set banned {sg13g2_mux2_1 sg13g2_mux4_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_dlygate4sd3_1}
set allowed {sg13g2_mux2_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_nand2_1 sg13g2_dfrbp_1}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set problems {}

# LEF
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
foreach metal {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $metal]
    puts [format "LEF %s: area capacitance %.6g, edge capacitance %.6g" $metal \
        [$layer getCapacitance] [$layer getEdgeCapacitance]]
}
foreach name $banned {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend problems "$name is in the cell LEF"
    }
}
foreach name $allowed {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        lappend problems "$name is missing from the cell LEF"
    }
}
set library [lindex [[ord::get_db] getLibs] end]
puts "LEF [$library getName]: [llength [$library getMasters]] cells"

# LIBERTY
foreach corner $corners {
    set name sg13g2_stdcell_$corner
    read_liberty $kit/$name.lib
    set marked {}
    foreach cell [get_lib_cells $name/*] {
        if {[get_property $cell dont_use]} {
            lappend marked [get_name $cell]
        }
    }
    puts "Liberty $name: [llength [get_lib_cells $name/*]] cells, dont_use on [lsort $marked]"
    foreach cell $banned {
        if {$cell ni $marked} {
            lappend problems "$cell is not dont_use in $name"
        }
    }
    foreach cell $allowed {
        if {[llength [get_lib_cells -quiet $name/$cell]] != 1} {
            lappend problems "$cell is missing from $name"
        } elseif {$cell in $marked} {
            lappend problems "$cell is dont_use in $name"
        }
    }
}

if {[llength $problems] == 0} {
    puts "READ PASS: the LEF and the three Liberty files read, the banned cells are left out or dont_use"
} else {
    foreach problem $problems {
        puts "  $problem"
    }
    puts "READ FAIL: [llength $problems] problems"
    exit 1
}
