# hand-off views from a level's final database, each read back in a fresh session

STA := sta -no_init -no_splash -exit -threads $(NUM_THREADS)
ECO_BUILD ?= build/twinspot_dof_eco1
ECO2_BUILD ?= build/twinspot_dof_eco2

HANDOFF_1_0  := $(BUILD)/handoff
HANDOFF_ECO1 := $(ECO_BUILD)/handoff
HANDOFF_ECO2 := $(ECO2_BUILD)/handoff

handoff_spef  = $(foreach corner,ss tt ff,$(1)/$(DESIGN)_$(corner).spef)
handoff_sdc   = $(foreach mode,func shift,$(1)/$(DESIGN)_$(mode).sdc)
handoff_lib   = $(foreach corner,ss ff,$(1)/$(DESIGN)_$(corner).lib)
handoff_views = $(1)/$(DESIGN).gds $(1)/$(DESIGN).lef $(1)/$(DESIGN).v $(call handoff_spef,$(1)) \
  $(call handoff_sdc,$(1)) $(call handoff_lib,$(1))

# as run, with the level's own log folder
run_in = $(2) > $(1)/logs/$(3).out 2>&1 || { tail -n 30 $(1)/logs/$(3).out; exit 1; }

.PHONY: handoff handoff-check handoff-1.1 handoff-check-1.1 handoff-1.0 handoff-check-1.0

# release 1.2 (ECO 2), the block as delivered now
handoff: handoff-check

# releases 1.1 and 1.0
handoff-1.1: handoff-check-1.1
handoff-1.0: handoff-check-1.0

# One level's views and read-backs: $(1) the read-back target, $(2) the level's build folder, $(3) its hand-off
# folder, $(4) and $(5) the outputs that its Liberty must time from the rising edge of cfg_clk and of core_clk alone.
define handoff_level
$(3)/$(DESIGN).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so every corner takes the final stage's extraction.
$(call handoff_spef,$(3)): $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $(2)/6_final.spef $$@

$(3)/$(DESIGN).lef $(3)/$(DESIGN).v &: $(2)/6_final.odb flow/handoff_layout.tcl flow/lib.tcl
	@mkdir -p $(2)/logs
	$(call run_in,$(2),BUILD=$(2) HANDOFF=$(3) $(OPENROAD) -log $(2)/logs/handoff_layout.log flow/handoff_layout.tcl,handoff_layout)

$(call handoff_sdc,$(3)): $(3)/$(DESIGN)_%.sdc: $(2)/6_final.odb constraints/%.sdc flow/handoff_sdc.tcl $(FLOW) $(LIBS)
	@mkdir -p $(2)/logs
	$(call run_in,$(2),BUILD=$(2) HANDOFF=$(3) MODE=$$* $(OPENROAD) -log $(2)/logs/handoff_$$*_sdc.log flow/handoff_sdc.tcl,handoff_$$*_sdc)

$(call handoff_lib,$(3)): $(3)/$(DESIGN)_%.lib: $(2)/6_final.odb $(3)/$(DESIGN)_func.sdc flow/handoff_model.tcl \
  $(FLOW) $(LIBS)
	@mkdir -p $(2)/logs
	$(call run_in,$(2),BUILD=$(2) HANDOFF=$(3) CORNER=$$* $(OPENROAD) -log $(2)/logs/handoff_$$*_model.log flow/handoff_model.tcl,handoff_$$*_model)

$(1): $(call handoff_views,$(3))
	BUILD=$(2) HANDOFF=$(3) $(OPENROAD) flow/handoff_check_lef.tcl
	cmp $(2)/6_final.gds $(3)/$(DESIGN).gds
	HANDOFF=$(3) VIEW=netlist CORNER=ss $(STA) flow/handoff_check.tcl
	$(foreach corner,ss ff,HANDOFF=$(3) VIEW=liberty CORNER=$(corner) $(STA) flow/handoff_check.tcl &&) true
	$(if $(4),$(foreach corner,ss ff,HANDOFF=$(3) VIEW=registered PORTS="$(4)" CLOCK=cfg_clk CORNER=$(corner) \
	  $(STA) flow/handoff_check.tcl &&) true)
	$(if $(5),$(foreach corner,ss ff,HANDOFF=$(3) VIEW=registered PORTS="$(5)" CLOCK=core_clk CORNER=$(corner) \
	  $(STA) flow/handoff_check.tcl &&) true)
	$(foreach mode,func shift,HANDOFF=$(3) VIEW=sdc MODE=$(mode) CORNER=ss $(STA) flow/handoff_check.tcl &&) true
	$(foreach corner,ss tt ff,HANDOFF=$(3) VIEW=spef CORNER=$(corner) $(STA) flow/handoff_check.tcl &&) true
endef

# ECO 1 registers the write readies, which 1.0 drove from the valids through logic, and ECO 2 gates the pixel
# readies and valids with the synchronized core reset.
$(eval $(call handoff_level,handoff-check,$(ECO2_BUILD),$(HANDOFF_ECO2),axi_awready axi_wready,\
  pix_in_ready pix_out_valid pix_out_first pix_out_last))
$(eval $(call handoff_level,handoff-check-1.1,$(ECO_BUILD),$(HANDOFF_ECO1),axi_awready axi_wready,))
$(eval $(call handoff_level,handoff-check-1.0,$(BUILD),$(HANDOFF_1_0),,))
