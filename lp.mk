# RELEASE 2.1: POWER RECOVERY OF SPEED GRADE 2
# Release 1.2's patched sources with release 2.1's own RTL patch applied after them, in a copy
# of their own; rtl/ and release 1.2's patches stay as they are.
LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(wildcard eco/lp_rtl.patch)

$(LP_SRC)/ready: $(CSF_SRC)/ready $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(CSF_SRC)/rtl $(LP_SRC)/
	ln -s $(CURDIR)/constraints $(LP_SRC)/constraints
	$(foreach patch,$(LP_PATCHES),patch -d $(LP_SRC) -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	touch $@

.PHONY: lp-src
lp-src: $(LP_SRC)/ready

# LAYOUT
# Grade 2's stages (grade2.mk) with release 2.1's settings of flow/LEVEL/lp.tcl.
$(eval $(call g2_release,lp))

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Each port group's mean arrival at every corner stays within 0.1 ns of release 2.0's, so that
# the chip's clock balance holds; a release 2.1 summary with one group moved by 0.2 ns must fail.
LP_ARRIVAL := build/checks-lp/latency/summary.txt
SG2_ARRIVAL := build/checks-sg2/latency/summary.txt

.PHONY: lp-arrival lp-arrival-spoiled
lp-arrival: scripts/arrival_compare.py
	$(MAKE) SG2=1 port-latency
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
# run's SPEFs of grade 2 against the flow's own hand-off SPEFs of the same layouts, and
# scripts/corner_rc.py writes the kit's layer values for estimates at each corner from them.
# LP_FIT_SIGNOFF names the sign-off folder that holds pgd_slice_sg2 and pgd_top_sg2, and
# LP_FIT_RUN its run. The fit reads release 2.0's build as it stands and does not ask make to
# bring it up to date, which would rerun grade 2's stages; a missing file stops the fit.
LP_FIT_SIGNOFF ?= $(BUILD)/signoff
LP_FIT_RUN ?= R027
LP_CORNER_RC := $(foreach corner,slow typ fast,$(LP_BUILD)/corner_rc/$(corner).tcl)

.PHONY: lp-fit lp-corner-rc
lp-fit: scripts/fit_parasitics.py
	python3 scripts/fit_parasitics.py --run $(LP_FIT_RUN) \
	    --level pgd_slice $(SG2_BUILD)/pgd_slice/handoff $(LP_FIT_SIGNOFF)/pgd_slice_sg2/parasitics \
	    --level pgd_top $(SG2_BUILD)/pgd_top/handoff $(LP_FIT_SIGNOFF)/pgd_top_sg2/parasitics \
	    --json flow/corner_rc.json --tcl flow/corner_rc.tcl

$(LP_CORNER_RC) &: scripts/corner_rc.py flow/corner_rc.json $(BUILD)/kit/setRC.tcl
	python3 scripts/corner_rc.py --layer-rc $(BUILD)/kit/setRC.tcl --scales flow/corner_rc.json --out $(LP_BUILD)/corner_rc

lp-corner-rc: $(LP_CORNER_RC)
