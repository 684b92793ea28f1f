# ECO 1 on the released top: STATUS bit 3 (drained)
# The released rtl/ and tb/ stay as they are. The change is a pair of patches that apply to a copy,
# and every layout stage starts from the released top's routed database.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_RTL := $(patsubst $(RTL_DIR)/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

ECO1_SOURCES_KEY := $(call hash,$(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v)) $(ECO1_PATCHES),)

# patched copy of rtl/ and tb/
$(ECO1_DIR)/.sources.$(ECO1_SOURCES_KEY):
	@rm -rf $(ECO1_SRC) $(ECO1_DIR)/.sources.* && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	@touch $@

.PHONY: eco1-sources

eco1-sources: $(ECO1_DIR)/.sources.$(ECO1_SOURCES_KEY)
