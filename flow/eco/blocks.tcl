# HARDENED BLOCKS
# Each block's abstract from its views folder takes the place of the one that the database
# holds. It is read as a library of its own, named after its copy. The nets on the blocks' pins
# are returned.
proc swap_block_abstracts {suffix} {
    set block [ord::get_db_block]
    set nets {}
    foreach block_name $::blocks {
        set abstract $::build/eco/${block_name}_$suffix.lef
        file copy -force build/$block_name/$::block_views/$block_name.lef $abstract
        read_lef $abstract
        set master [[[ord::get_db] findLib ${block_name}_$suffix] findMaster $block_name]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $block_name} {
                continue
            }
            if {![$inst swapMaster $master]} {
                error "the abstract $abstract does not fit [$inst getName]"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets $net 1
                }
            }
        }
        puts "$block_name takes the abstract of $::block_views; nets on its pins: [dict size $nets]"
    }
    return $nets
}
