# CHECKS OF THE CLIENT SIGNAL FAIL CHANGE
# Release 1.2 against release 1.1: the masks of each level, and the change's own targets read
# after the sign-off. They read the files named here as they stand and never run a layout stage,
# so a missing file fails them. Every name below is recursive, so that the file can be included
# anywhere in the Makefile.
CSF_CHECKS = $(BUILD)/csf
LAYER_LIST = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CSF_SLICE = $(BUILD)/pgd_slice/csf
CSF_SIGNOFF ?= $(BUILD)/signoff/pgd_slice_csf
CSF_BEFORE_CHECKS ?= build/checks-eco
CSF_AFTER_CHECKS ?= build/checks-csf
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py --layers $(LAYER_LIST) --threads 4 --before $(1) --after $(2) --csv $(3)

# MASKS
# Each level's 1.2 GDS against its 1.1 GDS, flattened, layer by layer. Every level runs, and the
# target fails if any one did.
.PHONY: csf-masks csf-masks-spoiled
csf-masks: scripts/compare_masks.py
	@mkdir -p $(CSF_CHECKS)
	@failed=; \
	for level in pgd_slice pgd_top; do \
	    $(call compare_masks,$(BUILD)/$$level/eco/$$level.gds,$(BUILD)/$$level/csf/$$level.gds,$(CSF_CHECKS)/masks_$$level.csv) \
	        > $(CSF_CHECKS)/masks_$$level.log 2>&1 || failed="$$failed $$level"; \
	    echo "$$level:"; cat $(CSF_CHECKS)/masks_$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "mask comparison failed:$$failed"; exit 1; fi

# A copy of the 1.2 slice with a GatPoly box, a Metal2 box and a Metal1 text in the die's lower
# left corner must fail on GatPoly alone, and list the other two. A missing GDS and a layer that
# the kit does not list must stop the comparison.
MASKS_SPOILED = $(CSF_CHECKS)/spoiled_masks
csf-masks-spoiled: scripts/compare_masks.py scripts/spoil_gds.py
	@mkdir -p $(MASKS_SPOILED)
	$(PYTHON_EXE) scripts/spoil_gds.py $(CSF_SLICE)/pgd_slice.gds $(MASKS_SPOILED)/added.gds \
	    --add 5/0:1,1,3,1.5 --add 10/0:1,2,3,2.5 --text 8/25:spoiled:2,3
	status=0; $(call compare_masks,$(BUILD)/pgd_slice/eco/pgd_slice.gds,$(MASKS_SPOILED)/added.gds,$(MASKS_SPOILED)/added.csv) \
	    > $(MASKS_SPOILED)/added.log 2>&1 || status=$$?; cat $(MASKS_SPOILED)/added.log; test $$status -eq 1
	grep -q '^MASKS FAIL: base layers differ: GatPoly.drawing (5/0)$$' $(MASKS_SPOILED)/added.log
	grep -q '^differs: Metal2.drawing  *10/0 metal ' $(MASKS_SPOILED)/added.log
	grep -q '^differs: Metal1.text  *8/25 metal .* 1 texts changed' $(MASKS_SPOILED)/added.log
	grep -q '^GatPoly.drawing,5/0,base,yes,1.0000,1,0,' $(MASKS_SPOILED)/added.csv
	status=0; $(call compare_masks,$(BUILD)/pgd_slice/eco/pgd_slice.gds,$(MASKS_SPOILED)/absent.gds,$(MASKS_SPOILED)/absent.csv) \
	    > $(MASKS_SPOILED)/absent.log 2>&1 || status=$$?; cat $(MASKS_SPOILED)/absent.log; test $$status -eq 2
	grep -q '^MASKS ERROR: missing GDS .*/absent.gds$$' $(MASKS_SPOILED)/absent.log
	$(PYTHON_EXE) scripts/spoil_gds.py $(CSF_SLICE)/pgd_slice.gds $(MASKS_SPOILED)/unlisted.gds --add 255/7:1,1,3,1.5
	status=0; $(call compare_masks,$(BUILD)/pgd_slice/eco/pgd_slice.gds,$(MASKS_SPOILED)/unlisted.gds,$(MASKS_SPOILED)/unlisted.csv) \
	    > $(MASKS_SPOILED)/unlisted.log 2>&1 || status=$$?; cat $(MASKS_SPOILED)/unlisted.log; test $$status -eq 2
	grep -q "^MASKS ERROR: layers not in the kit's layer list: 255/7$$" $(MASKS_SPOILED)/unlisted.log
	@echo "the mask comparison failed the added GatPoly, listed the Metal2 box and the Metal1 text, and stopped on the missing GDS and the unlisted layer as it must"

# TARGETS OF THE CHANGE
# The spares that the plan uses, the nets that the change rerouted with the reason of each
# against the sign-off's own count, and the flat timing and port latency of both releases.
csf_targets = python3 scripts/csf_targets.py --before-def $(BUILD)/pgd_slice/eco/14_eco.def \
    --lef $(BUILD)/kit/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(call level_srams,pgd_slice).lef \
    --spares $(BUILD)/pgd_slice/eco/handoff/pgd_slice_spares.csv --plan-tcl $(CSF_SLICE)/plan.tcl \
    --before-checks $(CSF_BEFORE_CHECKS) --flat-runs $(FLAT_RUNS) \
    --plan-csv $(if $(1),$(1),$(CSF_SLICE)/plan.csv) --after-def $(if $(2),$(2),$(CSF_SLICE)/15_csf.def) \
    --signoff-report $(if $(3),$(3),$(CSF_SIGNOFF)) --after-checks $(if $(4),$(4),$(CSF_AFTER_CHECKS)) \
    --spares-csv $(5)spares.csv --nets-csv $(5)nets.csv

