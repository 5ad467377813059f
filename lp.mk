# RELEASES 2.1 AND 2.2: POWER RECOVERY OF SPEED GRADE 2, AND THREE RTL FAULTS MENDED
# Release 1.2's patched sources with release 2.1's own RTL patch applied after them, and release
# 2.2's mend after that, each in a copy of its own; rtl/ and the earlier patches stay as they
# are. Release 2.2 is what the layout takes. Release 2.1's copy is what the proofs and the
# lockstep runs of its clock gates compare with release 1.2, since the mend changes what the
# ports do.
LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP21_SRC := $(LP_BUILD)/src21
LP21_PATCHES := eco/lp_rtl.patch
LP_PATCHES := $(LP21_PATCHES) eco/mend_rtl.patch
LP_CORNER_RC := $(foreach corner,slow typ fast,$(LP_BUILD)/corner_rc/$(corner).tcl $(LP_BUILD)/corner_rc/$(corner).rules)

define lp_source
$(1)/ready: $(CSF_SRC)/ready $(2)
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(CSF_SRC)/rtl $(1)/
	ln -s $(CURDIR)/constraints $(1)/constraints
	$(foreach patch,$(2),patch -d $(1) -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	touch $$@
endef

$(eval $(call lp_source,$(LP_SRC),$(LP_PATCHES)))
$(eval $(call lp_source,$(LP21_SRC),$(LP21_PATCHES)))

.PHONY: lp-src
lp-src: $(LP_SRC)/ready $(LP21_SRC)/ready

# LAYOUT
# Grade 2's stages (grade2.mk) with release 2.1's settings of flow/LEVEL/lp.tcl and its corner
# parasitics, whose files every stage's stamp holds.
G2_OWN_lp = flow/corner_parasitics.tcl flow/extract.tcl flow/corner_rc.tcl flow/lp/layer_rc.tcl $(LP_CORNER_RC)
$(eval $(call g2_release,lp))

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Each port group's mean arrival at every corner stays within 0.1 ns of release 2.0's, so that
# the chip's clock balance holds; a release 2.1 summary with one group moved by 0.2 ns must fail.
# Both are timed on the fitted factors of each corner: release 2.0's own check, on one
# extraction for every corner, read its lanes 0.12 ns later at the fast corner (run R029).
LP_ARRIVAL := build/checks-lp/latency/summary.txt
SG2_ARRIVAL := build/checks-sg2-fit/latency/summary.txt

.PHONY: lp-arrival lp-arrival-spoiled
lp-arrival: scripts/arrival_compare.py
	$(MAKE) SG2=1 FIT=1 port-latency
	$(MAKE) LP=1 port-latency
	python3 scripts/arrival_compare.py --reference $(SG2_ARRIVAL) --release $(LP_ARRIVAL)

lp-arrival-spoiled: scripts/arrival_compare.py
	@mkdir -p $(LP_BUILD)/spoiled
	awk 'NR == 2 { $$7 = sprintf("%.3f", $$7 + 0.2) } { print }' $(SG2_ARRIVAL) > $(LP_BUILD)/spoiled/arrival.txt
	! python3 scripts/arrival_compare.py --reference $(SG2_ARRIVAL) --release $(LP_BUILD)/spoiled/arrival.txt \
	    > $(LP_BUILD)/spoiled/arrival.log
	grep -q '^ARRIVAL FAIL: 1 of 18 port groups' $(LP_BUILD)/spoiled/arrival.log
	! python3 scripts/arrival_compare.py --reference $(SG2_ARRIVAL) --release $(LP_BUILD)/spoiled/absent.txt \
	    > $(LP_BUILD)/spoiled/arrival_absent.log
	grep -q '^ARRIVAL FAIL: missing' $(LP_BUILD)/spoiled/arrival_absent.log
	@echo "the arrival comparison failed the moved group and the missing summary as it must"

# CORNER PARASITICS
# The flow's parasitics scaled per corner to agree with the sign-off's: scripts/fit_parasitics.py
# fits the factors of flow/corner_rc.json and flow/corner_rc.tcl (both committed) to a sign-off
# run's SPEFs of grade 2, against the flow's own extraction of the same layouts with the kit's cut
# resistances (scripts/fit_extract.tcl) for routed stages, and against a global-route estimate of
# them (scripts/estimate_spef.tcl), which is recorded beside it. scripts/corner_rc.py writes the
# layer values for estimates from the fitted capacitance, the kit's wire resistance and the
# technology LEF's cut resistances. LP_FIT_SIGNOFF names the sign-off folder that holds
# pgd_slice_sg2 and pgd_top_sg2, and LP_FIT_RUN its run. The fit reads release 2.0's build as it
# stands and does not ask make to bring it up to date, which would rerun grade 2's stages; a
# missing file stops the fit.
LP_FIT_SIGNOFF ?= $(BUILD)/signoff
LP_FIT_RUN ?= R027
LP_EXTRACTED := $(LP_BUILD)/fit/extracted
LP_ESTIMATES := $(LP_BUILD)/fit/estimate

$(LP_EXTRACTED)/%.spef: scripts/fit_extract.tcl flow/corner_parasitics.tcl flow/extract.tcl
	@mkdir -p $(LP_EXTRACTED)
	$(call g2_route,sg2,$*,scripts/fit_extract.tcl,SPEF_FOLDER=$(LP_EXTRACTED)) > $(LP_EXTRACTED)/$*.log 2>&1 \
	    || { tail -20 $(LP_EXTRACTED)/$*.log; false; }
	$(foreach corner,slow typ fast,ln -sf $*.spef $(LP_EXTRACTED)/$*_$(corner).spef &&) true

.PHONY: lp-fit lp-corner-rc
lp-fit: scripts/fit_parasitics.py scripts/estimate_spef.tcl $(LP_EXTRACTED)/pgd_slice.spef $(LP_EXTRACTED)/pgd_top.spef
	@mkdir -p $(LP_ESTIMATES)
	$(foreach level,pgd_slice pgd_top,$(foreach corner,slow typ fast, \
	    { $(call g2_route,sg2,$(level),scripts/estimate_spef.tcl,VIEW_CORNER=$(corner) SPEF_FOLDER=$(LP_ESTIMATES)) \
	    > $(LP_ESTIMATES)/$(level)_$(corner).log 2>&1 || { tail -20 $(LP_ESTIMATES)/$(level)_$(corner).log; false; }; } &&)) true
	python3 scripts/fit_parasitics.py --run $(LP_FIT_RUN) \
	    --level pgd_slice $(LP_EXTRACTED) $(LP_ESTIMATES) $(LP_FIT_SIGNOFF)/pgd_slice_sg2/parasitics \
	    --level pgd_top $(LP_EXTRACTED) $(LP_ESTIMATES) $(LP_FIT_SIGNOFF)/pgd_top_sg2/parasitics \
	    --json flow/corner_rc.json --tcl flow/corner_rc.tcl

$(LP_CORNER_RC) &: scripts/corner_rc.py scripts/requalify_kit.py flow/corner_rc.json $(KIT_STAMP)
	python3 scripts/corner_rc.py --layer-rc $(BUILD)/kit/setRC.tcl --tech-lef $(BUILD)/kit/sg13g2_tech.lef \
	    --rules $(BUILD)/kit/IHP_rcx_patterns.rules --scales flow/corner_rc.json --out $(LP_BUILD)/corner_rc

lp-corner-rc: $(LP_CORNER_RC)

# SLACK AGAINST THE SIGN-OFF
# The flow's slack on the sign-off's 200 worst endpoints of grade 2's routed levels, setup at
# the slow corner and hold at the fast one, with the flow's parasitics as they are (nominal)
# and scaled by the fitted factors, one session a level, corner and case. Beside them go the
# held ports' and reset nets' trees: their worst transition and the worst recovery or removal
# path into the reset trees. SLACK_COMPARE_BOUND bounds the fitted case's worst disagreement.
SLACK_COMPARE := $(LP_BUILD)/slack_compare
SLACK_COMPARE_SIGNOFF ?= $(LP_FIT_SIGNOFF)
SLACK_COMPARE_COUNT := 200
SLACK_COMPARE_BOUND ?= 0.15
SLACK_COMPARE_INPUTS := scripts/compare_slack.tcl flow/corner_parasitics.tcl flow/corner_rc.tcl flow/setup.tcl
compare_session = LEVEL=$(1) CORNER=$(2) CASE=$(3) SIGNOFF=$(SLACK_COMPARE_SIGNOFF)/$(1)_sg2 \
    COUNT=$(SLACK_COMPARE_COUNT) OUT=$(4) $(5) openroad -threads 1 -no_init -no_splash -exit scripts/compare_slack.tcl

define slack_compare_session
$(SLACK_COMPARE)/$(1)_$(2)_$(3).tsv: $(SLACK_COMPARE_INPUTS) $(if $(filter fitted,$(3)),$(LP_EXTRACTED)/$(1).spef)
	@mkdir -p $(SLACK_COMPARE)
	$$(call compare_session,$(1),$(2),$(3),$(SLACK_COMPARE),$(if $(filter fitted,$(3)),SPEF=$(LP_EXTRACTED)/$(1).spef)) \
	    > $(SLACK_COMPARE)/$(1)_$(2)_$(3).log 2>&1 \
	    || { grep -E 'FAIL|Error' $(SLACK_COMPARE)/$(1)_$(2)_$(3).log | head -5; rm -f $$@; false; }
endef

$(foreach level,pgd_slice pgd_top,$(foreach corner,slow fast,$(foreach case,nominal fitted, \
    $(eval $(call slack_compare_session,$(level),$(corner),$(case))))))

.PHONY: slack-compare slack-compare-spoiled
slack-compare: scripts/compare_slack.py $(foreach level,pgd_slice pgd_top,$(foreach corner,slow fast,$(foreach case,nominal fitted,$(SLACK_COMPARE)/$(level)_$(corner)_$(case).tsv)))
	python3 scripts/compare_slack.py --out $(SLACK_COMPARE) --levels pgd_slice pgd_top --count $(SLACK_COMPARE_COUNT) \
	    --bound $(SLACK_COMPARE_BOUND)

# A sign-off table with an endpoint that the design lacks, the comparison held to a bound of
# 1 ps, and a missing session's table must each fail.
SLACK_SPOILED := $(LP_BUILD)/slack_spoiled
slack-compare-spoiled: scripts/compare_slack.py slack-compare
	@rm -rf $(SLACK_SPOILED)
	@mkdir -p $(SLACK_SPOILED)
	cp $(SLACK_COMPARE_SIGNOFF)/pgd_slice_sg2/timing/func/slow_1p08V_125C/sta.tsv $(SLACK_SPOILED)/sta.tsv
	printf 'slack\tmax\tsetup\t0\t-1.000000\tu_absent.flop$$_DFF_PP0_/D\tu_absent.start$$_DFF_PP0_/Q\n' >> $(SLACK_SPOILED)/sta.tsv
	! $(call compare_session,pgd_slice,slow,nominal,$(SLACK_SPOILED),SIGNOFF_TABLE=$(SLACK_SPOILED)/sta.tsv) \
	    > $(SLACK_SPOILED)/absent_endpoint.log 2>&1
	grep -q '^COMPARE FAIL pgd_slice slow nominal: endpoint u_absent.flop$$_DFF_PP0_/D not found in the design' \
	    $(SLACK_SPOILED)/absent_endpoint.log
	! python3 scripts/compare_slack.py --out $(SLACK_COMPARE) --levels pgd_slice pgd_top --count $(SLACK_COMPARE_COUNT) \
	    --bound 0.001 > $(SLACK_SPOILED)/bound.log
	grep -q '^SLACK COMPARE FAIL: 8 sessions, 4 over the bound' $(SLACK_SPOILED)/bound.log
	! python3 scripts/compare_slack.py --out $(SLACK_SPOILED)/absent --levels pgd_slice --count $(SLACK_COMPARE_COUNT) \
	    > $(SLACK_SPOILED)/missing.log
	grep -q '^SLACK COMPARE FAIL: missing .*pgd_slice_slow_nominal.tsv' $(SLACK_SPOILED)/missing.log
	@echo "the slack comparison failed the absent endpoint, the 1 ps bound and the missing table as it must"

# EXTRACTION COMPARISON
# Each routed level of release 2.1 extracted by the router, as its ECO repair extracts, and by
# OpenROAD from the DEF, as the flow's reports and the sign-off extract, with each corner's
# rules. The report lists every net that the router reads without wire or more than 20% (and
# 1 fF) away from OpenROAD, with its layers, vias, patches and short pieces (run R031).
LP_COMPARE := $(LP_BUILD)/compare

.PHONY: lp-extraction-compare
lp-extraction-compare: scripts/extraction_compare.tcl scripts/extraction_compare.py \
        $(call g2_db,lp,pgd_slice,eco) $(call g2_db,lp,pgd_top,eco)
	@mkdir -p $(LP_COMPARE)
	$(foreach level,pgd_slice pgd_top, \
	    { $(call g2_route,lp,$(level),scripts/extraction_compare.tcl,COMPARE_FOLDER=$(LP_COMPARE)) \
	    > $(LP_COMPARE)/$(level).log 2>&1 || { tail -20 $(LP_COMPARE)/$(level).log; false; }; } && \
	    $(foreach corner,slow fast,python3 scripts/extraction_compare.py --def $(LP_COMPARE)/$(level).def \
	        --router $(LP_COMPARE)/$(level)_router_$(corner).spef --openroad $(LP_COMPARE)/$(level)_openroad_$(corner).spef \
	        --label "$(level) $(corner)" > $(LP_COMPARE)/$(level)_$(corner).txt && head -1 $(LP_COMPARE)/$(level)_$(corner).txt &&)) true

# EQUIVALENCE WITH RELEASE 1.2
# Release 2.1's RTL is compared with release 1.2's at the ports of the slice and of the top, in
# Yosys and ABC, with the SRAMs as stand-ins whose pins are compared only where the macros take
# them and whose read data change only after a read. The spoiled target runs the same proofs on
# two wrong gates, the slice's write data loaded a cycle late and the top's counter read data a
# cycle early, and each must end with a counterexample.
LP_SPOILED := $(LP_BUILD)/spoiled

.PHONY: lp-equiv lp-equiv-spoiled
lp-equiv: $(LP21_SRC)/ready
	tests/formal/lp_prove.sh lp_slice pgd_slice $(CSF_SRC)/rtl $(LP21_SRC)/rtl equivalent
	tests/formal/lp_prove.sh lp_top pgd_top $(CSF_SRC)/rtl $(LP21_SRC)/rtl equivalent
	@echo "release 2.1's RTL is equivalent to release 1.2's at the slice and the top"

lp-equiv-spoiled: $(LP21_SRC)/ready
	rm -rf $(LP_SPOILED)
	mkdir -p $(LP_SPOILED)/slice $(LP_SPOILED)/top
	cp -r $(LP21_SRC)/rtl $(LP_SPOILED)/slice/
	cp -r $(LP21_SRC)/rtl $(LP_SPOILED)/top/
	sed -i 's/\.enable      (write_next)/.enable      (ram_write[k])/' $(LP_SPOILED)/slice/rtl/pgd_fbm.sv
	grep -q '\.enable      (ram_write\[k\])' $(LP_SPOILED)/slice/rtl/pgd_fbm.sv
	sed -i 's/\.enable      (read_stage)/.enable      (issue)/' $(LP_SPOILED)/top/rtl/pgd_counters.sv
	test $$(grep -c '\.enable      (issue)' $(LP_SPOILED)/top/rtl/pgd_counters.sv) -eq 2
	tests/formal/lp_prove.sh lp_slice_spoiled pgd_slice $(CSF_SRC)/rtl $(LP_SPOILED)/slice/rtl different
	tests/formal/lp_prove.sh lp_top_spoiled pgd_top $(CSF_SRC)/rtl $(LP_SPOILED)/top/rtl different
	@echo "both wrong gates ended with a counterexample as they must"

# UNIT PROOFS OF THE SLICE
# Each unit that release 2.1 changes is compared with release 1.2's at its ports, one clock
# cycle a step with each clock gate taken as its enable, by k-induction in sby with yices. An
# input that the unit may read only with a valid bit is shared between the copies only while
# that bit is set, and an output that the next unit reads only with a valid bit is compared only
# then, so that the units' proofs together cover the slice's ports (tests/formal/lp_units.sh).
# The spoiled target takes the slice's write data loaded a cycle late, which must end with a
# counterexample at stage 7.
LP_UNITS := $(LP_BUILD)/units

.PHONY: lp-equiv-units lp-equiv-units-spoiled
lp-equiv-units: $(LP21_SRC)/ready
	FORMAL_OUT=$(LP_UNITS)/release tests/formal/lp_units.sh $(CSF_SRC)/rtl $(LP21_SRC)/rtl

lp-equiv-units-spoiled: $(LP21_SRC)/ready
	rm -rf $(LP_UNITS)/spoiled
	mkdir -p $(LP_UNITS)/spoiled
	cp -r $(LP21_SRC)/rtl $(LP_UNITS)/spoiled/
	sed -i 's/\.enable      (write_next)/.enable      (ram_write[k])/' $(LP_UNITS)/spoiled/rtl/pgd_fbm.sv
	grep -q '\.enable      (ram_write\[k\])' $(LP_UNITS)/spoiled/rtl/pgd_fbm.sv
	! FORMAL_OUT=$(LP_UNITS)/spoiled tests/formal/lp_units.sh $(CSF_SRC)/rtl $(LP_UNITS)/spoiled/rtl \
	    > $(LP_UNITS)/spoiled.log
	cat $(LP_UNITS)/spoiled.log
	grep -q '^PROOF lp_unit_pgd_fbm: different' $(LP_UNITS)/spoiled.log
	grep -q '^UNITS FAIL: ' $(LP_UNITS)/spoiled.log
	@echo "the write data loaded a cycle late ended with a counterexample as they must"

# The equivalence tool on the same pair, with the SRAMs compared at their pins. Its read data are
# free in every cycle there, so the gated capture of the slice's read side shows as a difference
# at line_data that the macro's DOUT never makes; the proofs above are the check of record.
.PHONY: lp-equiv-tool
lp-equiv-tool: $(LP21_SRC)/ready
	status=0; \
	$(call check_lp_equivalence,pgd_slice,$(CSF_SRC)/rtl,$(LP21_SRC)/rtl,$(LP_BUILD)/equivalence/pgd_slice) || status=1; \
	$(call check_lp_equivalence,pgd_top,$(CSF_SRC)/rtl,$(LP21_SRC)/rtl,$(LP_BUILD)/equivalence/pgd_top) || status=1; \
	exit $$status

# LOCKSTEP BENCH
# Every bench run of the top drives release 1.2's top beside release 2.1's, and every port of
# both tops and of their slices is compared in every cycle. Release 1.2's modules are renamed so
# that both sit in one simulation. The spoiled target loads the slice's line data only with a
# valid line, which the bench does not see and the comparison must.
LP_LOCKSTEP := $(LP_BUILD)/lockstep

$(LP_LOCKSTEP)/release/ready: $(CSF_SRC)/ready
	rm -rf $(LP_LOCKSTEP)/release
	mkdir -p $(LP_LOCKSTEP)/release
	modules=$$(sed -n 's/^module \(pgd_[a-z0-9_]*\).*/\1/p' $(CSF_SRC)/rtl/*.sv | paste -sd'|'); \
	for file in $$(ls $(CSF_SRC)/rtl/*.sv | grep -v '_pkg.sv$$'); do \
	  sed -E "s/\b($$modules)\b/lp_release_\1/g" $$file > $(LP_LOCKSTEP)/release/$$(basename $$file) || exit 1; \
	done
	grep -q '^module lp_release_pgd_top' $(LP_LOCKSTEP)/release/pgd_top.sv
	touch $@

.PHONY: lp-lockstep lp-lockstep-spoiled
lp-lockstep: $(LP21_SRC)/ready $(LP_LOCKSTEP)/release/ready
	$(call simulate_lockstep,$(LP_LOCKSTEP)/release,$(LP21_SRC)/rtl,$(LP_LOCKSTEP)/runs)

lp-lockstep-spoiled: $(LP21_SRC)/ready $(LP_LOCKSTEP)/release/ready
	rm -rf $(LP_LOCKSTEP)/spoiled
	mkdir -p $(LP_LOCKSTEP)/spoiled
	cp -r $(LP21_SRC)/rtl $(LP_LOCKSTEP)/spoiled/
	sed -i 's/\.enable      (capture_hold || line_follow)/.enable      (capture_valid)/' $(LP_LOCKSTEP)/spoiled/rtl/pgd_line_read.sv
	grep -q '\.enable      (capture_valid)' $(LP_LOCKSTEP)/spoiled/rtl/pgd_line_read.sv
	! $(call simulate_lockstep,$(LP_LOCKSTEP)/release,$(LP_LOCKSTEP)/spoiled/rtl,$(LP_LOCKSTEP)/spoiled/runs) > $(LP_LOCKSTEP)/spoiled.log
	cat $(LP_LOCKSTEP)/spoiled.log
	grep -q '^FAIL .*BENCH PASS, LOCKSTEP FAIL u_slice[0-3]\.line_data differs' $(LP_LOCKSTEP)/spoiled.log
	@echo "the comparison failed the line data loaded only with a valid line, which the bench passed"

# TRAFFIC WINDOW
# Release 2.1's power over the traffic window, slice and block, against release 1.2's over the
# same cycles, from the window configurations' power runs; the comparison the other way round
# must fail.
LP_TRAFFIC := $(LP_BUILD)/traffic
LP_TRAFFIC_CONFIGS := pgd_slice_csf_traffic pgd_top_csf_traffic pgd_slice_lp_traffic pgd_top_lp_traffic
lp_traffic_runs = --slice $(LP_TRAFFIC)/pgd_slice_$(1)_traffic $(LP_TRAFFIC)/pgd_slice_$(2)_traffic \
    --top $(LP_TRAFFIC)/pgd_top_$(1)_traffic $(LP_TRAFFIC)/pgd_top_$(2)_traffic --names $(3) $(4)

.PHONY: lp-traffic lp-traffic-spoiled
lp-traffic: scripts/traffic_compare.py
	@mkdir -p $(LP_TRAFFIC)
	$(foreach config,$(LP_TRAFFIC_CONFIGS),signoff run -j 4 signoff/$(config).toml --only power --out $(LP_TRAFFIC)/$(config) \
	    > $(LP_TRAFFIC)/$(config).log 2>&1 || { tail -5 $(LP_TRAFFIC)/$(config).log; exit 1; };)
	python3 scripts/traffic_compare.py $(call lp_traffic_runs,csf,lp,release-1.2,release-2.2)

lp-traffic-spoiled: scripts/traffic_compare.py
	! python3 scripts/traffic_compare.py $(call lp_traffic_runs,lp,csf,release-2.2,release-1.2) > $(LP_TRAFFIC)/spoiled.log
	grep -qE '^TRAFFIC FAIL: release-1.2 draws more than release-2.2 over the window: (slice|block)' $(LP_TRAFFIC)/spoiled.log
	! python3 scripts/traffic_compare.py $(call lp_traffic_runs,csf,absent,release-1.2,absent) > $(LP_TRAFFIC)/absent.log
	grep -q '^TRAFFIC FAIL: no figures in' $(LP_TRAFFIC)/absent.log
	@echo "the traffic comparison failed the reversed releases and the missing run as it must"

# POWER PICTURE
# The slice's power over the traffic window, placed cell by cell (after make lp-traffic).
doc/images/pgd_slice_lp_power.png: $(LP_TRAFFIC)/pgd_slice_lp_traffic/power/instances.tsv $(LP_BUILD)/pgd_slice/$(G2_FINAL).def \
        scripts/power_map.py scripts/spares_map.py scripts/palette_png.py
	@mkdir -p doc/images
	python3 scripts/power_map.py --def $(LP_BUILD)/pgd_slice/$(G2_FINAL).def \
	    --lef $(KIT)/sg13g2_sram/lef/$(call level_srams,pgd_slice).lef --power $< --um-per-pixel 4 --out $@
