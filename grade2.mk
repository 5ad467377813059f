# SPEED GRADE 2 LAYOUTS
# The stages of a grade 2 release in build/GRADE: release 2.0 (GRADE=sg2, sg2.mk) and release
# 2.1 (GRADE=lp, lp.mk). They are grade 1's scripts, run with GRADE set, which reads the
# requalified kit, the constraints of constraints/LEVEL_sg2 and the level's grade 2 settings of
# flow/LEVEL/sg2.tcl over its common ones, and a release's own settings of flow/LEVEL/GRADE.tcl
# after them. A script of flow/GRADE or flow/sg2 takes the place of the stage's own: the pins are
# copied from release 1.1's DEF, and the spare cells go in after repair, before the clock tree.
# Every function below takes the grade first.
G2_STAGES := floorplan macros pins grid scan place stitch repair spares cts groute droute eco
G2_FINAL := 12_eco
g2_checkpoint_floorplan := 1_floorplan
g2_checkpoint_macros := 2_macros
g2_checkpoint_pins := 3_pins
g2_checkpoint_grid := 4_grid
g2_checkpoint_scan := 5_scan
g2_checkpoint_place := 6_place
g2_checkpoint_stitch := 7_stitch
g2_checkpoint_repair := 8_repair
g2_checkpoint_spares := 8_spares
g2_checkpoint_cts := 9_cts
g2_checkpoint_groute := 10_groute
g2_checkpoint_droute := 11_droute
g2_checkpoint_eco := 12_eco
g2_previous_floorplan := synth
g2_previous_macros := floorplan
g2_previous_pins := macros
g2_previous_grid := pins
g2_previous_scan := grid
g2_previous_place := scan
g2_previous_stitch := place
g2_previous_repair := stitch
g2_previous_spares := repair
g2_previous_cts := spares
g2_previous_groute := cts
g2_previous_droute := groute
g2_previous_eco := droute
g2_build = $(BUILD)/$(1)
g2_db = $(BUILD)/$(1)/$(2)/$(g2_checkpoint_$(3)).odb
g2_script = $(firstword $(wildcard flow/$(1)/$(3).tcl flow/sg2/$(3).tcl flow/$(2)/$(3).tcl) flow/$(3).tcl)
g2_stage_input = $(if $(filter floorplan,$(3)),$(BUILD)/$(1)/$(2)/synth.v,$(call g2_db,$(1),$(2),$(g2_previous_$(3))))
g2_route = $(call route,$(2),$(3),GRADE=$(1) $(4))
# A release's own settings and files, which grade 2 itself has none of.
g2_own = $(if $(filter-out sg2,$(1)),$(wildcard flow/$(2)/$(1).tcl) $(G2_OWN_$(1)))
g2_settings = flow/$(2)/settings.tcl flow/$(2)/sg2.tcl constraints/$(2)_sg2/func.sdc constraints/$(2)_sg2/shift.sdc \
    $(call g2_own,$(1),$(2))
# The pins stage copies release 1.1's pins from its final DEF, which the ECO's last stage writes
# beside its database.
g2_frozen_def = $(BUILD)/$(1)/eco/14_eco.def

# SYNTHESIS
# The top is synthesized against its own grade's slice views.
g2_level_inputs = $(if $(filter pgd_top,$(2)),$(BUILD)/$(1)/pgd_slice/views.stamp)