.PHONY: csf-targets csf-targets-spoiled
csf-targets: scripts/csf_targets.py
	@mkdir -p $(CSF_CHECKS)
	$(call csf_targets,,,,,$(CSF_CHECKS)/targets_) > $(CSF_CHECKS)/targets.log 2>&1 || { cat $(CSF_CHECKS)/targets.log; false; }
	cat $(CSF_CHECKS)/targets.log

# Four copies, each with one fault: a plan that lays a gate on a chain host, a 1.2 DEF with one
# more untouched net rerouted, a sign-off report without its figure and a 1.2 flat-timing log
# with a FAIL line. Each must end with exit status 1 and a FAIL line of its own target that the
# run on the intact inputs does not print, so that the faults show even while a target fails on
# the intact inputs. The intact run must read all its inputs (exit status 0 or 1), and a missing
# 1.2 checks folder must stop the run with exit status 2.
TARGETS_SPOILED = $(CSF_CHECKS)/spoiled_targets
spoiled_run = status=0; $(call csf_targets,$(2),$(3),$(4),$(5),$(TARGETS_SPOILED)/$(1)_) > $(TARGETS_SPOILED)/$(1).log 2>&1 \
    || status=$$?; grep -E '^(PASS|FAIL|CSF)' $(TARGETS_SPOILED)/$(1).log; test $$status -eq 1
only_spoiled = grep -q $(2) $(TARGETS_SPOILED)/$(1).log && ! grep -q $(2) $(TARGETS_SPOILED)/intact.log

csf-targets-spoiled: scripts/csf_targets.py scripts/spoil_csf.py
	@mkdir -p $(TARGETS_SPOILED)
	status=0; $(call csf_targets,,,,,$(TARGETS_SPOILED)/intact_) > $(TARGETS_SPOILED)/intact.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|CSF)' $(TARGETS_SPOILED)/intact.log; test $$status -le 1
	python3 scripts/spoil_csf.py plan $(CSF_SLICE)/plan.csv $(TARGETS_SPOILED)/plan.csv
	$(call spoiled_run,plan,$(TARGETS_SPOILED)/plan.csv)
	$(call only_spoiled,plan,'^FAIL spares: 1 cells used that are not 1.1 spares')
	python3 scripts/spoil_csf.py def $(CSF_SLICE)/15_csf.def $(TARGETS_SPOILED)/15_csf.def \
	    --before $(BUILD)/pgd_slice/eco/14_eco.def --touched $(CSF_SLICE)/touched.txt > $(TARGETS_SPOILED)/def.txt
	cat $(TARGETS_SPOILED)/def.txt
	$(call spoiled_run,def,,$(TARGETS_SPOILED)/15_csf.def)
	$(call only_spoiled,def,"^FAIL nets: [0-9]* nets rerouted here. [0-9]* in the sign-off's frozen check$$")
	grep -q "^$$(sed 's/.* net \([^ ]*\) with .*/\1/' $(TARGETS_SPOILED)/def.txt),neighbour rerouted by the router,yes$$" \
	    $(TARGETS_SPOILED)/def_nets.csv
	python3 scripts/spoil_csf.py report $(CSF_SIGNOFF) $(TARGETS_SPOILED)/signoff
	$(call spoiled_run,report,,,$(TARGETS_SPOILED)/signoff)
	$(call only_spoiled,report,'^FAIL nets: .*/report.json has no nets_rerouted figure of the frozen check$$')
	python3 scripts/spoil_csf.py flat $(CSF_AFTER_CHECKS) $(TARGETS_SPOILED)/checks
	$(call spoiled_run,flat,,,,$(TARGETS_SPOILED)/checks)
	$(call only_spoiled,flat,'^FAIL timing: .*/func_slow.log: FLAT FAIL func slow: negative slack: ')
	status=0; $(call csf_targets,,,,$(TARGETS_SPOILED)/absent,$(TARGETS_SPOILED)/absent_) > $(TARGETS_SPOILED)/absent.log 2>&1 \
	    || status=$$?; grep -E '^(PASS|FAIL|CSF)' $(TARGETS_SPOILED)/absent.log; test $$status -eq 2
	grep -q '^FAIL timing: cannot read: missing flat-timing log .*/absent/flat/func_slow.log$$' $(TARGETS_SPOILED)/absent.log
	@echo "the change's targets failed the foreign cell, the rerouted net, the missing figure and the failed timing and stopped on the missing logs as they must"

# THE TOP'S OWN LAYOUT
# Release 1.2 keeps the top's own layout, so its DEF must equal release 1.1's byte for byte. The
# sign-off's frozen check stops on a final layout that equals its start, so this stands in for
# its comparison of the top (signoff/pending). The spoiled copy lacks one Metal3 segment.
.PHONY: csf-top-layout csf-top-layout-spoiled
csf-top-layout:
	cmp $(BUILD)/pgd_top/eco/14_eco.def $(BUILD)/pgd_top/csf/15_csf.def
	@echo "the top's 1.2 DEF is release 1.1's, byte for byte"

csf-top-layout-spoiled:
	@mkdir -p $(CSF_CHECKS)/spoiled_top
	awk '!done && /NEW Metal3/ {done = 1; next} {print}' $(BUILD)/pgd_top/csf/15_csf.def > $(CSF_CHECKS)/spoiled_top/15_csf.def
	! cmp -s $(BUILD)/pgd_top/eco/14_eco.def $(CSF_CHECKS)/spoiled_top/15_csf.def
	@echo "the top's layout check failed the copy without one Metal3 segment as it must"
