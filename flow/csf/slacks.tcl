source flow/setup.tcl
source flow/eco/settings.tcl
read_db $build/eco/14_eco.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $layer_rc
extract_parasitics -for_timing -ext_model_file $extraction_rules

# SLACK OF THE NETS THAT THE NEW LOGIC READS
# The worst setup slack at each net's driver, in ns, in the 1.1 slice before the change.
set names [split [string trim [read [open $build/csf/reads.txt]]] "\n"]
set out [open $build/csf/slacks.csv w]
puts $out "net,driver,setup_slack_ns"
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "no net $name"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "net $name has [llength $driver] drivers"
    }
    set slack [get_property $driver slack_max]
    puts $out [format "%s,%s,%.4f" $name [get_full_name $driver] $slack]
}
close $out
puts "slacks written for [llength $names] nets"
