source flow/setup.tcl
read_db $build/8_repair.odb

# CONSTRAINTS
# The view's constraints leave out the ports' driving cell, which would otherwise be counted
# into every arc of the view and again by the top's own drivers.
file mkdir $build/views
set source [open $sdc]
set view_sdc [open $build/views/${level}_$corners.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
read_sdc $build/views/${level}_$corners.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The views are written before the clock tree, so their figures are estimates.
write_timing_model -corner $corners -library_name ${level}_$corners $build/views/${level}_$corners.lib
if {$corners eq "slow"} {
    write_abstract_lef $build/views/$level.lef
}
