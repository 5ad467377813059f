# CLIENT SIGNAL FAIL, A METAL-ONLY CHANGE OF THE ECO SLICE
# The points that the new logic reads are found in the ECO slice's netlist by their function,
# the logic is laid onto the spare cells (plan), and the stage makes the edits and routes the
# nets that they touch. The slice's views and hand-off files are written by the frozen design's
# scripts, run in a folder of links where the ECO's database is the new one.
CSF := $(BUILD)/pgd_slice/csf
CSF_RUN := $(BUILD)/csf/run
CSF_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CSF_VIEWS := $(CSF)/views/pgd_slice.lef $(CSF)/views/pgd_slice.pins \
    $(foreach corner,$(VIEW_CORNERS),$(CSF)/views/pgd_slice_$(corner).lib)
CSF_HANDOFF := $(foreach corner,$(VIEW_CORNERS),$(CSF)/handoff/pgd_slice_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(CSF)/handoff/pgd_slice_$(mode).sdc)

$(CSF)/points.json: scripts/csf_points.py eco/csf_points.toml $(BUILD)/pgd_slice/eco/14_eco.odb
	@mkdir -p $(CSF) $(BUILD)/pgd_slice/logs
	python3 scripts/csf_points.py --netlist $(BUILD)/pgd_slice/eco/14_eco.v $(foreach file,$(CSF_LIBERTY),--liberty $(file)) \
	    --targets eco/csf_points.toml --out $@ > $(BUILD)/pgd_slice/logs/csf_points.log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_slice/logs/csf_points.log; false; }

$(CSF)/plan.tcl $(CSF)/touched.txt $(CSF)/plan.csv &: scripts/csf_plan.py flow/csf/settings.tcl $(CSF)/points.json \
        $(BUILD)/pgd_slice/eco/14_eco.odb
	python3 scripts/csf_plan.py --def $(BUILD)/pgd_slice/eco/14_eco.def --points $(CSF)/points.json \
	    --settings flow/csf/settings.tcl --tcl $(CSF)/plan.tcl --csv $(CSF)/plan.csv --touched $(CSF)/touched.txt \
	    > $(BUILD)/pgd_slice/logs/csf_plan.log 2>&1 || { rm -f $(CSF)/plan.tcl; cat $(BUILD)/pgd_slice/logs/csf_plan.log; false; }
	cat $(BUILD)/pgd_slice/logs/csf_plan.log

$(CSF)/metal.stamp: $(BUILD)/pgd_slice/eco/finish.stamp FORCE
	@mkdir -p $(CSF)
	@scripts/stamp.sh $@ '$(ROUTER_VERSION)' flow/csf/metal.tcl flow/csf/settings.tcl $(FLOW_COMMON) \
	    flow/eco/settings.tcl flow/pgd_slice/settings.tcl constraints/pgd_slice/func.sdc \
	    constraints/pgd_slice/shift.sdc scripts/csf_plan.py scripts/csf_points.py eco/csf_points.toml \
	    $(BUILD)/pgd_slice/eco/finish.stamp

$(CSF)/15_csf.odb: $(CSF)/metal.stamp $(CSF)/plan.tcl $(BUILD)/pgd_slice/eco/14_eco.odb
	@mkdir -p $(BUILD)/pgd_slice/reports
	$(call route,pgd_slice,flow/csf/metal.tcl,ECO=1) > $(BUILD)/pgd_slice/logs/csf_metal.log 2>&1 \
	    || { tail -30 $(BUILD)/pgd_slice/logs/csf_metal.log; false; }

$(CSF)/pgd_slice.gds: $(CSF)/15_csf.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(CSF)/15_csf.def --top pgd_slice --map $(PLATFORM)/sg13g2.map \
	    --lef $(call eco_lefs,pgd_slice) --gds $(call eco_gds,pgd_slice) --macros $(call level_macros,pgd_slice) \
	    --out $@ > $(BUILD)/pgd_slice/logs/csf_gds.log 2>&1 || { tail -20 $(BUILD)/pgd_slice/logs/csf_gds.log; false; }

# The folder of links: the requalified kit, the scripts and constraints, and the new database in
# the place of the ECO's.
$(CSF_RUN)/ready: $(CSF)/15_csf.odb
	rm -rf $(CSF_RUN)
	mkdir -p $(CSF_RUN)/build/pgd_slice/eco $(CSF)/views $(CSF)/handoff
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CSF_RUN)/
	ln -s $(CURDIR)/$(BUILD)/kit $(CSF_RUN)/build/kit
	ln -s $(CURDIR)/$(CSF)/15_csf.odb $(CSF_RUN)/build/pgd_slice/eco/14_eco.odb
	ln -s $(CURDIR)/$(CSF)/views $(CSF_RUN)/build/pgd_slice/eco/views
	ln -s $(CURDIR)/$(CSF)/handoff $(CSF_RUN)/build/pgd_slice/eco/handoff
	touch $@

$(CSF_VIEWS) &: $(CSF_RUN)/ready flow/views.tcl
	$(foreach corner,$(VIEW_CORNERS),cd $(CSF_RUN) && $(call route,pgd_slice,flow/views.tcl,ECO=1 VIEW_CORNER=$(corner)) \
	    > $(CURDIR)/$(BUILD)/pgd_slice/logs/csf_views_$(corner).log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_slice/logs/csf_views_$(corner).log; false; }
	)

$(CSF_HANDOFF) &: $(CSF_RUN)/ready flow/handoff.tcl
	$(foreach corner,$(VIEW_CORNERS),cd $(CSF_RUN) && $(call route,pgd_slice,flow/handoff.tcl,ECO=1 VIEW_CORNER=$(corner)) \
	    > $(CURDIR)/$(BUILD)/pgd_slice/logs/csf_handoff_$(corner).log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_slice/logs/csf_handoff_$(corner).log; false; }
	)
	$(foreach mode,$(HANDOFF_MODES),cd $(CSF_RUN) && $(call route,pgd_slice,flow/handoff.tcl,ECO=1 HANDOFF_MODE=$(mode)) \
	    > $(CURDIR)/$(BUILD)/pgd_slice/logs/csf_handoff_$(mode).log 2>&1 \
	    || { tail -20 $(BUILD)/pgd_slice/logs/csf_handoff_$(mode).log; false; }
	)

.PHONY: pgd_slice-csf pgd_slice-csf-gds pgd_slice-csf-views pgd_slice-csf-handoff-files
pgd_slice-csf: $(CSF)/15_csf.odb
pgd_slice-csf-gds: $(CSF)/pgd_slice.gds
pgd_slice-csf-views: $(CSF_VIEWS)
pgd_slice-csf-handoff-files: $(CSF_HANDOFF)
