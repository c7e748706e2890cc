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

ECO_INPUTS := $(RTL) tb/twinspot_dof_tb.sv eco/rtl.patch eco/tb.patch flow/eco_sources.mk
$(ECO_STAMP): $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),'$(RTL)')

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
