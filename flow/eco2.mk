# ECO 2 on the ECO 1 database: the round's patched sources synthesized with the release's script, the patch points
# from the ECO 1 and ECO 2 netlists, the patch applied and placed, the touched nets routed with the others held, and
# the final database, netlist, parasitics and GDS of the level

ECO2_BUILD ?= build/twinspot_dof_eco2

.PHONY: eco2-synth eco2-patch eco2 eco2-gds
eco2-synth: $(ECO2_BUILD)/1_synth.v
eco2-patch: $(ECO2_BUILD)/patch.tcl
eco2: $(ECO2_BUILD)/6_final.odb
eco2-gds: $(ECO2_BUILD)/6_final.gds

eco2_run = $(1) > $(ECO2_BUILD)/logs/$(2).out 2>&1 || { tail -n 30 $(ECO2_BUILD)/logs/$(2).out; exit 1; }

ECO2_SYNTH_INPUTS := $(ECO2_RTL) flow/synth.tcl flow/abc.script flow/$(DESIGN)/setup.tcl $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO2_BUILD)/stamps/synth: $(ECO2_SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO2_SYNTH_INPUTS),'LANES=$(LANES)')

$(ECO2_BUILD)/1_synth.v: $(ECO2_BUILD)/stamps/synth
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	$(call eco2_run,BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" $(YOSYS) -q -l $(ECO2_BUILD)/logs/1_synth.log -c flow/synth.tcl,1_synth)
	@grep -A12 "^synthesized" $(ECO2_BUILD)/reports/1_synth_area.txt

ECO2_PATCH_INPUTS := $(ECO_BUILD)/1_synth.v $(ECO2_BUILD)/1_synth.v scripts/eco_patch.py $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO2_BUILD)/stamps/patch: $(ECO2_PATCH_INPUTS) FORCE
	$(call stamp,$(ECO2_PATCH_INPUTS),)

$(ECO2_BUILD)/patch.tcl: $(ECO2_BUILD)/stamps/patch
	$(call eco2_run,$(PYTHON) scripts/eco_patch.py --released $(ECO_BUILD)/1_synth.v --patched $(ECO2_BUILD)/1_synth.v \
	  --libs $(STD_LIBS_SS) --macro-libs $(SRAM_LIBS_SS) --prefix eco2 --work $(ECO2_BUILD)/compare --out $@,eco_patch)
	@tail -n 2 $(ECO2_BUILD)/logs/eco_patch.out
# the stage of ECO 1 with the ECO 1 database as its start
ECO2_STAGE_INPUTS := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/regions.tcl $(ECO2_BUILD)/patch.tcl flow/eco1.tcl flow/eco1_route.py \
  scripts/def_splice.py flow/eco1_finish.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(ECO2_BUILD)/stamps/eco: $(ECO2_STAGE_INPUTS) FORCE
	$(call stamp,$(ECO2_STAGE_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

eco2_violations = sed -n 's/^eco route: \([0-9]*\) router violations.*/\1/p' $(ECO2_BUILD)/logs/$(1).out

$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/stamps/eco
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	$(call eco2_run,ECO_BUILD=$(ECO2_BUILD) ECO_BASE=$(ECO_BUILD)/6_final.odb ECO_TAG=eco2 PATCH=$(ECO2_BUILD)/patch.tcl \
	  $(OPENROAD) -log $(ECO2_BUILD)/logs/6_1_patched.log flow/eco1.tcl,6_1_patched)
	@grep "^eco:" $(ECO2_BUILD)/logs/6_1_patched.out
	$(call eco2_run,ECO_IN=$(ECO2_BUILD)/6_1_patched.def ECO_ROUTE=$(ECO2_BUILD)/touched_nets.txt ECO_RELEASE=1 \
	  ECO_CELLS=$(ECO2_BUILD)/cells.txt ECO_RELEASED=$(ECO2_BUILD)/released_nets.txt ECO_ROUTED=$(ECO2_BUILD)/routed_nets.txt \
	  ECO_OUT=$(ECO2_BUILD)/6_2_routed.def ECO_REPORT=$(ECO2_BUILD)/reports/6_2_route_drc.rpt \
	  openroad -python -no_splash -exit flow/eco1_route.py,6_2_route)
	@grep "^eco route:" $(ECO2_BUILD)/logs/6_2_route.out
	$(call eco2_run,$(PYTHON) scripts/def_splice.py --base $(ECO2_BUILD)/6_1_patched.def \
	  --routed $(ECO2_BUILD)/6_2_routed.def --nets $(ECO2_BUILD)/routed_nets.txt --out $(ECO2_BUILD)/6_2_spliced.def,6_2_splice)
	cp $(ECO2_BUILD)/6_2_spliced.def $(ECO2_BUILD)/6_3_spliced.def
	routed=$$($(call eco2_violations,6_2_route)); \
	[ -n "$$routed" ] || { echo "eco: no violation count in the routing log"; exit 1; }; \
	if [ "$$routed" != 0 ]; then \
	  $(call eco2_run,ECO_IN=$(ECO2_BUILD)/6_2_spliced.def ECO_ROUTE= ECO_VIOLATIONS=$(ECO2_BUILD)/reports/6_2_route_drc.rpt \
	    ECO_ROUTED=$(ECO2_BUILD)/repaired_nets.txt ECO_OUT=$(ECO2_BUILD)/6_3_repaired.def \
	    ECO_REPORT=$(ECO2_BUILD)/reports/6_3_repair_drc.rpt openroad -python -no_splash -exit flow/eco1_route.py,6_3_repair); \
	  grep "^eco route:" $(ECO2_BUILD)/logs/6_3_repair.out; \
	  repaired=$$($(call eco2_violations,6_3_repair)); \
	  [ -n "$$repaired" ] || { echo "eco: no violation count in the repair log"; exit 1; }; \
	  if [ "$$repaired" -lt "$$routed" ]; then \
	    $(call eco2_run,$(PYTHON) scripts/def_splice.py --base $(ECO2_BUILD)/6_2_spliced.def \
	      --routed $(ECO2_BUILD)/6_3_repaired.def --nets $(ECO2_BUILD)/repaired_nets.txt \
	      --out $(ECO2_BUILD)/6_3_spliced.def,6_3_splice); \
	  fi; \
	fi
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

