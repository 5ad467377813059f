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
