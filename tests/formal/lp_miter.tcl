set level $::env(LEVEL)
set out $::env(OUT)
set slice_files {pgd_pkg.sv pgd_front_pkg.sv pgd_clock_gate.sv pgd_sync.sv pgd_reset_sync.sv
                 pgd_sram_512x32.sv pgd_lane_in.sv pgd_delineate.sv pgd_descramble.sv pgd_hunt.sv
                 pgd_front.sv pgd_crc32.sv pgd_compact.sv pgd_gather.sv pgd_desc_queue.sv
                 pgd_line_read.sv pgd_fbm.sv pgd_back.sv pgd_slice_regs.sv pgd_slice.sv}
set top_files [concat $slice_files {pgd_sram_256x32.sv pgd_ahb_slave.sv pgd_core_regs.sv
                                    pgd_counters.sv pgd_skid.sv pgd_line_fifo.sv pgd_merge.sv
                                    pgd_top.sv}]

# ONE COPY
# The SRAMs are the stand-ins whose read data are shared and whose pins are compared where the
# macros take them. At the top the slices are boxes: their outputs are inputs that both copies
# share, and every net into them is compared. Each cut net is taken by the name at the box's
# pin, which drives its other names. The masked views of the gated stage registers are compared
# too, which the proof must show as well and which lets the induction merge what lies behind them.
proc load_copy {name folder} {
  global level slice_files top_files
  yosys design -reset
  yosys read_verilog -sv tb/sg13g2_slgcp_1.v
  yosys read_verilog -sv -formal tests/formal/lp_srams.v
  set files {}
  if {$level eq "pgd_top"} {
    foreach file $top_files {
      lappend files $folder/$file
    }
    yosys read_slang --top pgd_top --single-unit --ignore-assertions --ignore-timing --blackboxed-module pgd_slice {*}$files tests/formal/lp_masked.sv tests/formal/lp_masked_top.sv
  } else {
    foreach file $slice_files {
      lappend files $folder/$file
    }
    yosys read_slang --top pgd_slice --single-unit --ignore-assertions --ignore-timing {*}$files tests/formal/lp_masked.sv
  }
  yosys hierarchy -top $level
  yosys proc
  yosys flatten

  # The x that proc leaves for a full case or a read out of range is made 0, the same in both
  # copies. Left as x, each copy would take a free value of its own there, and the copies could
  # not be merged even where their logic is the same.
  yosys setundef -zero
  yosys opt_clean
  yosys select -set box_out t:lp_ram_dout t:pgd_slice %u %co:+\[DOUT,line_valid,line_data,line_path,line_sop,line_eop,line_bytes,line_error,reg_rdata,scan_out\] w:* %i
  yosys select -set box_in w:*.compare_* w:*.u_masked*.masked %u t:pgd_slice %ci:+\[core_clk,core_rst_n,lane_data,lane_path,lane_valid,reg_valid,reg_write,reg_addr,reg_wdata,scan_en,test_mode,scan_in,line_credit\] w:* %i %u
  yosys delete t:lp_ram_dout t:lp_ram_pins t:pgd_slice
  yosys expose -input @box_out
  yosys expose @box_in
  yosys opt_clean
  yosys rename $level $name
  yosys design -stash $name
}

load_copy gold $::env(GOLD)
load_copy gate $::env(GATE)

# MITER AND ENVIRONMENT
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
yosys hierarchy -top miter
yosys read_verilog -formal tests/formal/lp_${level}_env.v
yosys hierarchy -top lp_${level}_env
yosys proc
yosys flatten
yosys setundef -undriven -anyseq
yosys setundef -zero -init
yosys opt_clean
yosys stat
yosys write_rtlil $out.il

# MODEL
# Every flop and latch is sampled on a global step, so asynchronous resets and clock gates act
# between the clock edges as they do in the design.
yosys prep -top lp_${level}_env
yosys scc -select
yosys simplemap
yosys select -clear
yosys memory_nordff
yosys clk2fflogic
yosys opt_clean

# Every register starts at zero in both copies, the model's sampling registers included, so that
# both copies start alike. The reset held in the first step clears every register of the designs
# but the two holding registers of the top that have none, and these start alike in both copies.
yosys setundef -zero -init
yosys formalff -setundef -clk2ff -ff2anyinit -hierarchy
yosys chformal -live -fair -cover -remove
yosys opt_clean
yosys check -assert
yosys setundef -undriven -anyseq
yosys opt -fast
yosys formalff -assume
yosys flatten
yosys opt -full
yosys techmap
yosys opt -fast
yosys memory_map -formal
yosys formalff -clk2ff -ff2anyinit
yosys simplemap
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -I -B -zinit -no-startoffset -map $out.aim $out.aig
