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
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "flat %-5s %-4s setup WNS %7.3f ns  hold WNS %7.3f ns  unloaded drivers %d" $mode $corner $setup $hold $open]
if {$setup < 0 || $hold < 0} {
    fail "negative slack: $summary"
}
puts "FLAT PASS $summary"
