DESIGN      := twinspot_dof
LANES       ?= 2
NUM_THREADS ?= 12

BUILD    := build/$(DESIGN)
KIT      := build/kit
VIEWS    := build/views
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON   ?= python3

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

RTL    := $(sort $(wildcard rtl/*.sv))
MACROS := fakeram_256x128 fakeregfile_64x64

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan place ci-place image clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
ci-place: $(BUILD)/3_1_global.odb
image: $(BUILD)/3_place.png

clean:
	rm -rf $(BUILD) $(KIT)

# kit views, unpacked at run time
std_libs = $(foreach vt,LVT RVT SLVT,\
  $(KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(KIT)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SRAM views at each corner, written from the kit's typical view
VIEW_FILES := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lef $(foreach corner,ss tt ff,$(VIEWS)/$(macro)_$(corner).lib))
sram_libs = $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_$(1).lib)

$(VIEW_FILES) &: flow/views/make_sram_views.py
	$(PYTHON) flow/views/make_sram_views.py --platform $(PLATFORM) --out $(VIEWS)

export DESIGN LANES NUM_THREADS BUILD PLATFORM
export STD_LIBS_SS  := $(call std_libs,SS)
export STD_LIBS_FF  := $(call std_libs,FF)
export SRAM_LIBS_SS := $(call sram_libs,ss)
export SRAM_LIBS_FF := $(call sram_libs,ff)
export RTL
export SEQ_LIB := $(KIT)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

LIBS := $(STD_LIBS_SS) $(STD_LIBS_FF) $(SRAM_LIBS_SS) $(SRAM_LIBS_FF)
FLOW := flow/lib.tcl flow/$(DESIGN)/setup.tcl

# a stage's console output goes to its log folder, and its tail to the terminal when it fails
run = $(1) > $(BUILD)/logs/$(2).out 2>&1 || { tail -n 30 $(BUILD)/logs/$(2).out; exit 1; }

# A stage reruns when the hash of its inputs and settings changes, whatever the files' dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/abc.script flow/$(DESIGN)/setup.tcl $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(BUILD)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),'LANES=$(LANES)' '$(RTL)')

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run,$(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl,1_synth)
	@grep -A12 "^synthesized" $(BUILD)/reports/1_synth_area.txt

FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl \
  flow/$(DESIGN)/pdn.tcl \
  constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),'LANES=$(LANES)' 'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run,$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl,2_floorplan)
	@cat $(BUILD)/reports/2_floorplan.txt

GLOBAL_INPUTS := $(BUILD)/2_floorplan.odb flow/global_place.tcl flow/$(DESIGN)/pins.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/global: $(GLOBAL_INPUTS) FORCE
	$(call stamp,$(GLOBAL_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/3_1_global.odb: $(BUILD)/stamps/global
	$(call run,$(OPENROAD) -log $(BUILD)/logs/3_1_global.log flow/global_place.tcl,3_1_global)
	@cat $(BUILD)/reports/3_1_global.txt

PLACE_INPUTS := $(BUILD)/3_1_global.odb flow/place.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run,$(OPENROAD) -log $(BUILD)/logs/3_place.log flow/place.tcl,3_place)
	@cat $(BUILD)/reports/3_place.txt

.PHONY: tree cts global-route route
tree: $(BUILD)/4_1_tree.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb

TREE_INPUTS := $(BUILD)/3_place.odb flow/cts.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/tree: $(TREE_INPUTS) FORCE
	$(call stamp,$(TREE_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/4_1_tree.odb: $(BUILD)/stamps/tree
	$(call run,CTS_STEP=tree $(OPENROAD) -log $(BUILD)/logs/4_1_tree.log flow/cts.tcl,4_1_tree)
	@cat $(BUILD)/reports/4_1_tree.txt

CTS_INPUTS := $(BUILD)/4_1_tree.odb flow/cts.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call run,CTS_STEP=repair $(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/cts.tcl,4_cts)
	@cat $(BUILD)/reports/4_cts.txt

GRT_INPUTS := $(BUILD)/4_cts.odb flow/route.tcl flow/incremental.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/grt: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/grt
	$(call run,$(OPENROAD) -log $(BUILD)/logs/5_1_grt.log flow/route.tcl,5_1_grt)
	@cat $(BUILD)/reports/5_1_grt.txt

ROUTE_INPUTS := $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(call run,$(OPENROAD) -log $(BUILD)/logs/5_route.log flow/detail_route.tcl,5_route)
	@cat $(BUILD)/reports/5_route.txt

.PHONY: eco finish gds
eco: $(BUILD)/5_2_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# ECO: setup and hold repaired on the extracted wires, the changed cells legalized with the rest locked, and the
# design routed again from the global route's guides
CLOSURE_INPUTS := $(BUILD)/5_route.odb flow/eco.tcl flow/incremental.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/eco: $(CLOSURE_INPUTS) FORCE
	$(call stamp,$(CLOSURE_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/5_2_eco.odb: $(BUILD)/stamps/eco
	$(call run,$(OPENROAD) -log $(BUILD)/logs/5_2_eco.log flow/eco.tcl,5_2_eco)
	@cat $(BUILD)/reports/5_2_eco.txt

FINISH_INPUTS := $(BUILD)/5_2_eco.odb flow/finish.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(BUILD)/stamps/finish: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(BUILD)/6_final.odb: $(BUILD)/stamps/finish
	$(call run,$(OPENROAD) -log $(BUILD)/logs/6_final.log flow/finish.tcl,6_final)
	@cat $(BUILD)/reports/6_final.txt

# GDS: the DEF streamed by KLayout with the platform's technology and layer map, merged with the cells' GDS. The
# SRAM models have no layout of their own and stay empty cells. The technology file's LEF paths count from the
# DEF's folder, so it is written there.
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
GDS_INPUTS := $(BUILD)/6_final.odb $(GDS_CELLS) $(GDS_LEFS) $(PLATFORM)/KLayout/asap7.lyt

$(BUILD)/stamps/gds: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),'GDS_ALLOW_EMPTY=fake.*')

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	$(call run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@grep -E "ERROR|WARNING" $(BUILD)/logs/6_gds.out || true

# layout picture, cells coloured by unit
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(BUILD)/reports/3_place_cells.txt $@

# picture of the final layout, drawn from the GDS with the kit's layer colours
.PHONY: layout-image
layout-image: $(BUILD)/6_final.png
$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/6_final.gds $(PLATFORM)/KLayout/asap7.lyp $@

include flow/checks.mk
include flow/handoff.mk
include flow/eco_sources.mk
include flow/eco1.mk
include flow/eco2.mk

# ECO 2's final GDS drawn with its signal metals, as layout-image draws release 1.0's (here, after the ECO makefiles,
# and not in flow/eco2.mk, which the ECO 2 stage's stamps read)
.PHONY: eco2-layout-image
eco2-layout-image: $(ECO2_BUILD)/6_final.png
$(ECO2_BUILD)/6_final.png: $(ECO2_BUILD)/6_final.gds flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $(PLATFORM)/KLayout/asap7.lyp $@
