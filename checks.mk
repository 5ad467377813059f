# CHECKS OF THE PROJECT'S OWN
# Scan shift through every chain, the four-state reset simulation, flat timing across the
# hierarchy and the clock arrival at the port registers, each with a target that must fail on a
# spoiled input. They read the level's netlist of CHECK_STAGE and never rebuild a layout stage.
# With ECO=1 they read the ECO's netlists and DEFs on the requalified kit, into a folder of their
# own.
# With CSF=1 they read release 1.2: the slice's metal-only netlist and DEF, the top's ECO, and
# the patched RTL.
# With SG2=1 they read speed grade 2 (release 2.0): its final netlists and DEFs of build/sg2 on
# the requalified kit, its RTL and its constraints at 7.968 ns. With LP=1 they read release 2.1
# in build/lp the same way.
CSF ?=
ECO ?=
SG2 ?=
LP ?=
# Release 2.1 (LP=1) is read as grade 2 is, from build/lp. Its flat timing and port latency read
# the extractions with the fitted factors of each corner, as its flow and the sign-off do; FIT=1
# reads another design's so too, into a folder of its own.
G2 := $(if $(LP),lp,sg2)
SG2 := $(if $(LP),1,$(SG2))
FIT ?=
FIT := $(if $(LP),1,$(FIT))
ECO := $(if $(CSF)$(SG2),1,$(ECO))
CHECK_STAGE ?= $(if $(ECO),eco/14_eco,11_droute)
SLICE_STAGE ?= $(if $(CSF),csf/15_csf,$(CHECK_STAGE))
CHECKS := build/checks$(if $(SG2),-$(G2),$(if $(CSF),-csf,$(if $(ECO),-eco)))$(if $(LP),,$(if $(FIT),-fit))
CHECK_DESIGN := $(if $(SG2),designs/pgd_top_$(G2).json,$(if $(CSF),designs/pgd_top_csf.json,design.json))
RTL_FOLDER := $(if $(SG2),build/$(G2)/src/rtl,$(if $(CSF),build/csf/src/rtl,rtl))
CHECK_RTL := $(if $(SG2),build/$(G2)/src/ready,$(if $(CSF),build/csf/src/ready,$(wildcard rtl/*.sv)))
CHECK_CONSTRAINTS := constraints/pgd_top$(if $(SG2),_sg2)
CHECK_PERIOD := $(if $(SG2),7.968,8.573)
SPOILED_PERIOD := $(if $(SG2),6.968,7.573)
# Grade 2's final stage, which grade2.mk builds.
SG2_FINAL := 12_eco
SG2_FINAL_SLICE := build/$(G2)/pgd_slice/$(SG2_FINAL)
SG2_FINAL_TOP := build/$(G2)/pgd_top/$(SG2_FINAL)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SLICE_DEF := $(if $(SG2),$(SG2_FINAL_SLICE),build/pgd_slice/$(SLICE_STAGE)).def
TOP_DEF := $(if $(SG2),$(SG2_FINAL_TOP),build/pgd_top/$(CHECK_STAGE)).def
SLICE_NETLIST := $(SLICE_DEF:.def=.v)
TOP_NETLIST := $(TOP_DEF:.def=.v)
NETLIST_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
file_list = printf '%s\n' +define+FUNCTIONAL $(1) > $(2)

.PHONY: checks checks-spoiled
checks: scan-shift reset-sim flat-timing port-latency
checks-spoiled: scan-shift-spoiled reset-sim-spoiled flat-timing-spoiled port-latency-spoiled $(if $(ECO),scan-spare-spoiled)

# SCAN SHIFT
# The chains are traced in the netlist first, and the testbench must see each one shift with
# exactly the traced length.
.PHONY: scan-shift pgd_slice-scan-shift pgd_top-scan-shift scan-shift-spoiled
scan-shift: pgd_slice-scan-shift pgd_top-scan-shift

pgd_slice-scan-shift: $(SLICE_NETLIST) tests/scan/chains.py tests/scan/scan_shift.sv tests/scan/scan_slice_tb.sv
	@mkdir -p $(CHECKS)/scan
	python3 tests/scan/chains.py --top pgd_slice --plusargs $(CHECKS)/scan/pgd_slice.args $(SLICE_NETLIST) \
	    > $(CHECKS)/scan/pgd_slice.chains || { cat $(CHECKS)/scan/pgd_slice.chains; false; }
	cat $(CHECKS)/scan/pgd_slice.chains
	$(call file_list,$(NETLIST_MODELS) $(SLICE_NETLIST) tests/scan/scan_shift.sv tests/scan/scan_slice_tb.sv,$(CHECKS)/scan/pgd_slice.f)
	$(call simulate_check,$(CHECKS)/scan/pgd_slice.f,scan_slice_tb,$(CHECKS)/scan/pgd_slice.log,$(CHECKS)/scan/pgd_slice.args) \
	    || { tail -8 $(CHECKS)/scan/pgd_slice.log; false; }
	grep -E '^(chain|SCAN)' $(CHECKS)/scan/pgd_slice.log
	grep -q '^SCAN PASS' $(CHECKS)/scan/pgd_slice.log

pgd_top-scan-shift: $(TOP_NETLIST) $(SLICE_NETLIST) tests/scan/chains.py tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv
	@mkdir -p $(CHECKS)/scan
	python3 tests/scan/chains.py --top pgd_top --plusargs $(CHECKS)/scan/pgd_top.args $(TOP_NETLIST) $(SLICE_NETLIST) \
	    > $(CHECKS)/scan/pgd_top.chains || { cat $(CHECKS)/scan/pgd_top.chains; false; }
	cat $(CHECKS)/scan/pgd_top.chains
	$(call file_list,$(NETLIST_MODELS) $(TOP_NETLIST) $(SLICE_NETLIST) tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv,$(CHECKS)/scan/pgd_top.f)
	$(call simulate_check,$(CHECKS)/scan/pgd_top.f,scan_top_tb,$(CHECKS)/scan/pgd_top.log,$(CHECKS)/scan/pgd_top.args) \
	    || { tail -8 $(CHECKS)/scan/pgd_top.log; false; }
	grep -E '^(chain|SCAN)' $(CHECKS)/scan/pgd_top.log
	grep -q '^SCAN PASS' $(CHECKS)/scan/pgd_top.log

# A copy of the slice with the scan input of the middle flop of chain 2 left open must fail on
# that chain alone, against the lengths traced in the intact slice.
scan-shift-spoiled: pgd_slice-scan-shift tests/scan/cut_chain.py
	python3 tests/scan/cut_chain.py --top pgd_slice --chain 2 $(SLICE_NETLIST) $(CHECKS)/scan/spoiled.v
	$(call file_list,$(NETLIST_MODELS) $(CHECKS)/scan/spoiled.v tests/scan/scan_shift.sv tests/scan/scan_slice_tb.sv,$(CHECKS)/scan/spoiled.f)
	! $(call simulate_check,$(CHECKS)/scan/spoiled.f,scan_slice_tb,$(CHECKS)/scan/spoiled.log,$(CHECKS)/scan/pgd_slice.args)
	grep -E '^(chain|SCAN)' $(CHECKS)/scan/spoiled.log
	grep -q '^chain 2: FAIL, length 0 measured' $(CHECKS)/scan/spoiled.log
	test $$(grep -c '^chain [013]: pass' $(CHECKS)/scan/spoiled.log) -eq 3
	grep -q '^SCAN FAIL: 1 of 4 chains' $(CHECKS)/scan/spoiled.log
	@echo "the scan shift failed the cut chain as it must"

# The ECO's spare flops are parked with a tied clock and are on no chain. A copy of the ECO slice
# with one of them clocked like a chained flop, and still on no chain, must fail the trace.
.PHONY: scan-spare-spoiled
scan-spare-spoiled: $(SLICE_NETLIST) tests/scan/chains.py tests/scan/clock_spare.py
	@mkdir -p $(CHECKS)/scan
	python3 tests/scan/clock_spare.py --top pgd_slice $(SLICE_NETLIST) $(CHECKS)/scan/spare.v
	! python3 tests/scan/chains.py --top pgd_slice $(CHECKS)/scan/spare.v > $(CHECKS)/scan/spare.chains
	cat $(CHECKS)/scan/spare.chains
	set -- $$(sed -n 's/^scan flops: \([0-9]*\) in the netlist, \([0-9]*\) on chains, \([0-9]*\) parked.*/\1 \2 \3/p' $(CHECKS)/scan/spare.chains); \
	    test $$# -eq 3 && test $$(($$1 - $$2 - $$3)) -eq 1
	@echo "the chain trace failed the clocked spare flop as it must"

# RESET
# Both resets are applied to the top from an unknown start, in the RTL and in the netlist with
# the slice's netlist in every copy.
RESET_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
RTL_ORDER = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-spoiled
reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: $(CHECK_RTL) tests/reset/reset_tb.sv
	@mkdir -p $(CHECKS)/reset
	$(call file_list,$(RTL_ORDER) $(RESET_MODELS) tb/sg13g2_slgcp_1.v tests/reset/reset_tb.sv,$(CHECKS)/reset/rtl.f)
	$(call simulate_check,$(CHECKS)/reset/rtl.f,reset_tb,$(CHECKS)/reset/rtl.log) || { tail -12 $(CHECKS)/reset/rtl.log; false; }
	grep -E 'RESET|unknown' $(CHECKS)/reset/rtl.log
	grep -q '^RESET PASS' $(CHECKS)/reset/rtl.log

reset-sim-netlist: $(TOP_NETLIST) $(SLICE_NETLIST) tests/reset/reset_tb.sv
	@mkdir -p $(CHECKS)/reset
	$(call file_list,$(NETLIST_MODELS) $(TOP_NETLIST) $(SLICE_NETLIST) tests/reset/reset_tb.sv,$(CHECKS)/reset/netlist.f)
	$(call simulate_check,$(CHECKS)/reset/netlist.f,reset_tb,$(CHECKS)/reset/netlist.log) || { tail -12 $(CHECKS)/reset/netlist.log; false; }
	grep -E 'RESET|unknown' $(CHECKS)/reset/netlist.log
	grep -q '^RESET PASS' $(CHECKS)/reset/netlist.log

# A copy of the RTL whose output beat register has lost its reset must fail on the beat's
# control outputs and on nothing else.
reset-sim-spoiled: $(CHECK_RTL) tests/reset/reset_tb.sv tests/reset/drop_reset.py
	@mkdir -p $(CHECKS)/reset
	python3 tests/reset/drop_reset.py $(RTL_FOLDER) $(CHECKS)/reset/spoiled_rtl
	$(call file_list,$(patsubst $(RTL_FOLDER)/%,$(CHECKS)/reset/spoiled_rtl/%,$(RTL_ORDER)) $(RESET_MODELS) tb/sg13g2_slgcp_1.v tests/reset/reset_tb.sv,$(CHECKS)/reset/spoiled.f)
	! $(call simulate_check,$(CHECKS)/reset/spoiled.f,reset_tb,$(CHECKS)/reset/spoiled.log)
	grep -E 'RESET|unknown' $(CHECKS)/reset/spoiled.log
	grep -q '^RESET FAIL: 5 outputs unknown' $(CHECKS)/reset/spoiled.log
	for output in pkt_sop pkt_eop pkt_error pkt_bytes pkt_path; do \
	    grep -q "^$$output: unknown" $(CHECKS)/reset/spoiled.log || exit 1; done
	@echo "the reset simulation failed the spoiled RTL as it must"

# FLAT TIMING
# Each level is extracted from its routed DEF, and the top is timed flat with the slice's
# netlist and parasitics in every copy, one mode and corner per session.
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
flat_timing = ECO=$(ECO) SG2=$(SG2) G2=$(G2) CORNER_FIT=$(FIT) CONSTRAINTS=$(CHECK_CONSTRAINTS) NETLISTS='$(SLICE_NETLIST) $(TOP_NETLIST)' CORNER=$(2) MODE=$(1) SPEF_FOLDER=$(CHECKS)/flat $(3) sta -threads 4 -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-spoiled
flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run).log)
	grep -h '^FLAT' $^
	test $$(cat $^ | grep -c '^FLAT PASS') -eq $(words $(FLAT_RUNS))

$(CHECKS)/flat/pgd_slice.spef: $(SLICE_DEF)
$(CHECKS)/flat/pgd_top.spef: $(TOP_DEF)
$(CHECKS)/flat/%.spef: scripts/extract_spef.tcl
	@mkdir -p $(CHECKS)/flat
	ECO=$(ECO) SG2=$(SG2) G2=$(G2) LEVEL=$* DEF=$(filter %.def,$^) SPEF=$@.part openroad -threads 4 -no_init -no_splash -exit scripts/extract_spef.tcl \
	    > $(CHECKS)/flat/extract_$*.log 2>&1 || { tail -5 $(CHECKS)/flat/extract_$*.log; false; }
	mv $@.part $@

$(CHECKS)/flat/%.log: $(CHECKS)/flat/pgd_top.spef $(CHECKS)/flat/pgd_slice.spef $(TOP_NETLIST) $(SLICE_NETLIST) \
        scripts/flat_timing.tcl scripts/flat_setup.tcl $(CHECK_CONSTRAINTS)/func.sdc $(CHECK_CONSTRAINTS)/shift.sdc \
        $(if $(FIT),flow/corner_parasitics.tcl flow/corner_rc.tcl)
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) > $@.part 2>&1 || { tail -3 $@.part; false; }
	mv $@.part $@

