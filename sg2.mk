# SPEED GRADE 2 (RELEASE 2.0)
# Release 1.2's function laid out anew at 125.50 MHz on the requalified kit, in build/sg2. The
# stages are grade 1's scripts, run with GRADE=sg2, which reads the requalified kit, the
# constraints of constraints/LEVEL_sg2 and the level's settings of flow/LEVEL/sg2.tcl over its
# common ones. A script of flow/sg2 takes the place of the stage's own: the pins are copied from
# release 1.1's DEF, and the spare cells go in after repair, before the clock tree.
SG2_BUILD := $(BUILD)/sg2
SG2_STAGES := floorplan macros pins grid scan place stitch repair spares cts groute droute eco
SG2_SRC := $(CSF_SRC)
SG2_PATCHES := $(wildcard eco/sg2_rtl.patch)
sg2_checkpoint_floorplan := 1_floorplan
sg2_checkpoint_macros := 2_macros
sg2_checkpoint_pins := 3_pins
sg2_checkpoint_grid := 4_grid
sg2_checkpoint_scan := 5_scan
sg2_checkpoint_place := 6_place
sg2_checkpoint_stitch := 7_stitch
sg2_checkpoint_repair := 8_repair
sg2_checkpoint_spares := 8_spares
sg2_checkpoint_cts := 9_cts
sg2_checkpoint_groute := 10_groute
sg2_checkpoint_droute := 11_droute
sg2_checkpoint_eco := 12_eco
sg2_previous_floorplan := synth
sg2_previous_macros := floorplan
sg2_previous_pins := macros
sg2_previous_grid := pins
sg2_previous_scan := grid
sg2_previous_place := scan
sg2_previous_stitch := place
sg2_previous_repair := stitch
sg2_previous_spares := repair
sg2_previous_cts := spares
sg2_previous_groute := cts
sg2_previous_droute := groute
sg2_previous_eco := droute
sg2_db = $(SG2_BUILD)/$(1)/$(sg2_checkpoint_$(2)).odb
sg2_script = $(firstword $(wildcard flow/sg2/$(2).tcl flow/$(1)/$(2).tcl) flow/$(2).tcl)
sg2_stage_input = $(if $(filter floorplan,$(2)),$(SG2_BUILD)/$(1)/synth.v,$(call sg2_db,$(1),$(sg2_previous_$(2))))
sg2_route = $(call route,$(1),$(2),GRADE=sg2 $(3))
sg2_settings = flow/$(1)/settings.tcl flow/$(1)/sg2.tcl constraints/$(1)_sg2/func.sdc constraints/$(1)_sg2/shift.sdc
# The pins stage copies release 1.1's pins from its final DEF, which the ECO's last stage writes
# beside its database.
sg2_frozen_def = $(BUILD)/$(1)/eco/14_eco.def

