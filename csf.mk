# CLIENT SIGNAL FAIL, A METAL-ONLY CHANGE OF THE ECO SLICE
# The points that the new logic reads are found in the ECO slice's netlist by their function,
# the logic is laid onto the spare cells (plan), and the stage makes the edits and routes the
# nets that they touch. The slice's views and hand-off files are written by the frozen design's
# scripts, run in a folder of links where the ECO's database is the new one.
CSF_DIR := $(BUILD)/pgd_slice/csf
CSF_RUN := $(BUILD)/csf/run

# PATCHED SOURCES
# The change to the RTL and to the model, bench and cases is kept as two patches, applied to a
# copy of the sources in build/csf/src. The cases are generated there by the patched model, and
# the patched bench reads them through +cases.
CSF_SRC := $(BUILD)/csf/src
CSF_PATCHES := eco/csf_rtl.patch eco/csf_bench.patch
CSF_SOURCES := $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) tests/cases/generate.py

$(CSF_SRC)/ready: $(CSF_PATCHES) $(CSF_SOURCES)
	rm -rf $(CSF_SRC)
	mkdir -p $(CSF_SRC)/tests/cases
	cp -r rtl tb model $(CSF_SRC)/
	cp tests/cases/generate.py $(CSF_SRC)/tests/cases/
	ln -s $(CURDIR)/constraints $(CSF_SRC)/constraints
	$(foreach patch,$(CSF_PATCHES),patch -d $(CSF_SRC) -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	cd $(CSF_SRC) && python3 model/test_model.py > model.log 2>&1 || { tail -20 $(CSF_SRC)/model.log; false; }
	cd $(CSF_SRC) && python3 tests/cases/generate.py > cases.log 2>&1 || { tail -20 $(CSF_SRC)/cases.log; false; }
	touch $@

# The slice is synthesized again from the patched RTL, for the sign-off's equivalence check of
# the metal-only netlist.
$(BUILD)/csf/pgd_slice/synth.v: $(CSF_SRC)/ready tools/synth.tcl constraints/pgd_slice/func.sdc
	@mkdir -p $(BUILD)/csf/pgd_slice/logs
	$(call synthesize_in,$(CSF_SRC),pgd_slice,$(CURDIR)/$(BUILD)/csf/pgd_slice) > $(CURDIR)/$(BUILD)/csf/pgd_slice/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/csf/pgd_slice/logs/synth.log; false; }

.PHONY: csf-src pgd_slice-csf-synth
csf-src: $(CSF_SRC)/ready
pgd_slice-csf-synth: $(BUILD)/csf/pgd_slice/synth.v
CSF_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CSF_VIEWS := $(CSF_DIR)/views/pgd_slice.lef $(CSF_DIR)/views/pgd_slice.pins \
    $(foreach corner,$(VIEW_CORNERS),$(CSF_DIR)/views/pgd_slice_$(corner).lib)
CSF_HANDOFF := $(foreach corner,$(VIEW_CORNERS),$(CSF_DIR)/handoff/pgd_slice_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(CSF_DIR)/handoff/pgd_slice_$(mode).sdc)

$(CSF_DIR)/points.json: scripts/csf_points.py eco/csf_points.toml $(BUILD)/pgd_slice/eco/14_eco.odb
	@mkdir -p $(CSF_DIR) $(BUILD)/pgd_slice/logs
	python3 scripts/csf_points.py --netlist $(BUILD)/pgd_slice/eco/14_eco.v $(foreach file,$(CSF_LIBERTY),--liberty $(file)) \
	    --targets eco/csf_points.toml --out $@ > $(BUILD)/pgd_slice/logs/csf_points.log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_slice/logs/csf_points.log; false; }

# The slack of each net that the new logic reads decides which of them it reads through a spare
# of their own.
$(CSF_DIR)/reads.txt: scripts/csf_plan.py flow/csf/settings.tcl $(CSF_DIR)/points.json $(BUILD)/pgd_slice/eco/14_eco.odb
	python3 scripts/csf_plan.py --def $(BUILD)/pgd_slice/eco/14_eco.def --points $(CSF_DIR)/points.json \
	    --settings flow/csf/settings.tcl --reads $@

$(CSF_DIR)/slacks.csv: $(CSF_DIR)/reads.txt flow/csf/slacks.tcl $(BUILD)/pgd_slice/eco/14_eco.odb
	$(call route,pgd_slice,flow/csf/slacks.tcl,ECO=1) > $(BUILD)/pgd_slice/logs/csf_slacks.log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_slice/logs/csf_slacks.log; false; }