# A clock 1 ns shorter must fail setup, a missing slice SPEF must stop the run, and a slice SPEF
# without one internal net and without the reset port's net must fail annotation in every copy.
flat-timing-spoiled: $(CHECKS)/flat/pgd_top.spef $(CHECKS)/flat/pgd_slice.spef
	@mkdir -p $(CHECKS)/flat/spoiled/constraints $(CHECKS)/flat/spoiled/parasitics
	sed 's/-period $(CHECK_PERIOD)/-period $(SPOILED_PERIOD)/' $(CHECK_CONSTRAINTS)/func.sdc > $(CHECKS)/flat/spoiled/constraints/func.sdc
	! grep -q 'period $(CHECK_PERIOD)' $(CHECKS)/flat/spoiled/constraints/func.sdc
	! $(call flat_timing,func,slow,CONSTRAINTS=$(CHECKS)/flat/spoiled/constraints) > $(CHECKS)/flat/spoiled/tight.log 2>&1
	grep '^FLAT FAIL func slow: negative slack' $(CHECKS)/flat/spoiled/tight.log
	cp $(CHECKS)/flat/pgd_top.spef $(CHECKS)/flat/spoiled/parasitics/
	! $(call flat_timing,func,slow,SPEF_FOLDER=$(CHECKS)/flat/spoiled/parasitics) > $(CHECKS)/flat/spoiled/missing.log 2>&1
	grep '^FLAT FAIL func slow: missing .*/pgd_slice.spef' $(CHECKS)/flat/spoiled/missing.log
	python3 scripts/spoil_spef.py $(CHECKS)/flat/pgd_slice.spef $(CHECKS)/flat/spoiled/parasitics/pgd_slice.spef \
	    internal core_rst_n
	! $(call flat_timing,func,slow,SPEF_FOLDER=$(CHECKS)/flat/spoiled/parasitics) > $(CHECKS)/flat/spoiled/unannotated.log 2>&1
	grep '^FLAT FAIL func slow: 4 nets without parasitics and 4 with parts missing' $(CHECKS)/flat/spoiled/unannotated.log
	@echo "flat timing failed the tightened clock, the missing SPEF and the unannotated nets as it must"