# SOURCES
# Release 1.2's patched sources (csf.mk), with grade 2's own RTL patch applied after them where
# there is one, in a copy of their own.
$(SG2_BUILD)/src/ready: $(CSF_SRC)/ready $(SG2_PATCHES)
	rm -rf $(SG2_BUILD)/src
	mkdir -p $(SG2_BUILD)/src
	cp -r $(CSF_SRC)/rtl $(SG2_BUILD)/src/
	ln -s $(CURDIR)/constraints $(SG2_BUILD)/src/constraints
	$(foreach patch,$(SG2_PATCHES),patch -d $(SG2_BUILD)/src -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	touch $@

# SYNTHESIS
# The top is synthesized against grade 2's slice views.
sg2_level_inputs = $(if $(filter pgd_top,$(1)),$(SG2_BUILD)/pgd_slice/views.stamp)

define sg2_synthesis
$(SG2_BUILD)/$(1)/synth.stamp: $(SG2_BUILD)/src/ready $(KIT_STAMP) $(call sg2_level_inputs,$(1)) FORCE
	@scripts/stamp.sh $$@ '$$(SYNTHESIS_VERSION)' tools/synth.tcl constraints/$(1)_sg2/func.sdc $(SG2_BUILD)/src/ready \
	    $$(wildcard $(SG2_BUILD)/src/rtl/*.sv) $(KIT_STAMP) $(call sg2_level_inputs,$(1))

$(SG2_BUILD)/$(1)/synth.v: $(SG2_BUILD)/$(1)/synth.stamp $(BUILD)/kit/manifest.txt $(if $(filter pgd_top,$(1)),$(call sg2_views,pgd_slice))
	@mkdir -p $(SG2_BUILD)/$(1)/logs
	( export SYNTH_KIT=$(CURDIR)/$(BUILD)/kit SYNTH_SDC=constraints/$(1)_sg2/func.sdc \
	    SLICE_VIEW=$(CURDIR)/$(SG2_BUILD)/pgd_slice/views/pgd_slice_slow.lib; \
	  $$(call synthesize_in,$(SG2_BUILD)/src,$(1),$(CURDIR)/$(SG2_BUILD)/$(1)) ) > $(SG2_BUILD)/$(1)/logs/synth.log 2>&1 \
	    || { tail -20 $(SG2_BUILD)/$(1)/logs/synth.log; false; }

.PHONY: $(1)-sg2-synth
$(1)-sg2-synth: $(SG2_BUILD)/$(1)/synth.v
endef

# LAYOUT STAGES
# As grade 1's: each stage's stamp hashes its script, the level's settings of both grades,
# grade 2's constraints and the previous stamp.
define sg2_stage
$(SG2_BUILD)/$(1)/$(2).stamp: $(SG2_BUILD)/$(1)/$(sg2_previous_$(2)).stamp $(if $(filter pins,$(2)),$(BUILD)/$(1)/eco/finish.stamp) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' $(call sg2_script,$(1),$(2)) $(FLOW_COMMON) \
	    $(call sg2_settings,$(1)) $(if $(filter eco,$(2)),tools/eco_repair.tcl flow/eco/settings.tcl flow/eco/clock_tree.tcl) \
	    $$(filter %.stamp,$$^)

$(call sg2_db,$(1),$(2)): $(SG2_BUILD)/$(1)/$(2).stamp $(call sg2_stage_input,$(1),$(2)) $(if $(filter pins,$(2)),$(call eco_checkpoint,$(1),finish))
	@mkdir -p $(SG2_BUILD)/$(1)/logs $(SG2_BUILD)/$(1)/reports
	$$(call sg2_route,$(1),$(call sg2_script,$(1),$(2)),FROZEN_DEF=$(call sg2_frozen_def,$(1))) > $(SG2_BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(SG2_BUILD)/$(1)/logs/$(2).log; false; }

.PHONY: $(1)-sg2-$(2)
$(1)-sg2-$(2): $(call sg2_db,$(1),$(2))
endef

# VIEWS, GDS AND HAND-OFF
sg2_views = $(SG2_BUILD)/$(1)/views/$(1).lef $(SG2_BUILD)/$(1)/views/$(1).pins \
    $(foreach corner,$(VIEW_CORNERS),$(SG2_BUILD)/$(1)/views/$(1)_$(corner).lib)
sg2_handoff = $(foreach corner,$(VIEW_CORNERS),$(SG2_BUILD)/$(1)/handoff/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(SG2_BUILD)/$(1)/handoff/$(1)_$(mode).sdc)
sg2_lefs = $(BUILD)/kit/sg13g2_tech.lef $(BUILD)/kit/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(call level_srams,$(1)).lef \
    $(if $(filter pgd_top,$(1)),$(SG2_BUILD)/pgd_slice/views/pgd_slice.lef)
sg2_gds = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(call level_srams,$(1)).gds \
    $(if $(filter pgd_top,$(1)),$(SG2_BUILD)/pgd_slice/pgd_slice.gds)

define sg2_outputs
$(SG2_BUILD)/$(1)/views.stamp: $(SG2_BUILD)/$(1)/eco.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/views.tcl $(FLOW_COMMON) $(call sg2_settings,$(1)) $(SG2_BUILD)/$(1)/eco.stamp

$(call sg2_views,$(1)) &: $(SG2_BUILD)/$(1)/views.stamp $(call sg2_db,$(1),eco)
	@mkdir -p $(SG2_BUILD)/$(1)/logs $(SG2_BUILD)/$(1)/views
	$(foreach corner,$(VIEW_CORNERS),$$(call sg2_route,$(1),flow/views.tcl,VIEW_CORNER=$(corner)) \
	    > $(SG2_BUILD)/$(1)/logs/views_$(corner).log 2>&1 || { tail -20 $(SG2_BUILD)/$(1)/logs/views_$(corner).log; false; }
	)

$(SG2_BUILD)/$(1)/gds.stamp: $(SG2_BUILD)/$(1)/eco.stamp $(if $(filter pgd_top,$(1)),$(SG2_BUILD)/pgd_slice/gds.stamp) FORCE
	@scripts/stamp.sh $$@ '$$(MERGE_VERSION)' flow/gds.py $$(filter %.stamp,$$^)

$(SG2_BUILD)/$(1)/$(1).gds: $(SG2_BUILD)/$(1)/gds.stamp $(call sg2_db,$(1),eco) $(if $(filter pgd_top,$(1)),$(SG2_BUILD)/pgd_slice/pgd_slice.gds)
	$$(PYTHON_EXE) flow/gds.py --def $(SG2_BUILD)/$(1)/$(SG2_FINAL).def --top $(1) --map $(PLATFORM)/sg13g2.map \
	    --lef $(call sg2_lefs,$(1)) --gds $(call sg2_gds,$(1)) --macros $(call level_macros,$(1)) --out $$@ \
	    > $(SG2_BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(SG2_BUILD)/$(1)/logs/gds.log; false; }

$(SG2_BUILD)/$(1)/handoff.stamp: $(SG2_BUILD)/$(1)/eco.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/handoff.tcl $(FLOW_COMMON) $(call sg2_settings,$(1)) \
	    $(SG2_BUILD)/$(1)/eco.stamp

$(call sg2_handoff,$(1)) &: $(SG2_BUILD)/$(1)/handoff.stamp $(call sg2_db,$(1),eco)
	@mkdir -p $(SG2_BUILD)/$(1)/logs $(SG2_BUILD)/$(1)/handoff
	$(foreach corner,$(VIEW_CORNERS),$$(call sg2_route,$(1),flow/handoff.tcl,VIEW_CORNER=$(corner)) \
	    > $(SG2_BUILD)/$(1)/logs/handoff_$(corner).log 2>&1 || { tail -20 $(SG2_BUILD)/$(1)/logs/handoff_$(corner).log; false; }
	)
	$(foreach mode,$(HANDOFF_MODES),$$(call sg2_route,$(1),flow/handoff.tcl,HANDOFF_MODE=$(mode)) \
	    > $(SG2_BUILD)/$(1)/logs/handoff_$(mode).log 2>&1 || { tail -20 $(SG2_BUILD)/$(1)/logs/handoff_$(mode).log; false; }
	)

.PHONY: $(1)-sg2 $(1)-sg2-views $(1)-sg2-gds
$(1)-sg2: $(SG2_BUILD)/$(1)/$(1).gds $(call sg2_views,$(1))
$(1)-sg2-views: $(call sg2_views,$(1))
$(1)-sg2-gds: $(SG2_BUILD)/$(1)/$(1).gds
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call sg2_synthesis,$(level))))
$(foreach level,pgd_slice pgd_top,$(foreach stage,$(SG2_STAGES),$(eval $(call sg2_stage,$(level),$(stage)))))
$(foreach level,pgd_slice pgd_top,$(eval $(call sg2_outputs,$(level))))

.PHONY: sg2
sg2: pgd_slice-sg2 pgd_top-sg2

.PHONY: sg2-src
sg2-src: $(SG2_BUILD)/src/ready

# BANNED CELLS
# Grade 2 must hold no banned cell anywhere: the synthesized and final netlists, the final DEFs
# and the views of both levels. A copy of the slice's final netlist and DEF with one banned
# cell each must fail.
SG2_BANNED_DEFS := $(foreach level,pgd_slice pgd_top,$(SG2_BUILD)/$(level)/$(SG2_FINAL).def)
SG2_BANNED_VIEWS := $(foreach level,pgd_slice pgd_top,$(SG2_BUILD)/$(level)/synth.v $(SG2_BUILD)/$(level)/$(SG2_FINAL).v) \
    $(call sg2_views,pgd_slice) $(call sg2_views,pgd_top)

.PHONY: sg2-banned sg2-banned-spoiled
sg2-banned: scripts/sg2_banned.py scripts/eco_targets.py
	python3 scripts/sg2_banned.py --def $(SG2_BANNED_DEFS) --views $(SG2_BANNED_VIEWS)

sg2-banned-spoiled: scripts/sg2_banned.py scripts/eco_targets.py
	@mkdir -p $(SG2_BUILD)/spoiled
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_xor2_1 /' $(SG2_BUILD)/pgd_slice/$(SG2_FINAL).v > $(SG2_BUILD)/spoiled/pgd_slice.v
	sed '0,/ sg13g2_nand2_1 + /s// sg13g2_mux2_1 + /' $(SG2_BUILD)/pgd_slice/$(SG2_FINAL).def > $(SG2_BUILD)/spoiled/pgd_slice.def
	! python3 scripts/sg2_banned.py --def $(SG2_BUILD)/spoiled/pgd_slice.def --views $(SG2_BUILD)/spoiled/pgd_slice.v \
	    $(SG2_BUILD)/pgd_slice/views/pgd_slice.lef > $(SG2_BUILD)/spoiled/banned.log
	cat $(SG2_BUILD)/spoiled/banned.log
	grep -q "^FAIL banned: the DEF .* holds 1 banned instance (sg13g2_mux2_1 1)" $(SG2_BUILD)/spoiled/banned.log
	grep -q "^FAIL banned: the view .*pgd_slice.v holds 1 banned instance (sg13g2_xor2_1 1)" $(SG2_BUILD)/spoiled/banned.log
	grep -q "^BANNED COUNT FAIL: 2 of 3 files hold a banned cell" $(SG2_BUILD)/spoiled/banned.log
	! python3 scripts/sg2_banned.py --def $(SG2_BUILD)/spoiled/absent.def > $(SG2_BUILD)/spoiled/absent.log
	grep -q "^BANNED COUNT FAIL: the check could not run" $(SG2_BUILD)/spoiled/absent.log
	@echo "the banned-cell count failed the spoiled slice and the missing DEF as it must"

# HAND-OFF
# Grade 2's set beside the earlier ones, in build/handoff/sg2/LEVEL: the frozen design's
# hand-off scripts run on grade 2's routed database, and the spares list is the ECO's script
# run on it.
sg2_spares_list = $(SG2_BUILD)/$(1)/handoff/$(1)_spares.csv

define sg2_handoff_stage
$(call sg2_spares_list,$(1)): flow/eco/spares_list.tcl $(call sg2_db,$(1),eco)
	@mkdir -p $(SG2_BUILD)/$(1)/logs $(SG2_BUILD)/$(1)/handoff
	$$(call sg2_route,$(1),flow/eco/spares_list.tcl) > $(SG2_BUILD)/$(1)/logs/spares_list.log 2>&1 \
	    || { tail -20 $(SG2_BUILD)/$(1)/logs/spares_list.log; false; }

.PHONY: $(1)-sg2-handoff
$(1)-sg2-handoff: $(SG2_BUILD)/$(1)/$(1).gds $(call sg2_views,$(1)) $(call sg2_handoff,$(1)) $(call sg2_spares_list,$(1))
	@rm -rf $(HANDOFF)/sg2/$(1)
	@mkdir -p $(HANDOFF)/sg2/$(1)
	cp $(SG2_BUILD)/$(1)/$(1).gds $(call sg2_views,$(1)) $(call sg2_handoff,$(1)) $(call sg2_spares_list,$(1)) $(HANDOFF)/sg2/$(1)/
	cp $(SG2_BUILD)/$(1)/$(SG2_FINAL).v $(HANDOFF)/sg2/$(1)/$(1).v
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call sg2_handoff_stage,$(level))))

.PHONY: sg2-handoff
sg2-handoff: pgd_slice-sg2-handoff pgd_top-sg2-handoff

# CAPTURE FLOPS AND FLOORPLAN
# Every SRAM read-data pin of grade 2's final layout drives one flop, with no cell between,
# within CAPTURE_LIMIT um of the pin; the same check with a limit of 1 um must fail. The
# floorplan check of grade 1 runs on grade 2's placed levels with their spares.
CAPTURE_LIMIT ?= 100
capture_check = $(call sg2_route,$(1),scripts/capture_check.tcl,DB=$(call sg2_db,$(1),eco) LIMIT=$(2))

.PHONY: sg2-capture sg2-capture-spoiled pgd_slice-sg2-check pgd_top-sg2-check
sg2-capture: $(call sg2_db,pgd_slice,eco) $(call sg2_db,pgd_top,eco) scripts/capture_check.tcl
	$(call capture_check,pgd_slice,$(CAPTURE_LIMIT)) > $(SG2_BUILD)/pgd_slice/logs/capture.log 2>&1 \
	    || { grep -E '^(FAIL|CAPTURE)' $(SG2_BUILD)/pgd_slice/logs/capture.log; false; }
	$(call capture_check,pgd_top,$(CAPTURE_LIMIT)) > $(SG2_BUILD)/pgd_top/logs/capture.log 2>&1 \
	    || { grep -E '^(FAIL|CAPTURE)' $(SG2_BUILD)/pgd_top/logs/capture.log; false; }
	grep -hE '^(capture|CAPTURE)' $(SG2_BUILD)/pgd_slice/logs/capture.log $(SG2_BUILD)/pgd_top/logs/capture.log

sg2-capture-spoiled: $(call sg2_db,pgd_slice,eco) scripts/capture_check.tcl
	! $(call capture_check,pgd_slice,1) > $(SG2_BUILD)/pgd_slice/logs/capture_spoiled.log 2>&1
	grep -q '^CAPTURE FAIL: [0-9]* of 128 read-data pins' $(SG2_BUILD)/pgd_slice/logs/capture_spoiled.log
	! $(call sg2_route,pgd_slice,scripts/capture_check.tcl,DB=$(SG2_BUILD)/pgd_slice/absent.odb LIMIT=100) \
	    > $(SG2_BUILD)/pgd_slice/logs/capture_absent.log 2>&1
	grep -q '^CAPTURE FAIL: missing' $(SG2_BUILD)/pgd_slice/logs/capture_absent.log
	@echo "the capture check failed the 1 um limit and the missing checkpoint as it must"

pgd_slice-sg2-check pgd_top-sg2-check: %-sg2-check: $(SG2_BUILD)/%/8_spares.odb
	python3 scripts/check_floorplan.py --grade 2 --level $* --def $(SG2_BUILD)/$*/8_spares.def

# PICTURES
# Grade 2's routed slice and top, drawn as grade 1's.
doc/images/%_sg2_routed.png: $(SG2_BUILD)/%/$(SG2_FINAL).odb scripts/layout_image.tcl scripts/palette_png.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen GRADE=sg2 LEVEL=$* DEF=$(SG2_BUILD)/$*/$(SG2_FINAL).def IMAGE=$@ \
	    openroad -exit scripts/layout_image.tcl > $(SG2_BUILD)/$*/logs/image.log 2>&1 \
	    || { tail -20 $(SG2_BUILD)/$*/logs/image.log; false; }

.PHONY: sg2-images
sg2-images: doc/images/pgd_slice_sg2_routed.png doc/images/pgd_top_sg2_routed.png
