# CHECKS OF THE PROJECT'S OWN
# Each check has a target that must fail on a spoiled input. They read the level's netlist
# of CHECK_STAGE and never rebuild a layout stage.
CHECKS := build/checks
CHECK_STAGE ?= 11_droute
CHECK_RTL := $(wildcard rtl/*.sv)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SLICE_NETLIST := build/pgd_slice/$(CHECK_STAGE).v
TOP_NETLIST := build/pgd_top/$(CHECK_STAGE).v
NETLIST_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
file_list = printf '%s\n' +define+FUNCTIONAL $(1) > $(2)

.PHONY: checks checks-spoiled
checks: scan-shift reset-sim
checks-spoiled: scan-shift-spoiled reset-sim-spoiled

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

# RESET
# Both resets are applied to the top from an unknown start, in the RTL and in the netlist with
# the slice's netlist in every copy.
RESET_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
RTL_ORDER = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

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
	python3 tests/reset/drop_reset.py rtl $(CHECKS)/reset/spoiled_rtl
	$(call file_list,$(patsubst rtl/%,$(CHECKS)/reset/spoiled_rtl/%,$(RTL_ORDER)) $(RESET_MODELS) tb/sg13g2_slgcp_1.v tests/reset/reset_tb.sv,$(CHECKS)/reset/spoiled.f)
	! $(call simulate_check,$(CHECKS)/reset/spoiled.f,reset_tb,$(CHECKS)/reset/spoiled.log)
	grep -E 'RESET|unknown' $(CHECKS)/reset/spoiled.log
	grep -q '^RESET FAIL: 5 outputs unknown' $(CHECKS)/reset/spoiled.log
	for output in pkt_sop pkt_eop pkt_error pkt_bytes pkt_path; do \
	    grep -q "^$$output: unknown" $(CHECKS)/reset/spoiled.log || exit 1; done
	@echo "the reset simulation failed the spoiled RTL as it must"