# PORT LATENCY
# The clock arrival at the registers behind each port group, timed flat on the flat-timing
# SPEFs in functional mode, one corner per session.
LATENCY_CORNERS := slow typ fast
port_latency = ECO=$(ECO) SG2=$(SG2) G2=$(G2) CORNER_FIT=$(FIT) CONSTRAINTS=$(CHECK_CONSTRAINTS) DESIGN=$(if $(SG2),$(G2),$(if $(CSF),csf,$(if $(ECO),eco,frozen))) NETLISTS='$(SLICE_NETLIST) $(TOP_NETLIST)' CORNER=$(1) MODE=func SPEF_FOLDER=$(CHECKS)/flat $(2) sta -threads 4 -no_init -no_splash -exit scripts/port_latency.tcl

.PHONY: port-latency port-latency-spoiled
port-latency: $(CHECKS)/latency/summary.txt
	cat $<

$(CHECKS)/latency/summary.txt: $(foreach corner,$(LATENCY_CORNERS),$(CHECKS)/latency/$(corner).txt)
	printf '%-6s %-6s %-8s %-14s %5s %7s %7s %7s\n' design corner clock group flops min mean max > $@.part
	grep -h '^latency ' $^ | cut -d' ' -f2- >> $@.part
	test $$(cat $^ | grep -c '^LATENCY PASS') -eq $(words $(LATENCY_CORNERS))
	mv $@.part $@

