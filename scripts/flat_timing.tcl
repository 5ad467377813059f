proc fail {message} {
    puts "FLAT FAIL $::mode $::corner: $message"
    exit 1
}

source scripts/flat_setup.tcl

# SLACK
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
# RESET PATHS
# The longest path from each reset port, timed flat against its set_max_delay bound.
foreach port {core_rst_n hresetn} {
    report_checks -from [get_ports $port] -path_delay max -fields {fanout cap slew} -digits 3
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -path_delay max -format end -digits 3
    set ends [sta::redirect_string_end]
    if {![regexp -line {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $ends -> endpoint required arrival slack]} {
        fail "no path from $port was reported"
    }
    puts [format "flat reset path from %s to %s: arrival %.3f ns, required %.3f ns, slack %.3f ns" $port $endpoint $arrival $required $slack]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "flat %-5s %-4s setup WNS %7.3f ns  hold WNS %7.3f ns  unloaded drivers %d" $mode $corner $setup $hold $open]
if {$setup < 0 || $hold < 0} {
    fail "negative slack: $summary"
}
puts "FLAT PASS $summary"