$(CSF_DIR)/plan.tcl $(CSF_DIR)/touched.txt $(CSF_DIR)/plan.csv &: scripts/csf_plan.py flow/csf/settings.tcl $(CSF_DIR)/points.json \
        $(CSF_DIR)/slacks.csv $(BUILD)/pgd_slice/eco/14_eco.odb
	python3 scripts/csf_plan.py --def $(BUILD)/pgd_slice/eco/14_eco.def --points $(CSF_DIR)/points.json \
	    --settings flow/csf/settings.tcl --slacks $(CSF_DIR)/slacks.csv --tcl $(CSF_DIR)/plan.tcl --csv $(CSF_DIR)/plan.csv \
	    --touched $(CSF_DIR)/touched.txt > $(BUILD)/pgd_slice/logs/csf_plan.log 2>&1 \
	    || { rm -f $(CSF_DIR)/plan.tcl; cat $(BUILD)/pgd_slice/logs/csf_plan.log; false; }
	cat $(BUILD)/pgd_slice/logs/csf_plan.log

# The edits are made on the ECO's database and written as DEF. The touched nets are routed in a
# session of their own, read from that DEF, in which every other net is held as special wiring
# so that the router cannot move it. Their wiring is spliced into the edited DEF, and a last
# session reads the result, writes the database and times it.
$(CSF_DIR)/metal.stamp: $(BUILD)/pgd_slice/eco/finish.stamp FORCE
	@mkdir -p $(CSF_DIR)
	@scripts/stamp.sh $@ '$(ROUTER_VERSION)' flow/csf/metal.tcl flow/csf/checks.tcl flow/csf/settings.tcl $(FLOW_COMMON) \
	    flow/eco/settings.tcl flow/pgd_slice/settings.tcl constraints/pgd_slice/func.sdc \
	    constraints/pgd_slice/shift.sdc flow/csf/slacks.tcl scripts/csf_plan.py scripts/csf_points.py eco/csf_points.toml \
	    $(BUILD)/pgd_slice/eco/finish.stamp

$(CSF_DIR)/15_edit.def $(CSF_DIR)/dont_touch.txt &: $(CSF_DIR)/metal.stamp $(CSF_DIR)/plan.tcl $(BUILD)/pgd_slice/eco/14_eco.odb
	@mkdir -p $(BUILD)/pgd_slice/reports
	$(call route,pgd_slice,flow/csf/metal.tcl,ECO=1) > $(BUILD)/pgd_slice/logs/csf_metal.log 2>&1 \
	    || { tail -30 $(BUILD)/pgd_slice/logs/csf_metal.log; false; }

# The top's wires over the slices, in the slice's coordinates, which the new wires keep off.
$(BUILD)/pgd_top/csf/over_slice.txt: flow/csf/over_slice.tcl $(BUILD)/pgd_top/eco/14_eco.odb
	@mkdir -p $(BUILD)/pgd_top/csf $(BUILD)/pgd_top/logs
	$(call route,pgd_top,flow/csf/over_slice.tcl,ECO=1 OVER_SLICE=$@.part) > $(BUILD)/pgd_top/logs/csf_over_slice.log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_top/logs/csf_over_slice.log; false; }
	mv $@.part $@

$(CSF_DIR)/route.stamp: $(CSF_DIR)/metal.stamp FORCE
	@scripts/stamp.sh $@ '$(ROUTER_VERSION)' flow/csf/route.tcl flow/csf/checks.tcl flow/csf/settings.tcl \
	    tools/csf_route.tcl tools/csf_wiring.tcl $(CSF_DIR)/metal.stamp

$(CSF_DIR)/15_route.def: $(CSF_DIR)/route.stamp $(CSF_DIR)/15_edit.def $(CSF_DIR)/touched.txt $(BUILD)/pgd_top/csf/over_slice.txt
	$(call route,pgd_slice,flow/csf/route.tcl,ECO=1) > $(BUILD)/pgd_slice/logs/csf_route.log 2>&1 \
	    || { rm -f $@; tail -30 $(BUILD)/pgd_slice/logs/csf_route.log; false; }

$(CSF_DIR)/15_csf.def: scripts/csf_splice.py $(CSF_DIR)/15_route.def $(CSF_DIR)/15_edit.def $(CSF_DIR)/touched.txt
	python3 scripts/csf_splice.py --edited $(CSF_DIR)/15_edit.def --routed $(CSF_DIR)/15_route.def --touched $(CSF_DIR)/touched.txt \
	    --out $@ > $(BUILD)/pgd_slice/logs/csf_splice.log 2>&1 || { rm -f $@; cat $(BUILD)/pgd_slice/logs/csf_splice.log; false; }
	cat $(BUILD)/pgd_slice/logs/csf_splice.log

$(CSF_DIR)/timing.stamp: $(CSF_DIR)/metal.stamp FORCE
	@scripts/stamp.sh $@ '$(ROUTER_VERSION)' flow/csf/timing.tcl tools/csf_wiring.tcl $(CSF_DIR)/metal.stamp

