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