$(CHECKS)/latency/%.txt: $(CHECKS)/flat/pgd_top.spef $(CHECKS)/flat/pgd_slice.spef $(TOP_NETLIST) $(SLICE_NETLIST) \
        scripts/port_latency.tcl scripts/flat_setup.tcl $(CHECK_CONSTRAINTS)/func.sdc \
        $(if $(FIT),flow/corner_parasitics.tcl flow/corner_rc.tcl)
	@mkdir -p $(CHECKS)/latency
	$(call port_latency,$*) > $@.part 2>&1 || { tail -3 $@.part; false; }
	grep -q '^LATENCY PASS $*:' $@.part || { tail -3 $@.part; false; }
	mv $@.part $@

# The constraints' clock on a port named core_clock must stop the run, a clock held at its port
# must leave the port registers without an arrival, and a missing slice SPEF must stop the run.
port-latency-spoiled: $(CHECKS)/flat/pgd_top.spef $(CHECKS)/flat/pgd_slice.spef
	@mkdir -p $(CHECKS)/latency/spoiled/renamed $(CHECKS)/latency/spoiled/stopped $(CHECKS)/latency/spoiled/parasitics
	sed 's/get_ports core_clk\]/get_ports core_clock]/' $(CHECK_CONSTRAINTS)/func.sdc > $(CHECKS)/latency/spoiled/renamed/func.sdc
	grep -q 'get_ports core_clock\]' $(CHECKS)/latency/spoiled/renamed/func.sdc
	! $(call port_latency,slow,CONSTRAINTS=$(CHECKS)/latency/spoiled/renamed) > $(CHECKS)/latency/spoiled/renamed.log 2>&1
	grep '^LATENCY FAIL slow: constraints not read: .*core_clk is a virtual clock' $(CHECKS)/latency/spoiled/renamed.log
	{ cat $(CHECK_CONSTRAINTS)/func.sdc; echo 'set_case_analysis 0 [get_ports core_clk]'; } > $(CHECKS)/latency/spoiled/stopped/func.sdc
	! $(call port_latency,slow,CONSTRAINTS=$(CHECKS)/latency/spoiled/stopped) > $(CHECKS)/latency/spoiled/stopped.log 2>&1
	grep '^LATENCY FAIL slow: no rising clock arrival at [0-9]* port registers' $(CHECKS)/latency/spoiled/stopped.log
	cp $(CHECKS)/flat/pgd_top.spef $(CHECKS)/latency/spoiled/parasitics/
	! $(call port_latency,slow,SPEF_FOLDER=$(CHECKS)/latency/spoiled/parasitics) > $(CHECKS)/latency/spoiled/missing.log 2>&1
	grep '^LATENCY FAIL slow: missing .*/pgd_slice.spef' $(CHECKS)/latency/spoiled/missing.log
	@echo "the port latency failed the renamed clock port, the stopped clock and the missing SPEF as it must"