$(CSF_DIR)/15_csf.odb: $(CSF_DIR)/timing.stamp $(CSF_DIR)/15_csf.def $(CSF_DIR)/dont_touch.txt
	$(call route,pgd_slice,flow/csf/timing.tcl,ECO=1) > $(BUILD)/pgd_slice/logs/csf_timing.log 2>&1 \
	    || { tail -30 $(BUILD)/pgd_slice/logs/csf_timing.log; false; }
	grep '^scene' $(BUILD)/pgd_slice/logs/csf_timing.log

# CHECK OF THE CHANGE
# Cells, pins, blockages and supply wires as in the ECO's DEF, and only touched nets rerouted.
# The spoiled copy has one untouched net's wire and one cell moved, and must fail.
$(CSF_DIR)/check.csv: scripts/csf_check.py $(BUILD)/pgd_slice/eco/14_eco.def $(CSF_DIR)/15_csf.def $(CSF_DIR)/touched.txt
	python3 scripts/csf_check.py --before $(BUILD)/pgd_slice/eco/14_eco.def --after $(CSF_DIR)/15_csf.def \
	    --touched $(CSF_DIR)/touched.txt --report $@ || { rm -f $@; false; }

$(CSF_DIR)/spoiled/check.log: scripts/csf_check.py scripts/csf_spoil.py $(BUILD)/pgd_slice/eco/14_eco.def $(CSF_DIR)/15_csf.def \
        $(CSF_DIR)/touched.txt
	@mkdir -p $(CSF_DIR)/spoiled
	python3 scripts/csf_spoil.py --def $(CSF_DIR)/15_csf.def --touched $(CSF_DIR)/touched.txt --out $(CSF_DIR)/spoiled/15_csf.def
	! python3 scripts/csf_check.py --before $(BUILD)/pgd_slice/eco/14_eco.def --after $(CSF_DIR)/spoiled/15_csf.def \
	    --touched $(CSF_DIR)/touched.txt --report $(CSF_DIR)/spoiled/check.csv > $@.part
	cat $@.part
	grep -q '^FAIL COMPONENTS differs in 1 lines' $@.part
	grep -q '^FAIL 1 nets that the plan did not touch changed' $@.part
	grep -q '^CSF CHECK FAIL' $@.part
	mv $@.part $@

$(CSF_DIR)/pgd_slice.gds: $(CSF_DIR)/15_csf.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(CSF_DIR)/15_csf.def --top pgd_slice --map $(PLATFORM)/sg13g2.map \
	    --lef $(call eco_lefs,pgd_slice) --gds $(call eco_gds,pgd_slice) --macros $(call level_macros,pgd_slice) \
	    --out $@ > $(BUILD)/pgd_slice/logs/csf_gds.log 2>&1 || { tail -20 $(BUILD)/pgd_slice/logs/csf_gds.log; false; }

# The folder of links: the requalified kit, the scripts and constraints, and the new slice
# database and views in the place of the ECO's. The top's database is release 1.1's, timed with
# the new slice views.
$(CSF_RUN)/ready: $(CSF_DIR)/15_csf.odb $(BUILD)/pgd_top/eco/14_eco.odb
	rm -rf $(CSF_RUN)
	mkdir -p $(CSF_RUN)/build/pgd_slice/eco $(CSF_RUN)/build/pgd_top/eco
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CSF_RUN)/
	ln -s $(CURDIR)/$(BUILD)/kit $(CSF_RUN)/build/kit
	ln -s $(CURDIR)/$(CSF_DIR)/15_csf.odb $(CSF_RUN)/build/pgd_slice/eco/14_eco.odb
	ln -s $(CURDIR)/$(BUILD)/pgd_top/eco/14_eco.odb $(CSF_RUN)/build/pgd_top/eco/14_eco.odb
	$(foreach level,pgd_slice pgd_top,mkdir -p $(BUILD)/$(level)/csf/views $(BUILD)/$(level)/csf/handoff && \
	    ln -s $(CURDIR)/$(BUILD)/$(level)/csf/views $(CSF_RUN)/build/$(level)/eco/views && \
	    ln -s $(CURDIR)/$(BUILD)/$(level)/csf/handoff $(CSF_RUN)/build/$(level)/eco/handoff &&) true
	touch $@

csf_views = $(BUILD)/$(1)/csf/views/$(1).lef $(BUILD)/$(1)/csf/views/$(1).pins \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/csf/views/$(1)_$(corner).lib)
csf_handoff = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/csf/handoff/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/csf/handoff/$(1)_$(mode).sdc)
csf_netlist = $(if $(filter pgd_slice,$(1)),$(CSF_DIR)/15_csf.v,$(BUILD)/pgd_top/eco/14_eco.v)

