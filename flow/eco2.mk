# ECO 2 on the ECO 1 database: the round's patched sources synthesized with the release's script, the patch points,
# the patch applied and placed, the touched nets routed with the others held, and the final database, netlist,
# parasitics and GDS of the level

ECO2_BUILD ?= build/twinspot_dof_eco2

.PHONY: eco2-synth eco2-patch eco2 eco2-gds
eco2-synth: $(ECO2_BUILD)/1_synth.v
eco2-patch: $(ECO2_BUILD)/patch.tcl
eco2: $(ECO2_BUILD)/6_final.odb
# The level's sign-off reads its patched sources and their synthesis, which the layout itself does not need (its
# patch points come from the delta synthesis below), so the GDS target makes them too.
eco2-gds: $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/1_synth.v

eco2_run = $(1) > $(ECO2_BUILD)/logs/$(2).out 2>&1 || { tail -n 30 $(ECO2_BUILD)/logs/$(2).out; exit 1; }

ECO2_SYNTH_INPUTS := $(ECO2_RTL) flow/synth.tcl flow/abc.script flow/$(DESIGN)/setup.tcl $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO2_BUILD)/stamps/synth: $(ECO2_SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO2_SYNTH_INPUTS),'LANES=$(LANES)')

$(ECO2_BUILD)/1_synth.v: $(ECO2_BUILD)/stamps/synth
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	$(call eco2_run,BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" $(YOSYS) -q -l $(ECO2_BUILD)/logs/1_synth.log -c flow/synth.tcl,1_synth)
	@grep -A12 "^synthesized" $(ECO2_BUILD)/reports/1_synth_area.txt

# The ECO 1 database keeps release 1.0's cell names outside u_regs, but a synthesis of ECO 1's RTL numbers the gates
# of every unit anew. The patch points are therefore taken between release 1.0's netlist and a synthesis of the 1.0
# RTL with this round's patch alone, and the step fails if one of them is also a patch point of ECO 1.
ECO2_DELTA     := $(ECO2_BUILD)/delta
ECO2_DELTA_RTL := $(patsubst %,$(ECO2_DELTA)/%,$(RTL))

ECO2_DELTA_SOURCES := $(RTL) eco/eco2/rtl.patch flow/eco2.mk
$(ECO2_DELTA)/stamps/sources: $(ECO2_DELTA_SOURCES) FORCE
	$(call stamp,$(ECO2_DELTA_SOURCES),'$(RTL)')

$(ECO2_DELTA_RTL) &: $(ECO2_DELTA)/stamps/sources
	rm -rf $(ECO2_DELTA)/rtl $(ECO2_DELTA)/new
	mkdir -p $(ECO2_DELTA)/new/rtl
	cp $(RTL) $(ECO2_DELTA)/new/rtl
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO2_DELTA)/new -i $(CURDIR)/eco/eco2/rtl.patch
	mv $(ECO2_DELTA)/new/rtl $(ECO2_DELTA)/rtl
	rm -rf $(ECO2_DELTA)/new

ECO2_DELTA_SYNTH := $(ECO2_DELTA_RTL) flow/synth.tcl flow/abc.script flow/$(DESIGN)/setup.tcl $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO2_DELTA)/stamps/synth: $(ECO2_DELTA_SYNTH) FORCE
	$(call stamp,$(ECO2_DELTA_SYNTH),'LANES=$(LANES)')

$(ECO2_DELTA)/1_synth.v: $(ECO2_DELTA)/stamps/synth
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_DELTA)/reports
	$(call eco2_run,BUILD=$(ECO2_DELTA) RTL="$(ECO2_DELTA_RTL)" $(YOSYS) -q -l $(ECO2_BUILD)/logs/1_synth_delta.log \
	  -c flow/synth.tcl,1_synth_delta)

ECO2_PATCH_INPUTS := $(BUILD)/1_synth.v $(ECO2_DELTA)/1_synth.v $(ECO_BUILD)/patch.tcl scripts/eco_patch.py \
  $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO2_BUILD)/stamps/patch: $(ECO2_PATCH_INPUTS) FORCE
	$(call stamp,$(ECO2_PATCH_INPUTS),)