define g2_synthesis
$(BUILD)/$(1)/$(2)/synth.stamp: $(BUILD)/$(1)/src/ready $(KIT_STAMP) $(call g2_level_inputs,$(1),$(2)) FORCE
	@scripts/stamp.sh $$@ '$$(SYNTHESIS_VERSION)' tools/synth.tcl constraints/$(2)_sg2/func.sdc $(BUILD)/$(1)/src/ready \
	    $$(wildcard $(BUILD)/$(1)/src/rtl/*.sv) $(KIT_STAMP) $(call g2_level_inputs,$(1),$(2))

$(BUILD)/$(1)/$(2)/synth.v: $(BUILD)/$(1)/$(2)/synth.stamp $(BUILD)/kit/manifest.txt $(if $(filter pgd_top,$(2)),$(call g2_views,$(1),pgd_slice))
	@mkdir -p $(BUILD)/$(1)/$(2)/logs
	( export SYNTH_KIT=$(CURDIR)/$(BUILD)/kit SYNTH_SDC=constraints/$(2)_sg2/func.sdc \
	    SLICE_VIEW=$(CURDIR)/$(BUILD)/$(1)/pgd_slice/views/pgd_slice_slow.lib; \
	  $$(call synthesize_in,$(BUILD)/$(1)/src,$(2),$(CURDIR)/$(BUILD)/$(1)/$(2)) ) > $(BUILD)/$(1)/$(2)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2)/logs/synth.log; false; }

.PHONY: $(2)-$(1)-synth
$(2)-$(1)-synth: $(BUILD)/$(1)/$(2)/synth.v
endef

# LAYOUT STAGES
# As grade 1's: each stage's stamp hashes its script, the level's settings of both grades,
# grade 2's constraints, the release's own settings and the previous stamp.
define g2_stage
$(BUILD)/$(1)/$(2)/$(3).stamp: $(BUILD)/$(1)/$(2)/$(g2_previous_$(3)).stamp $(if $(filter pins,$(3)),$(BUILD)/$(2)/eco/finish.stamp) \
        $(G2_OWN_$(1)) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' $(call g2_script,$(1),$(2),$(3)) $(FLOW_COMMON) \
	    $(call g2_settings,$(1),$(2)) $(if $(filter eco,$(3)),tools/eco_repair.tcl flow/eco/settings.tcl flow/eco/clock_tree.tcl \
	        $(filter-out $(call g2_script,$(1),$(2),$(3)),flow/sg2/eco.tcl)) \
	    $$(filter %.stamp,$$^)

$(call g2_db,$(1),$(2),$(3)): $(BUILD)/$(1)/$(2)/$(3).stamp $(call g2_stage_input,$(1),$(2),$(3)) $(if $(filter pins,$(3)),$(call eco_checkpoint,$(2),finish))
	@mkdir -p $(BUILD)/$(1)/$(2)/logs $(BUILD)/$(1)/$(2)/reports
	$$(call g2_route,$(1),$(2),$(call g2_script,$(1),$(2),$(3)),FROZEN_DEF=$(call g2_frozen_def,$(2))) > $(BUILD)/$(1)/$(2)/logs/$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2)/logs/$(3).log; false; }

.PHONY: $(2)-$(1)-$(3)
$(2)-$(1)-$(3): $(call g2_db,$(1),$(2),$(3))
endef

# VIEWS, GDS AND HAND-OFF
g2_views = $(BUILD)/$(1)/$(2)/views/$(2).lef $(BUILD)/$(1)/$(2)/views/$(2).pins \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(2)/views/$(2)_$(corner).lib)
g2_handoff = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(2)/handoff/$(2)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/$(2)/handoff/$(2)_$(mode).sdc)
g2_lefs = $(BUILD)/kit/sg13g2_tech.lef $(BUILD)/kit/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(call level_srams,$(2)).lef \
    $(if $(filter pgd_top,$(2)),$(BUILD)/$(1)/pgd_slice/views/pgd_slice.lef)
g2_gds = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(call level_srams,$(2)).gds \
    $(if $(filter pgd_top,$(2)),$(BUILD)/$(1)/pgd_slice/pgd_slice.gds)

define g2_outputs
$(BUILD)/$(1)/$(2)/views.stamp: $(BUILD)/$(1)/$(2)/eco.stamp $(G2_OWN_$(1)) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/views.tcl $(FLOW_COMMON) $(call g2_settings,$(1),$(2)) $(BUILD)/$(1)/$(2)/eco.stamp

$(call g2_views,$(1),$(2)) &: $(BUILD)/$(1)/$(2)/views.stamp $(call g2_db,$(1),$(2),eco)
	@mkdir -p $(BUILD)/$(1)/$(2)/logs $(BUILD)/$(1)/$(2)/views
	$(foreach corner,$(VIEW_CORNERS),$$(call g2_route,$(1),$(2),flow/views.tcl,VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/$(2)/logs/views_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/logs/views_$(corner).log; false; }
	)

$(BUILD)/$(1)/$(2)/gds.stamp: $(BUILD)/$(1)/$(2)/eco.stamp $(if $(filter pgd_top,$(2)),$(BUILD)/$(1)/pgd_slice/gds.stamp) FORCE
	@scripts/stamp.sh $$@ '$$(MERGE_VERSION)' flow/gds.py $$(filter %.stamp,$$^)

$(BUILD)/$(1)/$(2)/$(2).gds: $(BUILD)/$(1)/$(2)/gds.stamp $(call g2_db,$(1),$(2),eco) $(if $(filter pgd_top,$(2)),$(BUILD)/$(1)/pgd_slice/pgd_slice.gds)
	$$(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/$(2)/$(G2_FINAL).def --top $(2) --map $(PLATFORM)/sg13g2.map \
	    --lef $(call g2_lefs,$(1),$(2)) --gds $(call g2_gds,$(1),$(2)) --macros $(call level_macros,$(2)) --out $$@ \
	    > $(BUILD)/$(1)/$(2)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/logs/gds.log; false; }

$(BUILD)/$(1)/$(2)/handoff.stamp: $(BUILD)/$(1)/$(2)/eco.stamp $(G2_OWN_$(1)) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/handoff.tcl $(FLOW_COMMON) $(call g2_settings,$(1),$(2)) \
	    $(BUILD)/$(1)/$(2)/eco.stamp

$(call g2_handoff,$(1),$(2)) &: $(BUILD)/$(1)/$(2)/handoff.stamp $(call g2_db,$(1),$(2),eco)
	@mkdir -p $(BUILD)/$(1)/$(2)/logs $(BUILD)/$(1)/$(2)/handoff
	$(foreach corner,$(VIEW_CORNERS),$$(call g2_route,$(1),$(2),flow/handoff.tcl,VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/$(2)/logs/handoff_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/logs/handoff_$(corner).log; false; }
	)
	$(foreach mode,$(HANDOFF_MODES),$$(call g2_route,$(1),$(2),flow/handoff.tcl,HANDOFF_MODE=$(mode)) \
	    > $(BUILD)/$(1)/$(2)/logs/handoff_$(mode).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/logs/handoff_$(mode).log; false; }
	)

.PHONY: $(2)-$(1) $(2)-$(1)-views $(2)-$(1)-gds
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(2).gds $(call g2_views,$(1),$(2))
$(2)-$(1)-views: $(call g2_views,$(1),$(2))
$(2)-$(1)-gds: $(BUILD)/$(1)/$(2)/$(2).gds
endef

# BANNED CELLS
# A grade 2 release must hold no banned cell anywhere: the synthesized and final netlists, the
# final DEFs and the views of both levels. A copy of the slice's final netlist and DEF with one
# banned cell each must fail.
g2_banned_defs = $(foreach level,pgd_slice pgd_top,$(BUILD)/$(1)/$(level)/$(G2_FINAL).def)
g2_banned_views = $(foreach level,pgd_slice pgd_top,$(BUILD)/$(1)/$(level)/synth.v $(BUILD)/$(1)/$(level)/$(G2_FINAL).v) \
    $(call g2_views,$(1),pgd_slice) $(call g2_views,$(1),pgd_top)

define g2_banned
.PHONY: $(1)-banned $(1)-banned-spoiled
$(1)-banned: scripts/sg2_banned.py scripts/eco_targets.py
	python3 scripts/sg2_banned.py --def $(call g2_banned_defs,$(1)) --views $(call g2_banned_views,$(1))

$(1)-banned-spoiled: scripts/sg2_banned.py scripts/eco_targets.py
	@mkdir -p $(BUILD)/$(1)/spoiled
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_xor2_1 /' $(BUILD)/$(1)/pgd_slice/$(G2_FINAL).v > $(BUILD)/$(1)/spoiled/pgd_slice.v
	sed '0,/ sg13g2_nand2_1 + /s// sg13g2_mux2_1 + /' $(BUILD)/$(1)/pgd_slice/$(G2_FINAL).def > $(BUILD)/$(1)/spoiled/pgd_slice.def
	! python3 scripts/sg2_banned.py --def $(BUILD)/$(1)/spoiled/pgd_slice.def --views $(BUILD)/$(1)/spoiled/pgd_slice.v \
	    $(BUILD)/$(1)/pgd_slice/views/pgd_slice.lef > $(BUILD)/$(1)/spoiled/banned.log
	cat $(BUILD)/$(1)/spoiled/banned.log
	grep -q "^FAIL banned: the DEF .* holds 1 banned instance (sg13g2_mux2_1 1)" $(BUILD)/$(1)/spoiled/banned.log
	grep -q "^FAIL banned: the view .*pgd_slice.v holds 1 banned instance (sg13g2_xor2_1 1)" $(BUILD)/$(1)/spoiled/banned.log
	grep -q "^BANNED COUNT FAIL: 2 of 3 files hold a banned cell" $(BUILD)/$(1)/spoiled/banned.log
	! python3 scripts/sg2_banned.py --def $(BUILD)/$(1)/spoiled/absent.def > $(BUILD)/$(1)/spoiled/absent.log
	grep -q "^BANNED COUNT FAIL: the check could not run" $(BUILD)/$(1)/spoiled/absent.log
	@echo "the banned-cell count failed the spoiled slice and the missing DEF as it must"
endef

# HAND-OFF
# A release's set beside the earlier ones, in build/handoff/GRADE/LEVEL: the frozen design's
# hand-off scripts run on the release's routed database, and the spares list is the ECO's
# script run on it.
g2_spares_list = $(BUILD)/$(1)/$(2)/handoff/$(2)_spares.csv

define g2_handoff_stage
$(call g2_spares_list,$(1),$(2)): flow/eco/spares_list.tcl $(call g2_db,$(1),$(2),eco)
	@mkdir -p $(BUILD)/$(1)/$(2)/logs $(BUILD)/$(1)/$(2)/handoff
	$$(call g2_route,$(1),$(2),flow/eco/spares_list.tcl) > $(BUILD)/$(1)/$(2)/logs/spares_list.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2)/logs/spares_list.log; false; }

.PHONY: $(2)-$(1)-handoff
$(2)-$(1)-handoff: $(BUILD)/$(1)/$(2)/$(2).gds $(call g2_views,$(1),$(2)) $(call g2_handoff,$(1),$(2)) $(call g2_spares_list,$(1),$(2))
	@rm -rf $(HANDOFF)/$(1)/$(2)
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(BUILD)/$(1)/$(2)/$(2).gds $(call g2_views,$(1),$(2)) $(call g2_handoff,$(1),$(2)) $(call g2_spares_list,$(1),$(2)) $(HANDOFF)/$(1)/$(2)/
	cp $(BUILD)/$(1)/$(2)/$(G2_FINAL).v $(HANDOFF)/$(1)/$(2)/$(2).v
endef

# CAPTURE FLOPS AND FLOORPLAN
# Every SRAM read-data pin of the final layout drives one flop, with no cell between, within
# CAPTURE_LIMIT um of the pin; the same check with a limit of 1 um must fail. The floorplan
# check of grade 1 runs on the placed levels with their spares.
CAPTURE_LIMIT ?= 100
g2_capture_check = $(call g2_route,$(1),$(2),scripts/capture_check.tcl,DB=$(call g2_db,$(1),$(2),eco) LIMIT=$(3))

define g2_checks
.PHONY: $(1)-capture $(1)-capture-spoiled pgd_slice-$(1)-check pgd_top-$(1)-check
$(1)-capture: $(call g2_db,$(1),pgd_slice,eco) $(call g2_db,$(1),pgd_top,eco) scripts/capture_check.tcl
	$(call g2_capture_check,$(1),pgd_slice,$(CAPTURE_LIMIT)) > $(BUILD)/$(1)/pgd_slice/logs/capture.log 2>&1 \
	    || { grep -E '^(FAIL|CAPTURE)' $(BUILD)/$(1)/pgd_slice/logs/capture.log; false; }
	$(call g2_capture_check,$(1),pgd_top,$(CAPTURE_LIMIT)) > $(BUILD)/$(1)/pgd_top/logs/capture.log 2>&1 \
	    || { grep -E '^(FAIL|CAPTURE)' $(BUILD)/$(1)/pgd_top/logs/capture.log; false; }
	grep -hE '^(capture|CAPTURE)' $(BUILD)/$(1)/pgd_slice/logs/capture.log $(BUILD)/$(1)/pgd_top/logs/capture.log

$(1)-capture-spoiled: $(call g2_db,$(1),pgd_slice,eco) scripts/capture_check.tcl
	! $(call g2_capture_check,$(1),pgd_slice,1) > $(BUILD)/$(1)/pgd_slice/logs/capture_spoiled.log 2>&1
	grep -q '^CAPTURE FAIL: [0-9]* of 128 read-data pins' $(BUILD)/$(1)/pgd_slice/logs/capture_spoiled.log
	! $(call g2_route,$(1),pgd_slice,scripts/capture_check.tcl,DB=$(BUILD)/$(1)/pgd_slice/absent.odb LIMIT=100) \
	    > $(BUILD)/$(1)/pgd_slice/logs/capture_absent.log 2>&1
	grep -q '^CAPTURE FAIL: missing' $(BUILD)/$(1)/pgd_slice/logs/capture_absent.log
	@echo "the capture check failed the 1 um limit and the missing checkpoint as it must"

pgd_slice-$(1)-check pgd_top-$(1)-check: %-$(1)-check: $(BUILD)/$(1)/%/8_spares.odb
	python3 scripts/check_floorplan.py --grade 2 --level $$* --def $(BUILD)/$(1)/$$*/8_spares.def

# PICTURES
# The routed slice and top, drawn as grade 1's.
doc/images/%_$(1)_routed.png: $(BUILD)/$(1)/%/$(G2_FINAL).odb scripts/layout_image.tcl scripts/palette_png.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen GRADE=$(1) LEVEL=$$* DEF=$(BUILD)/$(1)/$$*/$(G2_FINAL).def IMAGE=$$@ \
	    openroad -exit scripts/layout_image.tcl > $(BUILD)/$(1)/$$*/logs/image.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$$*/logs/image.log; false; }

.PHONY: $(1)-images
$(1)-images: doc/images/pgd_slice_$(1)_routed.png doc/images/pgd_top_$(1)_routed.png
endef

# ONE RELEASE
define g2_release
$(foreach level,pgd_slice pgd_top,$(eval $(call g2_synthesis,$(1),$(level))))
$(foreach level,pgd_slice pgd_top,$(foreach stage,$(G2_STAGES),$(eval $(call g2_stage,$(1),$(level),$(stage)))))
$(foreach level,pgd_slice pgd_top,$(eval $(call g2_outputs,$(1),$(level))))
$(foreach level,pgd_slice pgd_top,$(eval $(call g2_handoff_stage,$(1),$(level))))
$(eval $(call g2_banned,$(1)))
$(eval $(call g2_checks,$(1)))

.PHONY: $(1) $(1)-handoff
$(1): pgd_slice-$(1) pgd_top-$(1)
$(1)-handoff: pgd_slice-$(1)-handoff pgd_top-$(1)-handoff
endef
