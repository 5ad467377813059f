set unit $::env(UNIT)
set out $::env(OUT)
set rtl_files {pgd_pkg.sv pgd_clock_gate.sv pgd_sync.sv pgd_reset_sync.sv pgd_sram_256x32.sv
               pgd_counters.sv pgd_ahb_slave.sv pgd_core_regs.sv}

# ONE COPY
# The SRAMs are cut out: their read data become inputs that both copies share, and every net
# into them becomes an output that the miter compares.
proc load_copy {name folder} {
  global unit rtl_files
  yosys design -reset
  yosys read_verilog -sv tb/sg13g2_slgcp_1.v
  yosys read_verilog -lib tests/formal/srams.v
  set files {}
  foreach file $rtl_files {
    lappend files $folder/$file
  }
  yosys read_slang --top ${unit}_unit --single-unit --ignore-assertions --ignore-timing {*}$files tests/formal/${unit}_unit.sv
  yosys hierarchy -top ${unit}_unit
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys select -set ram_out t:RM_* %co:+\[A_DOUT,B_DOUT\] w:* %i
  yosys select -set ram_in t:RM_* %ci:+\[A_MEN,A_REN,A_WEN,A_ADDR,A_DIN,B_MEN,B_REN,B_WEN,B_ADDR,B_DIN,B_BM\] w:* %i
  yosys delete t:RM_*
  yosys expose -input @ram_out
  yosys expose @ram_in
  yosys opt_clean
  yosys rename ${unit}_unit $name
  yosys design -stash $name
}

load_copy gold rtl
load_copy gate $::env(GATE)

# MITER AND ENVIRONMENT
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
yosys hierarchy -top miter
yosys read_verilog -formal tests/formal/${unit}_env.v
yosys hierarchy -top ${unit}_env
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
yosys prep -top ${unit}_env
yosys scc -select
yosys simplemap
yosys select -clear
yosys memory_nordff
yosys clk2fflogic
yosys opt_clean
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
