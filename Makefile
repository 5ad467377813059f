include tools/tools.mk
include checks.mk

BUILD := build
RTL := $(sort $(wildcard rtl/*.sv))
STAGES := floorplan macros pins grid scan place stitch repair cts groute droute
FLOW_COMMON := flow/setup.tcl

.PHONY: all FORCE
all: gds pgd_slice-views pgd_slice-check pgd_slice-check-spoiled pgd_top-check

FORCE:

# SYNTHESIS
# Each level is synthesized from the whole RTL; the top keeps the slice as a black box timed by
# the slice's views.
SLICE_VIEWS := $(BUILD)/pgd_slice/views/pgd_slice.lef $(BUILD)/pgd_slice/views/pgd_slice_slow.lib \
               $(BUILD)/pgd_slice/views/pgd_slice_fast.lib $(BUILD)/pgd_slice/views/pgd_slice_typ.lib \
               $(BUILD)/pgd_slice/views/pgd_slice.pins
level_inputs = $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/views.stamp)

define synthesis
$(BUILD)/$(1)/synth.stamp: $(call level_inputs,$(1)) FORCE
	@scripts/stamp.sh $$@ '$$(SYNTHESIS_VERSION)' tools/synth.tcl constraints/$(1)/func.sdc $(RTL) $(call level_inputs,$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp $(if $(filter pgd_top,$(1)),$(SLICE_VIEWS))
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call synthesize,$(1),$(BUILD)/$(1)) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; false; }

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# LAYOUT STAGES
# Each stage reads the previous checkpoint and writes its own; its stamp hashes its script, the
# level's settings, the constraints and the previous stamp. A level's own script wins over the
# shared one of the same stage.
previous_floorplan := synth
previous_macros := floorplan
previous_pins := macros
previous_grid := pins
previous_scan := grid
previous_place := scan
previous_stitch := place
previous_repair := stitch
previous_cts := repair
previous_groute := cts
previous_droute := groute
checkpoint = $(BUILD)/$(1)/$(call stage_index,$(2))_$(2).odb
stage_index = $(strip $(foreach position,$(shell seq $(words $(STAGES))),$(if $(filter $(1),$(word $(position),$(STAGES))),$(position))))
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
stage_input = $(if $(filter floorplan,$(2)),$(BUILD)/$(1)/synth.v,$(call checkpoint,$(1),$(previous_$(2))))

define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(previous_$(2)).stamp $(if $(filter floorplan,$(2)),$(call level_inputs,$(1))) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' $(call stage_script,$(1),$(2)) $(FLOW_COMMON) \
	    flow/$(1)/settings.tcl constraints/$(1)/func.sdc $$(filter %.stamp,$$^)

$(call checkpoint,$(1),$(2)): $(BUILD)/$(1)/$(2).stamp $(call stage_input,$(1),$(2))
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call route,$(1),$(call stage_script,$(1),$(2))) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; false; }

.PHONY: $(1)-$(2)
$(1)-$(2): $(call checkpoint,$(1),$(2))
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call synthesis,$(level))))
$(foreach level,pgd_slice pgd_top,$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# GDS
# The routed DEF is merged with the kit's cell and SRAM layouts, and at the top with the
# slice's own GDS.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MERGE_VERSION := $(shell $(PYTHON_EXE) -c "import klayout; print(klayout.__version__)" 2>&1)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
level_srams = $(if $(filter pgd_top,$(1)),RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist)
level_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(call level_srams,$(1)).lef \
    $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/views/pgd_slice.lef)
level_macros = $(call level_srams,$(1)) $(if $(filter pgd_top,$(1)),pgd_slice)
level_gds = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(call level_srams,$(1)).gds \
    $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/pgd_slice.gds)

define gds_stage
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/droute.stamp $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/gds.stamp) FORCE
	@scripts/stamp.sh $$@ '$$(MERGE_VERSION)' flow/gds.py \
	    $$(filter %.stamp,$$^)

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/gds.stamp $(call checkpoint,$(1),droute) $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/pgd_slice.gds)
	$$(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/11_droute.def --top $(1) --map $(PLATFORM)/sg13g2.map \
	    --lef $(call level_lefs,$(1)) --gds $(call level_gds,$(1)) --macros $(call level_macros,$(1)) --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/gds.log; false; }

.PHONY: $(1)-gds
$(1)-gds: $(BUILD)/$(1)/$(1).gds
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call gds_stage,$(level))))

# VIEWS
# A level is placed in the next one from its abstract and timed by its Liberty views at the
# slow, fast and typical corners, each written in a session of its own from the routed level.
# The top places the slice from these; the top's own serve the hand-off.
VIEW_CORNERS := slow fast typ
level_views = $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).pins \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
SLICE_VIEWS := $(call level_views,pgd_slice)

define views_stage
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/droute.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/views.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl \
	    constraints/$(1)/func.sdc $(BUILD)/$(1)/droute.stamp

$(call level_views,$(1)) &: $(BUILD)/$(1)/views.stamp $(call checkpoint,$(1),droute)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/views
	$(foreach corner,$(VIEW_CORNERS),$$(call route,$(1),flow/views.tcl,VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/logs/views_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/views_$(corner).log; false; }
	)

.PHONY: $(1)-views
$(1)-views: $(call level_views,$(1))
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call views_stage,$(level))))

# HAND-OFF
# Each level's GDS, abstract, Liberty views, pin order and final netlist, with parasitics
# extracted at each corner and each mode's constraints as the routed level reads them.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
level_handoff = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/handoff/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/handoff/$(1)_$(mode).sdc)

define handoff_stage
$(BUILD)/$(1)/handoff.stamp: $(BUILD)/$(1)/droute.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/handoff.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl \
	    $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc) $(BUILD)/$(1)/droute.stamp

$(call level_handoff,$(1)) &: $(BUILD)/$(1)/handoff.stamp $(call checkpoint,$(1),droute)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/handoff
	$(foreach corner,$(VIEW_CORNERS),$$(call route,$(1),flow/handoff.tcl,VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/logs/handoff_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/handoff_$(corner).log; false; }
	)
	$(foreach mode,$(HANDOFF_MODES),$$(call route,$(1),flow/handoff.tcl,HANDOFF_MODE=$(mode)) \
	    > $(BUILD)/$(1)/logs/handoff_$(mode).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/handoff_$(mode).log; false; }
	)

.PHONY: $(1)-handoff
$(1)-handoff: $(BUILD)/$(1)/$(1).gds $(call level_views,$(1)) $(call level_handoff,$(1))
	@rm -rf $(HANDOFF)/frozen/$(1)
	@mkdir -p $(HANDOFF)/frozen/$(1)
	cp $(BUILD)/$(1)/$(1).gds $(call level_views,$(1)) $(call level_handoff,$(1)) $(HANDOFF)/frozen/$(1)/
	cp $(BUILD)/$(1)/11_droute.v $(HANDOFF)/frozen/$(1)/$(1).v
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call handoff_stage,$(level))))

.PHONY: handoff
handoff: pgd_slice-handoff pgd_top-handoff pgd_slice-eco-handoff pgd_top-eco-handoff csf-handoff sg2-handoff lp-handoff

# ECO
# The ECO on the requalified kit starts from each level's frozen routed database: the banned
# cells are replaced and routed (swap), timing and limits are repaired on extracted wires
# (repair), spare cells are added round the placed cells (spares), and the fill goes in
# (finish). The top's swap and repair time its slices by the ECO slice's views from before its
# spares, and the rest of the top's ECO by the slice's final views, whose GDS it merges.
KIT_STAMP := $(BUILD)/kit.stamp
ECO_STAGES := swap repair spares finish
eco_checkpoint_swap := 12_swap.odb
eco_checkpoint_repair := 13_repair.odb
eco_checkpoint_spares := 13_spares.odb
eco_checkpoint_finish := 14_eco.odb
eco_previous_repair := swap
eco_previous_spares := repair
eco_previous_finish := spares
eco_checkpoint = $(BUILD)/$(1)/eco/$(eco_checkpoint_$(2))
eco_inputs = $(if $(eco_previous_$(2)),$(BUILD)/$(1)/eco/$(eco_previous_$(2)).stamp,$(BUILD)/$(1)/droute.stamp $(KIT_STAMP) \
    $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/eco/views_repair.stamp)) \
    $(if $(filter pgd_top-spares,$(1)-$(2)),$(BUILD)/pgd_slice/eco/views.stamp)
eco_input = $(if $(eco_previous_$(2)),$(call eco_checkpoint,$(1),$(eco_previous_$(2))),$(call checkpoint,$(1),droute) $(BUILD)/kit/manifest.txt)

eco_lefs = $(BUILD)/kit/sg13g2_tech.lef $(BUILD)/kit/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(call level_srams,$(1)).lef \
    $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/eco/views/pgd_slice.lef)
eco_gds = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(call level_srams,$(1)).gds \
    $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/eco/pgd_slice.gds)
eco_views = $(BUILD)/$(1)/eco/views/$(1).lef $(BUILD)/$(1)/eco/views/$(1).pins \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/eco/views/$(1)_$(corner).lib)
eco_views_repair = $(BUILD)/$(1)/eco/views_repair/$(1).lef $(BUILD)/$(1)/eco/views_repair/$(1).pins \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/eco/views_repair/$(1)_$(corner).lib)
before_spares = $(if $(filter pgd_top-swap pgd_top-repair,$(1)-$(2)),BEFORE_SPARES=1)
eco_handoff = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/eco/handoff/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/eco/handoff/$(1)_$(mode).sdc)
eco_spares_list = $(BUILD)/$(1)/eco/handoff/$(1)_spares.csv

define eco_stage
$(BUILD)/$(1)/eco/$(2).stamp: $(call eco_inputs,$(1),$(2)) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/eco/$(2).tcl flow/eco/settings.tcl flow/eco/clock_tree.tcl flow/eco/blocks.tcl flow/eco/clusters.tcl \
	    $(if $(filter repair,$(2)),tools/eco_repair.tcl) $(FLOW_COMMON) \
	    flow/$(1)/settings.tcl constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $$(filter %.stamp,$$^)

$(call eco_checkpoint,$(1),$(2)): $(BUILD)/$(1)/eco/$(2).stamp $(call eco_input,$(1),$(2)) \
        $(if $(filter pgd_top-swap,$(1)-$(2)),$(call eco_views_repair,pgd_slice)) \
        $(if $(filter pgd_top-spares,$(1)-$(2)),$(call eco_views,pgd_slice))
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/eco $(BUILD)/$(1)/reports
	$$(call route,$(1),flow/eco/$(2).tcl,ECO=1 $(call before_spares,$(1),$(2))) > $(BUILD)/$(1)/logs/eco_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/eco_$(2).log; false; }

.PHONY: $(1)-eco-$(2)
$(1)-eco-$(2): $(call eco_checkpoint,$(1),$(2))
endef

$(foreach level,pgd_slice pgd_top,$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(level),$(stage)))))

# The frozen database of each level, with its blocks' frozen views, timed on the requalified kit
# before any change.
define eco_frozen_timing
$(BUILD)/$(1)/eco/frozen.stamp: $(BUILD)/$(1)/droute.stamp $(KIT_STAMP) $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/views.stamp) FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/eco/frozen.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl \
	    constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $$(filter %.stamp,$$^)

$(BUILD)/$(1)/logs/eco_frozen.log: $(BUILD)/$(1)/eco/frozen.stamp $(call checkpoint,$(1),droute) $(BUILD)/kit/manifest.txt
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call route,$(1),flow/eco/frozen.tcl,ECO=1 FROZEN_BLOCKS=1) > $$@.part 2>&1 || { tail -20 $$@.part; false; }
	mv $$@.part $$@
	grep '^scene' $$@

.PHONY: $(1)-eco-frozen
$(1)-eco-frozen: $(BUILD)/$(1)/logs/eco_frozen.log
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call eco_frozen_timing,$(level))))

# ECO GDS AND VIEWS
# The ECO's GDS is merged with the requalified kit's LEFs. Its views and hand-off files are
# written by the frozen design's scripts, on the ECO database and the requalified kit.
define eco_outputs
$(BUILD)/$(1)/eco/gds.stamp: $(BUILD)/$(1)/eco/finish.stamp $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/eco/gds.stamp) FORCE
	@scripts/stamp.sh $$@ '$$(MERGE_VERSION)' flow/gds.py $$(filter %.stamp,$$^)

$(BUILD)/$(1)/eco/$(1).gds: $(BUILD)/$(1)/eco/gds.stamp $(call eco_checkpoint,$(1),finish) $(if $(filter pgd_top,$(1)),$(BUILD)/pgd_slice/eco/pgd_slice.gds)
	$$(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/eco/14_eco.def --top $(1) --map $(PLATFORM)/sg13g2.map \
	    --lef $(call eco_lefs,$(1)) --gds $(call eco_gds,$(1)) --macros $(call level_macros,$(1)) --out $$@ > $(BUILD)/$(1)/logs/eco_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/eco_gds.log; false; }

$(BUILD)/$(1)/eco/views.stamp: $(BUILD)/$(1)/eco/finish.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/views.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl \
	    constraints/$(1)/func.sdc $(BUILD)/$(1)/eco/finish.stamp

$(call eco_views,$(1)) &: $(BUILD)/$(1)/eco/views.stamp $(call eco_checkpoint,$(1),finish)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/eco/views
	$(foreach corner,$(VIEW_CORNERS),$$(call route,$(1),flow/views.tcl,ECO=1 VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/logs/eco_views_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eco_views_$(corner).log; false; }
	)

$(BUILD)/$(1)/eco/views_repair.stamp: $(BUILD)/$(1)/eco/repair.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/views.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl \
	    constraints/$(1)/func.sdc $(BUILD)/$(1)/eco/repair.stamp

$(call eco_views_repair,$(1)) &: $(BUILD)/$(1)/eco/views_repair.stamp $(call eco_checkpoint,$(1),repair)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/eco/views_repair
	$(foreach corner,$(VIEW_CORNERS),$$(call route,$(1),flow/views.tcl,ECO=1 BEFORE_SPARES=1 VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/logs/eco_views_repair_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eco_views_repair_$(corner).log; false; }
	)

$(BUILD)/$(1)/eco/handoff.stamp: $(BUILD)/$(1)/eco/finish.stamp FORCE
	@scripts/stamp.sh $$@ '$$(ROUTER_VERSION)' flow/handoff.tcl $(FLOW_COMMON) flow/$(1)/settings.tcl \
	    $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc) $(BUILD)/$(1)/eco/finish.stamp

$(call eco_handoff,$(1)) &: $(BUILD)/$(1)/eco/handoff.stamp $(call eco_checkpoint,$(1),finish)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/eco/handoff
	$(foreach corner,$(VIEW_CORNERS),$$(call route,$(1),flow/handoff.tcl,ECO=1 VIEW_CORNER=$(corner)) \
	    > $(BUILD)/$(1)/logs/eco_handoff_$(corner).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eco_handoff_$(corner).log; false; }
	)
	$(foreach mode,$(HANDOFF_MODES),$$(call route,$(1),flow/handoff.tcl,ECO=1 HANDOFF_MODE=$(mode)) \
	    > $(BUILD)/$(1)/logs/eco_handoff_$(mode).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eco_handoff_$(mode).log; false; }
	)

# The spares list is written from the final database, so it shows the spares as they are placed.
$(call eco_spares_list,$(1)): flow/eco/spares_list.tcl $(call eco_checkpoint,$(1),finish)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/eco/handoff
	$$(call route,$(1),flow/eco/spares_list.tcl,ECO=1) > $(BUILD)/$(1)/logs/eco_spares_list.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/eco_spares_list.log; false; }

.PHONY: $(1)-eco $(1)-eco-gds $(1)-eco-views $(1)-eco-handoff
$(1)-eco: $(BUILD)/$(1)/eco/$(1).gds
$(1)-eco-gds: $(BUILD)/$(1)/eco/$(1).gds
$(1)-eco-views: $(call eco_views,$(1))
$(1)-eco-handoff: $(BUILD)/$(1)/eco/$(1).gds $(call eco_views,$(1)) $(call eco_handoff,$(1)) $(call eco_spares_list,$(1))
	@rm -rf $(HANDOFF)/eco/$(1)
	@mkdir -p $(HANDOFF)/eco/$(1)
	cp $(BUILD)/$(1)/eco/$(1).gds $(call eco_views,$(1)) $(call eco_handoff,$(1)) $(call eco_spares_list,$(1)) $(HANDOFF)/eco/$(1)/
	cp $(BUILD)/$(1)/eco/14_eco.v $(HANDOFF)/eco/$(1)/$(1).v
endef

$(foreach level,pgd_slice pgd_top,$(eval $(call eco_outputs,$(level))))

.PHONY: eco
eco: pgd_slice-eco pgd_top-eco pgd_slice-eco-views pgd_slice-eco-frozen pgd_top-eco-frozen

# FLOORPLAN CHECK
# The placed design is held to the floorplan and scan targets. The check must also fail on a
# copy of the slice with a turned SRAM, a pin on the wrong edge and a cell on an SRAM.
.PHONY: pgd_slice-check pgd_top-check pgd_slice-check-spoiled
pgd_slice-check pgd_top-check: %-check: $(BUILD)/%/8_repair.odb
	python3 scripts/check_floorplan.py --level $* --def $(BUILD)/$*/8_repair.def

pgd_slice-check-spoiled: $(BUILD)/pgd_slice/8_repair.odb
	@mkdir -p $(BUILD)/pgd_slice/check
	python3 scripts/spoil_floorplan.py $(BUILD)/pgd_slice/8_repair.def $(BUILD)/pgd_slice/check/spoiled.def
	! python3 scripts/check_floorplan.py --level pgd_slice --def $(BUILD)/pgd_slice/check/spoiled.def \
	    > $(BUILD)/pgd_slice/check/spoiled.log
	grep -q "^FAIL macros: orientations" $(BUILD)/pgd_slice/check/spoiled.log
	grep -q "^FAIL pins: 1 pins off their side, such as lane_data\[0\]" $(BUILD)/pgd_slice/check/spoiled.log
	grep -q "^FAIL keep-outs: 1 cells inside a macro" $(BUILD)/pgd_slice/check/spoiled.log
	@echo "the floorplan check failed the spoiled slice as it must"

# EQUIVALENCE
# The repaired netlist, scan chains included, against the RTL with scan and test mode off.
.PHONY: pgd_slice-equivalence pgd_top-equivalence
pgd_slice-equivalence pgd_top-equivalence: %-equivalence: $(BUILD)/%/8_repair.odb
	$(call check_equivalence,$*,$(BUILD)/$*/8_repair.v,$(BUILD)/$*/stages,$(BUILD)/$*/equivalence) \
	    > $(BUILD)/$*/logs/equivalence.log 2>&1 || { tail -5 $(BUILD)/$*/logs/equivalence.log; false; }

# REQUALIFIED KIT
# Derived from the installed kit, so its stamp hashes the installed files beside the script.
# The check must also fail on a copy with one Metal3 capacitance at 1.2, an unmarked banned
# cell, a changed resistance, a banned cell back in the LEF and one missing from their own.
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_SOURCES := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/setRC.tcl \
    $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    $(foreach corner,$(KIT_CORNERS),$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
read_kit = KIT=$(1) openroad -threads 4 -no_init -no_splash -exit tests/kit/read_kit.tcl

$(BUILD)/kit.stamp: FORCE
	@scripts/stamp.sh $@ "$$(python3 --version 2>&1)" scripts/requalify_kit.py $(KIT_SOURCES)

$(BUILD)/kit/manifest.txt: $(BUILD)/kit.stamp
	rm -rf $(BUILD)/kit
	python3 scripts/requalify_kit.py --out $(BUILD)/kit

.PHONY: kit kit-check kit-check-spoiled
kit: $(BUILD)/kit/manifest.txt

kit-check: $(BUILD)/kit/manifest.txt tests/kit/check_kit.py tests/kit/read_kit.tcl
	python3 tests/kit/check_kit.py --kit $(BUILD)/kit
	$(call read_kit,$(BUILD)/kit) > $(BUILD)/kit-read.log 2>&1 || { tail -5 $(BUILD)/kit-read.log; false; }
	grep -E '^(LEF|Liberty|READ)' $(BUILD)/kit-read.log
	! grep -E 'ERROR|WARNING' $(BUILD)/kit-read.log
	grep -q '^READ PASS' $(BUILD)/kit-read.log

kit-check-spoiled: $(BUILD)/kit/manifest.txt tests/kit/check_kit.py tests/kit/read_kit.tcl tests/kit/spoil_kit.py
	python3 tests/kit/spoil_kit.py $(BUILD)/kit $(BUILD)/kit-spoiled
	! python3 tests/kit/check_kit.py --kit $(BUILD)/kit-spoiled > $(BUILD)/kit-spoiled.log
	cat $(BUILD)/kit-spoiled.log
	grep -q '^FAIL IHP_rcx_patterns.rules: line [0-9]* (Metal 3 OVER 0) column 2: .*, ratio 1.2000000$$' $(BUILD)/kit-spoiled.log
	grep -q '^FAIL sg13g2_stdcell_slow_1p08V_125C.lib: sg13g2_xor2_1 not marked dont_use$$' $(BUILD)/kit-spoiled.log
	grep -q "^FAIL setRC.tcl: line [0-9]* (Metal4): -resistance '6.31424E-04' changed to" $(BUILD)/kit-spoiled.log
	grep -q '^FAIL sg13g2_stdcell.lef: banned cells still in the LEF: sg13g2_mux4_1$$' $(BUILD)/kit-spoiled.log
	grep -q '^FAIL sg13g2_banned_cells.lef: banned cells missing: sg13g2_dlygate4sd3_1$$' $(BUILD)/kit-spoiled.log
	test $$(grep -c '^PASS' $(BUILD)/kit-spoiled.log) -eq 4
	grep -q '^KIT FAIL: 4 of 9 files pass' $(BUILD)/kit-spoiled.log
	! $(call read_kit,$(BUILD)/kit-spoiled) > $(BUILD)/kit-spoiled-read.log 2>&1
	grep -q '^  sg13g2_mux4_1 is in the cell LEF' $(BUILD)/kit-spoiled-read.log
	grep -q '^  sg13g2_xor2_1 is not dont_use in sg13g2_stdcell_slow_1p08V_125C' $(BUILD)/kit-spoiled-read.log
	grep -q '^READ FAIL: 2 problems' $(BUILD)/kit-spoiled-read.log
	@echo "the kit check failed the spoiled kit as it must"

# ECO TARGETS
# The banned cells of the frozen levels, counted by cell and unit, and the ECO's target check at
# each level and over the block. The targets read the files named here as they stand and never
# run a layout stage, so a missing file fails them.
ECO_FROZEN ?= $(BUILD)
FROZEN_SLICE_DEF ?= $(ECO_FROZEN)/pgd_slice/11_droute.def
FROZEN_SLICE_NETLIST ?= $(ECO_FROZEN)/pgd_slice/11_droute.v
FROZEN_SLICE_LEF ?= $(ECO_FROZEN)/pgd_slice/views/pgd_slice.lef
FROZEN_TOP_DEF ?= $(ECO_FROZEN)/pgd_top/11_droute.def
FROZEN_TOP_NETLIST ?= $(ECO_FROZEN)/pgd_top/11_droute.v
ECO_SLICE_DEF ?= $(BUILD)/pgd_slice/eco/14_eco.def
ECO_SLICE_NETLIST ?= $(BUILD)/pgd_slice/eco/14_eco.v
ECO_SLICE_VIEWS ?= $(BUILD)/pgd_slice/eco/views/pgd_slice.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/pgd_slice/eco/views/pgd_slice_$(corner).lib)
ECO_TOP_DEF ?= $(BUILD)/pgd_top/eco/14_eco.def
ECO_TOP_NETLIST ?= $(BUILD)/pgd_top/eco/14_eco.v
ECO_CHECKS := $(BUILD)/eco
count_lefs = $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(call level_srams,$(1)).lef \
    $(if $(filter pgd_top,$(1)),$(FROZEN_SLICE_LEF))
eco_count = python3 scripts/eco_targets.py count --level $(1) --def $(2) --netlist $(3) --lef $(call count_lefs,$(1)) \
    --by-register --csv $(ECO_CHECKS)/banned_$(1).csv

.PHONY: eco-count eco-targets eco-targets-spoiled
eco-count: $(ECO_CHECKS)/banned_counts.txt

$(ECO_CHECKS)/banned_counts.txt: $(FROZEN_SLICE_DEF) $(FROZEN_SLICE_NETLIST) $(FROZEN_TOP_DEF) $(FROZEN_TOP_NETLIST) \
        scripts/eco_targets.py
	@mkdir -p $(ECO_CHECKS)
	$(call eco_count,pgd_slice,$(FROZEN_SLICE_DEF),$(FROZEN_SLICE_NETLIST)) > $@.part
	echo >> $@.part
	$(call eco_count,pgd_top,$(FROZEN_TOP_DEF),$(FROZEN_TOP_NETLIST)) >> $@.part
	{ cat $(ECO_CHECKS)/banned_pgd_slice.csv; tail -n +2 $(ECO_CHECKS)/banned_pgd_top.csv; } > $(ECO_CHECKS)/banned_counts.csv
	mv $@.part $@
	cat $@

# Every run goes ahead, and the target fails if any one did.
eco-targets: scripts/eco_targets.py
	@mkdir -p $(ECO_CHECKS)
	@failed=; \
	python3 scripts/eco_targets.py compare --level pgd_slice --frozen-def $(FROZEN_SLICE_DEF) \
	    --eco-def $(ECO_SLICE_DEF) --eco-netlist $(ECO_SLICE_NETLIST) --views $(ECO_SLICE_VIEWS) \
	    > $(ECO_CHECKS)/targets_pgd_slice.log || failed="$$failed pgd_slice"; \
	python3 scripts/eco_targets.py compare --level pgd_top --frozen-def $(FROZEN_TOP_DEF) \
	    --eco-def $(ECO_TOP_DEF) --eco-netlist $(ECO_TOP_NETLIST) \
	    > $(ECO_CHECKS)/targets_pgd_top.log || failed="$$failed pgd_top"; \
	python3 scripts/eco_targets.py block --slice-frozen-def $(FROZEN_SLICE_DEF) --slice-eco-def $(ECO_SLICE_DEF) \
	    --slice-eco-netlist $(ECO_SLICE_NETLIST) --top-frozen-def $(FROZEN_TOP_DEF) --top-eco-def $(ECO_TOP_DEF) \
	    --top-eco-netlist $(ECO_TOP_NETLIST) --views $(ECO_SLICE_VIEWS) \
	    > $(ECO_CHECKS)/targets_block.log || failed="$$failed block"; \
	cat $(ECO_CHECKS)/targets_pgd_slice.log $(ECO_CHECKS)/targets_pgd_top.log; tail -4 $(ECO_CHECKS)/targets_block.log; \
	if [ -n "$$failed" ]; then echo "ECO targets failed:$$failed"; exit 1; fi

# A copy of the slice's ECO DEF with one banned instance put back and 6% of its unchanged
# instances moved by a site must fail both targets. The
# frozen netlist, given as the ECO's netlist and as a view, must fail for its banned cells, and
# a garbled line, an empty COMPONENTS section and a missing DEF must stop the check.
ECO_SPOILED := $(ECO_CHECKS)/spoiled
eco_compare_slice = python3 scripts/eco_targets.py compare --level pgd_slice --frozen-def $(FROZEN_SLICE_DEF) --eco-def $(1)

eco-targets-spoiled: scripts/eco_targets.py scripts/spoil_eco.py
	@mkdir -p $(ECO_SPOILED)
	python3 scripts/spoil_eco.py $(FROZEN_SLICE_DEF) $(ECO_SLICE_DEF) $(ECO_SPOILED)/pgd_slice.def
	! $(call eco_compare_slice,$(ECO_SPOILED)/pgd_slice.def) --eco-netlist $(FROZEN_SLICE_NETLIST) \
	    --views $(FROZEN_SLICE_NETLIST) > $(ECO_SPOILED)/pgd_slice.log
	grep -E '^(PASS|FAIL)' $(ECO_SPOILED)/pgd_slice.log
	grep -q "^FAIL banned: the ECO DEF holds 1 banned instance (" $(ECO_SPOILED)/pgd_slice.log
	grep -q "^FAIL banned: the ECO netlist holds [0-9]* banned instances" $(ECO_SPOILED)/pgd_slice.log
	grep -q "^FAIL banned: the view $(FROZEN_SLICE_NETLIST) holds [0-9]* banned instances" $(ECO_SPOILED)/pgd_slice.log
	grep -q "^FAIL unchanged: [0-9.]*% of [0-9]* frozen instances unchanged in place, limit 95%" $(ECO_SPOILED)/pgd_slice.log
	sed '0,/^    - .* ) N ;$$/s/ ) N ;$$/ N ;/' $(ECO_SLICE_DEF) > $(ECO_SPOILED)/garbled.def
	! $(call eco_compare_slice,$(ECO_SPOILED)/garbled.def) > $(ECO_SPOILED)/garbled.log
	grep "^FAIL read: .*unparsed COMPONENTS line" $(ECO_SPOILED)/garbled.log
	sed '/^COMPONENTS/,/^END COMPONENTS/{/^    - /d}' $(ECO_SLICE_DEF) > $(ECO_SPOILED)/empty.def
	! $(call eco_compare_slice,$(ECO_SPOILED)/empty.def) > $(ECO_SPOILED)/empty.log
	grep "^FAIL read: .*the COMPONENTS section is empty" $(ECO_SPOILED)/empty.log
	! $(call eco_compare_slice,$(ECO_SPOILED)/absent.def) > $(ECO_SPOILED)/absent.log
	grep "^FAIL read: missing DEF" $(ECO_SPOILED)/absent.log
	@echo "the ECO target check failed the spoiled slice and stopped on the unreadable inputs as it must"

# STAGES OF BOTH LEVELS
.PHONY: synth gds $(STAGES)
synth: pgd_slice-synth pgd_top-synth
gds: pgd_slice-gds pgd_top-gds
$(foreach stage,$(STAGES),$(eval $(stage): pgd_slice-$(stage) pgd_top-$(stage)))

# PICTURES
# The routed top for the README and the routed slice for the specification, drawn without the
# supply grid, and the slice's global-route congestion for the flow notes.
doc/images/%_routed.png: $(BUILD)/%/11_droute.odb scripts/layout_image.tcl scripts/palette_png.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$(BUILD)/$*/11_droute.def IMAGE=$@ \
	    openroad -exit scripts/layout_image.tcl > $(BUILD)/$*/logs/image.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/image.log; false; }

doc/images/pgd_slice_congestion.png: $(call checkpoint,pgd_slice,groute) scripts/congestion_map.tcl scripts/congestion_map.py \
    scripts/palette_png.py
	@mkdir -p doc/images
	$(call route,pgd_slice,scripts/congestion_map.tcl,DB=$(call checkpoint,pgd_slice,groute) TABLE=$(BUILD)/pgd_slice/reports/congestion_map.tsv) \
	    > $(BUILD)/pgd_slice/logs/congestion_map.log 2>&1 || { tail -20 $(BUILD)/pgd_slice/logs/congestion_map.log; false; }
	python3 scripts/congestion_map.py $(BUILD)/pgd_slice/reports/congestion_map.tsv $@

# Where the ECO's spare cells lie in each level.
doc/images/pgd_slice_spares.png: $(BUILD)/pgd_slice/eco/14_eco.def scripts/spares_map.py scripts/palette_png.py
	@mkdir -p doc/images
	python3 scripts/spares_map.py --def $< --lef $(KIT)/sg13g2_sram/lef/$(call level_srams,pgd_slice).lef \
	    --um-per-pixel 2 --out $@

doc/images/pgd_top_spares.png: $(BUILD)/pgd_top/eco/14_eco.def $(BUILD)/pgd_slice/eco/views/pgd_slice.lef scripts/spares_map.py \
        scripts/palette_png.py
	@mkdir -p doc/images
	python3 scripts/spares_map.py --def $< --lef $(KIT)/sg13g2_sram/lef/$(call level_srams,pgd_top).lef \
	    $(BUILD)/pgd_slice/eco/views/pgd_slice.lef --um-per-pixel 4 --out $@

.PHONY: images
images: doc/images/pgd_top_routed.png doc/images/pgd_slice_routed.png doc/images/pgd_slice_congestion.png \
    doc/images/pgd_slice_spares.png doc/images/pgd_top_spares.png doc/images/pgd_slice_csf_spares.png \
    doc/images/pgd_slice_sg2_routed.png doc/images/pgd_top_sg2_routed.png

# The spares of the 1.2 slice, those that the change uses in yellow.
doc/images/pgd_slice_csf_spares.png: $(BUILD)/pgd_slice/csf/15_csf.def $(BUILD)/pgd_slice/csf/plan.csv scripts/spares_map.py \
        scripts/palette_png.py
	@mkdir -p doc/images
	python3 scripts/spares_map.py --def $< --lef $(KIT)/sg13g2_sram/lef/$(call level_srams,pgd_slice).lef \
	    --um-per-pixel 2 --plan $(BUILD)/pgd_slice/csf/plan.csv --out $@

# SIGN-OFF
# The frozen design and the ECO are built and handed off, then each level is signed off whole,
# the slice ahead of the top, since the top takes the slice's drc and lvs from its run. The
# checks of the project's own follow on both designs where their make fragment is present, and
# the ECO's own targets last. Every step runs, and the target fails if any one did.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CONFIGS := pgd_slice pgd_top pgd_slice_eco pgd_top_eco pgd_slice_csf pgd_top_csf pgd_slice_sg2 pgd_top_sg2 \
    pgd_slice_lp pgd_top_lp
SIGNOFF_CHECKS := $(if $(wildcard checks.mk),scan-shift reset-sim flat-timing port-latency)

.PHONY: signoff
signoff: all eco csf sg2 lp handoff
	@failed=; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || failed="$$failed $$config"; \
	done; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) -k $(SIGNOFF_CHECKS) || failed="$$failed checks"; \
	$(MAKE) -k ECO=1 $(SIGNOFF_CHECKS) || failed="$$failed eco-checks"; \
	$(MAKE) -k CSF=1 $(SIGNOFF_CHECKS) || failed="$$failed csf-checks"; \
	$(MAKE) -k SG2=1 $(SIGNOFF_CHECKS) || failed="$$failed sg2-checks"; \
	$(MAKE) -k LP=1 $(SIGNOFF_CHECKS) || failed="$$failed lp-checks";) \
	$(MAKE) eco-targets || failed="$$failed eco-targets"; \
	$(MAKE) -k csf-targets csf-masks csf-top-layout || failed="$$failed csf-targets"; \
	$(MAKE) sg2-banned || failed="$$failed sg2-banned"; \
	$(MAKE) -k lp-banned lp-capture lp-arrival lp-traffic || failed="$$failed lp-targets"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi
include csf.mk
include csf_checks.mk
include grade2.mk
include sg2.mk
include lp.mk
include power.mk
