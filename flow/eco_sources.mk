# ECO 1 sources, the release's RTL and bench with the round's patches applied

ECO_LEVEL := twinspot_dof_eco1
ECO_SRC   := build/$(ECO_LEVEL)/src
ECO_STAMP := build/$(ECO_LEVEL)/stamps/sources

# files that the RTL patch creates come in besides the release's
eco_created = $(filter rtl/%.sv,$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' eco/rtl.patch))
ECO_RTL := $(sort $(patsubst %,$(ECO_SRC)/%,$(RTL) $(eco_created)))
ECO_TB  := $(ECO_SRC)/tb/twinspot_dof_tb.sv
export ECO_RTL

.PHONY: eco-sources
eco-sources: $(ECO_RTL) $(ECO_TB)

ECO_SOURCE_INPUTS := $(RTL) tb/twinspot_dof_tb.sv eco/rtl.patch eco/tb.patch flow/eco_sources.mk
$(ECO_STAMP): $(ECO_SOURCE_INPUTS) FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),'$(RTL)')

# Each build starts from a fresh copy, and a hunk that needs fuzz fails it. The old copy goes first, so that
# nothing reads stale sources after a failed build.
$(ECO_RTL) $(ECO_TB) &: $(ECO_STAMP)
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/rtl $(ECO_SRC).new/tb
	cp $(RTL) $(ECO_SRC).new/rtl
	cp tb/twinspot_dof_tb.sv $(ECO_SRC).new/tb
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO_SRC).new -i $(CURDIR)/eco/rtl.patch
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO_SRC).new -i $(CURDIR)/eco/tb.patch
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# ECO 2 sources, ECO 1's with the second round's patches applied

ECO2_LEVEL := twinspot_dof_eco2
ECO2_SRC   := build/$(ECO2_LEVEL)/src
ECO2_STAMP := build/$(ECO2_LEVEL)/stamps/sources

eco2_created = $(filter rtl/%.sv,$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' eco/eco2/rtl.patch))
ECO2_RTL := $(sort $(patsubst $(ECO_SRC)/%,$(ECO2_SRC)/%,$(ECO_RTL)) $(patsubst %,$(ECO2_SRC)/%,$(eco2_created)))
ECO2_TB  := $(ECO2_SRC)/tb/twinspot_dof_tb.sv
export ECO2_RTL

.PHONY: eco2-sources
eco2-sources: $(ECO2_RTL) $(ECO2_TB)

ECO2_SOURCE_INPUTS := $(ECO_RTL) $(ECO_TB) eco/eco2/rtl.patch eco/eco2/tb.patch flow/eco_sources.mk
$(ECO2_STAMP): $(ECO2_SOURCE_INPUTS) FORCE
	$(call stamp,$(ECO2_SOURCE_INPUTS),'$(ECO_RTL)')

$(ECO2_RTL) $(ECO2_TB) &: $(ECO2_STAMP)
	rm -rf $(ECO2_SRC) $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new/rtl $(ECO2_SRC).new/tb
	cp $(ECO_RTL) $(ECO2_SRC).new/rtl
	cp $(ECO_TB) $(ECO2_SRC).new/tb
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO2_SRC).new -i $(CURDIR)/eco/eco2/rtl.patch
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO2_SRC).new -i $(CURDIR)/eco/eco2/tb.patch
	rm -rf $(ECO2_SRC)
	mv $(ECO2_SRC).new $(ECO2_SRC)

# The power runs of make signoff simulate each level's patched bench (flow/checks.mk comes before this file, so the
# prerequisites are added here).
power-ratios-eco1: $(ECO_TB)
power-ratios-eco2: $(ECO2_TB)
