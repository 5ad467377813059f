# SPEED GRADE 2 (RELEASE 2.0)
# Release 1.2's function laid out anew at 125.50 MHz on the requalified kit, in build/sg2, by the
# stages of grade2.mk.
SG2_BUILD := $(BUILD)/sg2
SG2_PATCHES := $(wildcard eco/sg2_rtl.patch)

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

.PHONY: sg2-src
sg2-src: $(SG2_BUILD)/src/ready

$(eval $(call g2_release,sg2))