$(ECO2_BUILD)/patch.tcl: $(ECO2_BUILD)/stamps/patch
	$(call eco2_run,$(PYTHON) scripts/eco_patch.py --released $(BUILD)/1_synth.v --patched $(ECO2_DELTA)/1_synth.v \
	  --libs $(STD_LIBS_SS) --macro-libs $(SRAM_LIBS_SS) --prefix eco2 --work $(ECO2_BUILD)/compare --out $@,eco_patch)
	@tail -n 2 $(ECO2_BUILD)/logs/eco_patch.out
	@[ -s $(ECO_BUILD)/compare/patch_points.txt ] || { echo "eco2: no patch points of ECO 1 to compare"; rm -f $@; exit 1; }
	@sort $(ECO_BUILD)/compare/patch_points.txt > $(ECO2_BUILD)/compare/eco1_points.txt
	@shared=$$(sort $(ECO2_BUILD)/compare/patch_points.txt | comm -12 $(ECO2_BUILD)/compare/eco1_points.txt -); \
	if [ -n "$$shared" ]; then echo "eco2: patch points that ECO 1 also changed:" $$shared; rm -f $@; exit 1; fi

# the stage of ECO 1, with the ECO 1 database as its start
ECO2_STAGE_INPUTS := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/regions.tcl $(ECO2_BUILD)/patch.tcl flow/eco1.tcl flow/eco1_route.py \
  flow/eco_route.sh flow/eco_repair.sh \
  scripts/def_splice.py flow/eco1_finish.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
# The routing attempts and repair rounds are ECO 1's (trials X2 and X3).
# The port gates read the reset net, whose pins would pull them into the middle of the die, so nets of more than
# eight pins are left out of the new cells' starting places and their gates read the nearest net of the reset's
# buffer tree. Each new cell clears only the fill around itself (trial X1).
ECO2_SETTINGS := ECO_MEAN_PINS=8 ECO_CELL_WINDOWS=1
$(ECO2_BUILD)/stamps/eco: $(ECO2_STAGE_INPUTS) FORCE
	$(call stamp,$(ECO2_STAGE_INPUTS),'NUM_THREADS=$(NUM_THREADS)' '$(ECO2_SETTINGS)')

$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/stamps/eco
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	$(call eco2_run,ECO_BUILD=$(ECO2_BUILD) ECO_BASE=$(ECO_BUILD)/6_final.odb ECO_TAG=eco2 $(ECO2_SETTINGS) \
	  PATCH=$(ECO2_BUILD)/patch.tcl $(OPENROAD) -log $(ECO2_BUILD)/logs/6_1_patched.log flow/eco1.tcl,6_1_patched)
	@grep "^eco:" $(ECO2_BUILD)/logs/6_1_patched.out
	ECO_IN=$(ECO2_BUILD)/6_1_patched.def ECO_ROUTE=$(ECO2_BUILD)/touched_nets.txt ECO_RELEASE=1 \
	  ECO_CELLS=$(ECO2_BUILD)/cells.txt ECO_RELEASED=$(ECO2_BUILD)/released_nets.txt ECO_ROUTED=$(ECO2_BUILD)/routed_nets.txt \
	  ECO_OUT=$(ECO2_BUILD)/6_2_routed.def ECO_REPORT=$(ECO2_BUILD)/reports/6_2_route_drc.rpt flow/eco_route.sh $(ECO2_BUILD)
	@grep "^eco route:" $(ECO2_BUILD)/logs/6_2_route.out
	$(call eco2_run,$(PYTHON) scripts/def_splice.py --base $(ECO2_BUILD)/6_1_patched.def \
	  --routed $(ECO2_BUILD)/6_2_routed.def --nets $(ECO2_BUILD)/routed_nets.txt --out $(ECO2_BUILD)/6_2_spliced.def,6_2_splice)
	PYTHON=$(PYTHON) flow/eco_repair.sh $(ECO2_BUILD)
	cp $(ECO_BUILD)/regions.tcl $(ECO2_BUILD)/regions.tcl
	$(call eco2_run,ECO_BUILD=$(ECO2_BUILD) ECO_PORTS="pix_in_ready pix_out_valid pix_out_first pix_out_last" \
	  $(OPENROAD) -log $(ECO2_BUILD)/logs/6_final.log flow/eco1_finish.tcl,6_final)
	@cat $(ECO2_BUILD)/reports/6_final.txt

ECO2_GDS_INPUTS := $(ECO2_BUILD)/6_final.odb $(GDS_CELLS) $(GDS_LEFS) $(PLATFORM)/KLayout/asap7.lyt
$(ECO2_BUILD)/stamps/gds: $(ECO2_GDS_INPUTS) FORCE
	$(call stamp,$(ECO2_GDS_INPUTS),'GDS_ALLOW_EMPTY=fake.*')

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/stamps/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO2_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO2_BUILD)
	$(call eco2_run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO2_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO2_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@grep -E "ERROR|WARNING" $(ECO2_BUILD)/logs/6_gds.out || true