# MUTANT PROOFS
# Each proof compares the RTL with a copy that has one mutant patched in, at the ports of a unit
# around the mutation, and must end with a proof. The proofs of the counter engine and of the
# front end run in the equivalence tool, the front end's on both releases. The register path's
# needs assumptions on its clocks and resets that the tool cannot take, so it runs in Yosys and
# ABC. The spoiled target runs the same units on mutants of the same signals that the ports do
# show, and each must end with a counterexample.
FORMAL := tests/formal
FRONT_FILES := pgd_pkg.sv pgd_front_pkg.sv pgd_clock_gate.sv pgd_reset_sync.sv pgd_lane_in.sv \
    pgd_delineate.sv pgd_descramble.sv pgd_hunt.sv pgd_front.sv
RELEASE_RTL := build/csf/src/rtl

.PHONY: mutant-proofs mutant-proofs-spoiled
mutant-proofs: build/csf/src/ready
	$(FORMAL)/mutate.sh read_stage_event $(FORMAL)/mutants/read_stage_event_no_reset.patch
	$(call check_mutant,read_stage_event,counters,equivalent)
	$(FORMAL)/mutate.sh start_idle $(FORMAL)/mutants/start_idle_stuck1.patch
	$(FORMAL)/prove.sh start_idle register equivalent
	$(FORMAL)/mutate.sh first_path_gfp $(FORMAL)/mutants/first_path_gfp_stuck1.patch
	$(call check_mutant,first_path_gfp,front,equivalent,$(FRONT_FILES))
	$(FORMAL)/mutate.sh first_path_gfp_csf $(FORMAL)/mutants/first_path_gfp_stuck1.patch $(RELEASE_RTL)
	$(call check_mutant,first_path_gfp_csf,front_csf,equivalent,$(FRONT_FILES),$(RELEASE_RTL))
	@echo "all four mutant proofs passed"

