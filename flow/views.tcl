source flow/setup.tcl
read_db $routed

# CONSTRAINTS
# The view's constraints leave out the ports' driving cell, which would otherwise be counted
# into every arc of the view and again by the top's own drivers.
file mkdir $views
set source [open $sdc]
set view_sdc [open $views/${level}_$corners.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $views/${level}_$corners.sdc
set_propagated_clock [all_clocks]
extract_timing_parasitics

# VIEWS
write_timing_model -corner $corners -library_name ${level}_$corners $views/${level}_$corners.lib
# The abstract and the pin order are written once, with the slow view.
if {$corners eq "slow"} {
    write_abstract_lef $views/$level.lef

    # The abstract states no symmetry, and the GDS merge then mirrors the slices of the top's
    # east half about their origin instead of their width. The slice is placed R0 and MY, so
    # the abstract is given both symmetries.
    set lef_file [open $views/$level.lef]
    set lef [read $lef_file]
    close $lef_file
    set lef [string map [list "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $lef]
    set lef_file [open $views/$level.lef w]
    puts -nonewline $lef_file $lef
    close $lef_file

    # PIN ORDER
    # Every signal pin with its edge, layer and centre in microns, in order along each edge.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [list north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
                                   south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
                set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
                set along [expr {$edge in {north south} ? $x : $y}]
                lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                                  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    set order [open $views/$level.pins w]
    puts $order "# pin edge layer x_um y_um"
    foreach edge {north east south west} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge along name layer x y
            puts $order [format "%s %s %s %.3f %.3f" $name $edge $layer $x $y]
        }
    }
    close $order
}
