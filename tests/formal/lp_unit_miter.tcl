set unit $::env(UNIT)
set out $::env(OUT)
set slice_files {pgd_pkg.sv pgd_front_pkg.sv pgd_clock_gate.sv pgd_sram_512x32.sv pgd_lane_in.sv
                 pgd_delineate.sv pgd_descramble.sv pgd_hunt.sv pgd_crc32.sv pgd_compact.sv
                 pgd_gather.sv pgd_desc_queue.sv pgd_line_read.sv pgd_fbm.sv pgd_slice_regs.sv}

# STATE THAT BOTH COPIES HOLD ALIKE
# The registers of each unit that are equal in both copies in every cycle, compared as outputs
# too so that the induction can use them. Registers that agree only under a valid bit are
# compared through the lp_unit_state views that the wrappers bind into the unit.
set alike {
  pgd_lane_in    {w:u_unit.valid_q}
  pgd_delineate  {w:u_unit.g_bank*}
  pgd_descramble {w:u_unit.g_bank*}
  pgd_hunt       {w:u_unit.g_bank*}
  pgd_compact    {}
  pgd_gather     {w:u_unit.gen_bank*}
  pgd_fbm        {w:u_unit.gen_bank* w:u_unit.sure_q w:u_unit.u_queue.* w:u_unit.u_read.* %u %u %u
                  w:u_unit.u_read.capture_load w:u_unit.u_read.line_follow %u %d}
  pgd_slice_regs {w:u_unit.* w:u_unit.event_path w:u_unit.event_reason* %u %d}
}

# ONE COPY
# The unit sits in its wrapper, tests/formal/lp_unit_UNIT.sv, read with LP_GOLD or LP_GATE so
# that each copy takes its own free values where an input is not valid. The SRAMs are stand-ins
# as in lp-equiv: their read data are shared and their pins are compared where the macros take
# them.
proc load_copy {name folder copy} {
  global unit slice_files out alike
  yosys design -reset
  yosys read_verilog -lib tb/sg13g2_slgcp_1.v
  yosys read_verilog -sv -formal tests/formal/lp_unit_srams.v
  set files {}
  foreach file $slice_files {
    lappend files $folder/$file
  }
  set defines [list -D $copy]
  foreach define [split [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}]] {
    lappend defines -D $define
  }
  yosys read_slang --top lp_unit_$unit --single-unit --ignore-assertions --ignore-timing {*}$defines \
    {*}$files tests/formal/lp_unit_views.sv tests/formal/lp_unit_$unit.sv
  yosys hierarchy -top lp_unit_$unit
  yosys proc
  yosys flatten

  # The x that proc leaves for a full case or a read out of range is made 0, the same in both copies.
  yosys setundef -zero
  yosys opt_clean
  yosys select -set box_out t:lp_ram_dout %co:+\[DOUT\] w:* %i
  yosys select -set flops t:\$*dff* %co:+\[Q\] w:* %i
  yosys select -set box_in w:*.compare_* w:*.u_state*.masked %u
  # With the word held invalid both copies are release 2.1, and every register is compared.
  set patterns [dict get $alike $unit]
  if {[lsearch $defines LP_NOT_VALID] >= 0} {
    set patterns {w:u_unit.*}
  }
  if {[llength $patterns] > 0} {
    yosys select -set alike {*}$patterns @flops %i
    yosys select -set box_in @box_in @alike %u
  }
  yosys delete t:lp_ram_dout t:lp_ram_pins
  yosys expose -input @box_out
  yosys expose @box_in
  yosys opt_clean

  # CLOCK GATES
  # The model takes one step a clock cycle. Each flop behind a clock gate becomes a flop of the
  # gate's clock with the gate's enable, which is what the latch gate does when its enable comes
  # from the same clock and its test enable is held off (scan_en is 0 in every wrapper).
  yosys dffunmap
  yosys opt_clean
  yosys write_json $out.$name.json
  yosys log [exec python3 tests/formal/lp_ungate.py $out.$name.json $out.$name.ungated.json]
  yosys design -reset
  yosys read_json $out.$name.ungated.json
  yosys hierarchy -top lp_unit_$unit
  yosys rename lp_unit_$unit $name
  yosys design -stash $name
}

load_copy gold $::env(GOLD) LP_GOLD
load_copy gate $::env(GATE) LP_GATE

# MITER AND ENVIRONMENT
# Every x is made 0 in each copy above, so the miter compares every bit. Left to ignore the bits
# where gold is x, the miter would take a free value for each x, and the induction could not
# use the comparison in the cycles that it assumes.
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs gold gate miter
yosys hierarchy -top miter
yosys read_verilog -formal tests/formal/lp_unit_env.v
yosys hierarchy -top lp_unit_env
yosys proc
yosys flatten
yosys setundef -undriven -anyseq
yosys setundef -zero -init
yosys opt_clean
yosys stat
yosys write_rtlil $out.il

# MODEL
# One step a clock cycle, for ABC. Every register starts at zero in both copies, and the reset
# held in the first cycle clears them as in the design.
yosys prep -top lp_unit_env
yosys async2sync
yosys chformal -live -fair -cover -remove
yosys opt_clean
yosys setundef -zero -init
yosys setundef -undriven -anyseq
yosys dffunmap
yosys formalff -clk2ff
yosys check -assert
yosys opt -fast
yosys techmap
yosys opt -fast
yosys simplemap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -I -B -zinit -no-startoffset -map $out.aim $out.aig