mutant-proofs-spoiled: build/csf/src/ready
	$(FORMAL)/mutate.sh read_stage_event_stuck $(FORMAL)/mutants/read_stage_event_stuck1.patch
	$(call check_mutant,read_stage_event_stuck,counters,different)
	$(FORMAL)/mutate.sh start_idle_stuck $(FORMAL)/mutants/start_idle_stuck0.patch
	$(FORMAL)/prove.sh start_idle_stuck register different
	$(FORMAL)/mutate.sh advance_path_gfp $(FORMAL)/mutants/advance_path_gfp_stuck1.patch
	$(call check_mutant,advance_path_gfp,front,different,$(FRONT_FILES))
	$(FORMAL)/mutate.sh advance_path_gfp_csf $(FORMAL)/mutants/advance_path_gfp_stuck1.patch $(RELEASE_RTL)
	$(call check_mutant,advance_path_gfp_csf,front_csf,different,$(FRONT_FILES),$(RELEASE_RTL))
	@echo "all four units showed the observable mutants as they must"

# SLICE REGISTER BENCH
# The top's unit bench of the slice register block, on release 1.2's RTL and on release 2.1's.
# The spoiled copy of release 1.2's RTL resets client signal fail to 1, so the first read of
# PSTATUS[0] after the reset must fail; a folder without the RTL must fail too. The folder is
# named with = because this file is read before the Makefile sets BUILD.
UNIT_REGS = $(BUILD)/unit-regs

.PHONY: unit-regs unit-regs-spoiled
unit-regs: csf-src lp-src
	RTL_DIR=$(CSF_SRC)/rtl BUILD=$(UNIT_REGS)/csf tests/unit/top/run.sh tb_slice_regs
	RTL_DIR=$(LP_SRC)/rtl BUILD=$(UNIT_REGS)/lp tests/unit/top/run.sh tb_slice_regs

unit-regs-spoiled: csf-src
	rm -rf $(UNIT_REGS)/spoiled
	mkdir -p $(UNIT_REGS)/spoiled
	cp -r $(CSF_SRC)/rtl $(UNIT_REGS)/spoiled/rtl
	sed -i "/if (!rst_n) begin/{n;s/csf\[p\] <= 1'b0;/csf[p] <= 1'b1;/}" $(UNIT_REGS)/spoiled/rtl/pgd_slice_regs.sv
	! cmp -s $(CSF_SRC)/rtl/pgd_slice_regs.sv $(UNIT_REGS)/spoiled/rtl/pgd_slice_regs.sv
	! RTL_DIR=$(UNIT_REGS)/spoiled/rtl BUILD=$(UNIT_REGS)/spoiled tests/unit/top/run.sh tb_slice_regs
	grep -E '^[0-9]+: rdata|^client signal fail' $(UNIT_REGS)/spoiled/tb_slice_regs.log
	grep -q '^[0-9]*: rdata 0008, expected 0000, register 10$$' $(UNIT_REGS)/spoiled/tb_slice_regs.log
	grep -q '^FAIL tb_slice_regs$$' $(UNIT_REGS)/spoiled/tb_slice_regs.log
	! RTL_DIR=$(UNIT_REGS)/spoiled/absent BUILD=$(UNIT_REGS)/spoiled/unit-absent tests/unit/top/run.sh tb_slice_regs \
	    > $(UNIT_REGS)/spoiled/absent.log
	grep -q "^%Error: Cannot find file containing module: '.*/absent/pgd_slice_regs.sv'" $(UNIT_REGS)/spoiled/absent.log
	@echo "the slice register bench failed the spoiled reset value and the missing RTL as it must"

# The fragment is read ahead of the Makefile's own targets, so it hands the default goal back.
.DEFAULT_GOAL :=