# Each view and each hand-off file is written in a session of its own.
define csf_outputs
$(call csf_views,$(1)) &: $(CSF_RUN)/ready flow/views.tcl $(if $(filter pgd_top,$(1)),$(call csf_views,pgd_slice))
	$(foreach corner,$(VIEW_CORNERS),cd $(CSF_RUN) && $$(call route,$(1),flow/views.tcl,ECO=1 VIEW_CORNER=$(corner)) \
	    > $(CURDIR)/$(BUILD)/$(1)/logs/csf_views_$(corner).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/csf_views_$(corner).log; false; }
	)

$(call csf_handoff,$(1)) &: $(CSF_RUN)/ready flow/handoff.tcl $(if $(filter pgd_top,$(1)),$(call csf_views,pgd_slice))
	$(foreach corner,$(VIEW_CORNERS),cd $(CSF_RUN) && $$(call route,$(1),flow/handoff.tcl,ECO=1 VIEW_CORNER=$(corner)) \
	    > $(CURDIR)/$(BUILD)/$(1)/logs/csf_handoff_$(corner).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/csf_handoff_$(corner).log; false; }
	)
	$(foreach mode,$(HANDOFF_MODES),cd $(CSF_RUN) && $$(call route,$(1),flow/handoff.tcl,ECO=1 HANDOFF_MODE=$(mode)) \
	    > $(CURDIR)/$(BUILD)/$(1)/logs/csf_handoff_$(mode).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/csf_handoff_$(mode).log; false; }
	)

$(BUILD)/$(1)/csf/$(1)_spares.csv: scripts/csf_spares.py $(CSF_DIR)/plan.csv $(call eco_spares_list,$(1))
	python3 scripts/csf_spares.py --spares $(call eco_spares_list,$(1)) $(if $(filter pgd_slice,$(1)),--plan $(CSF_DIR)/plan.csv) --out $$@

.PHONY: $(1)-csf-gds $(1)-csf-views $(1)-csf-handoff
$(1)-csf-gds: $(BUILD)/$(1)/csf/$(1).gds
$(1)-csf-views: $(call csf_views,$(1))
$(1)-csf-handoff: $(BUILD)/$(1)/csf/$(1).gds $(call csf_views,$(1)) $(call csf_handoff,$(1)) $(BUILD)/$(1)/csf/$(1)_spares.csv
	@rm -rf $(HANDOFF)/csf/$(1)
	@mkdir -p $(HANDOFF)/csf/$(1)
	cp $$^ $(HANDOFF)/csf/$(1)/
	cp $(call csf_netlist,$(1)) $(HANDOFF)/csf/$(1)/$(1).v
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call csf_outputs,$(level))))

# The top's own layout is release 1.1's. Its 1.2 DEF is a copy of the 1.1 DEF, which the
# sign-off's frozen check compares with the 1.1 DEF, every layer kept, and its GDS merges the
# new slice.
$(BUILD)/pgd_top/csf/15_csf.def: $(BUILD)/pgd_top/eco/14_eco.odb
	@mkdir -p $(BUILD)/pgd_top/csf
	cp $(BUILD)/pgd_top/eco/14_eco.def $@

$(BUILD)/pgd_top/csf/pgd_top.gds: $(BUILD)/pgd_top/eco/14_eco.odb $(CSF_DIR)/pgd_slice.gds $(call csf_views,pgd_slice) flow/gds.py
	@mkdir -p $(BUILD)/pgd_top/csf
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/pgd_top/eco/14_eco.def --top pgd_top --map $(PLATFORM)/sg13g2.map \
	    --lef $(BUILD)/kit/sg13g2_tech.lef $(BUILD)/kit/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(call level_srams,pgd_top).lef \
	    $(CSF_DIR)/views/pgd_slice.lef --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(KIT)/sg13g2_sram/gds/$(call level_srams,pgd_top).gds $(CSF_DIR)/pgd_slice.gds --macros $(call level_macros,pgd_top) \
	    --out $@ > $(BUILD)/pgd_top/logs/csf_gds.log 2>&1 || { tail -20 $(BUILD)/pgd_top/logs/csf_gds.log; false; }

.PHONY: pgd_slice-csf pgd_slice-csf-check pgd_slice-csf-check-spoiled csf csf-handoff
pgd_slice-csf: $(CSF_DIR)/15_csf.odb
pgd_slice-csf-check: $(CSF_DIR)/check.csv
pgd_slice-csf-check-spoiled: $(CSF_DIR)/spoiled/check.log
csf: pgd_slice-csf-synth pgd_slice-csf-gds pgd_top-csf-gds pgd_slice-csf-views pgd_top-csf-views \
    $(BUILD)/pgd_top/csf/15_csf.def
csf-handoff: pgd_slice-csf-handoff pgd_top-csf-handoff
