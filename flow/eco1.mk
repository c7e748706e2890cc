# ECO 1 on the release 1.0 database: the patched sources synthesized with the release's script, the patch points
# from the two netlists, the patch applied and placed, the touched nets routed with the others held, and the final
# database, netlist, parasitics and GDS of the level

.PHONY: eco1-synth eco1-patch eco1 eco1-gds eco1-picture
eco1-synth: $(ECO_BUILD)/1_synth.v
eco1-patch: $(ECO_BUILD)/patch.tcl
eco1: $(ECO_BUILD)/6_final.odb
eco1-gds: $(ECO_BUILD)/6_final.gds

eco_run = $(1) > $(ECO_BUILD)/logs/$(2).out 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(2).out; exit 1; }

ECO_SYNTH_INPUTS := $(ECO_RTL) flow/synth.tcl flow/abc.script flow/$(DESIGN)/setup.tcl $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO_BUILD)/stamps/synth: $(ECO_SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS),'LANES=$(LANES)')

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call eco_run,BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl,1_synth)
	@grep -A12 "^synthesized" $(ECO_BUILD)/reports/1_synth_area.txt

ECO_PATCH_INPUTS := $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v scripts/eco_patch.py $(STD_LIBS_SS) $(SRAM_LIBS_SS)
$(ECO_BUILD)/stamps/patch: $(ECO_PATCH_INPUTS) FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/stamps/patch
	$(call eco_run,$(PYTHON) scripts/eco_patch.py --released $(BUILD)/1_synth.v --patched $(ECO_BUILD)/1_synth.v \
	  --libs $(STD_LIBS_SS) --macro-libs $(SRAM_LIBS_SS) --work $(ECO_BUILD)/compare --out $@,eco_patch)
	@tail -n 2 $(ECO_BUILD)/logs/eco_patch.out

# The patch and placement run on the release database, the routing in a scratch session read from the patched
# DEF with every other net's wiring FIXED, and the final database is read from the patched DEF with the routed
# nets' wiring spliced in. Where the routing leaves violations, up to three repair rounds route again the signal
# nets that the router's reports name, with every other net held the same way, and a round is kept only if it
# leaves fewer (flow/eco_repair.sh). A held net on whose pin the router stops with DRT-1231 is routed too in
# another attempt (flow/eco_route.sh; trial X3 at 3 threads stopped so, R5 at 12 did not).
ECO1_INPUTS := $(BUILD)/6_final.odb $(BUILD)/regions.tcl $(ECO_BUILD)/patch.tcl flow/eco1.tcl flow/eco1_route.py \
  flow/eco_route.sh flow/eco_repair.sh \
  scripts/def_splice.py flow/eco1_finish.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc $(FLOW) $(LIBS)
$(ECO_BUILD)/stamps/eco: $(ECO1_INPUTS) FORCE
	$(call stamp,$(ECO1_INPUTS),'NUM_THREADS=$(NUM_THREADS)')

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call eco_run,ECO_BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)/6_final.odb ECO_TAG=eco1 PATCH=$(ECO_BUILD)/patch.tcl \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/6_1_patched.log flow/eco1.tcl,6_1_patched)
	@grep "^eco:" $(ECO_BUILD)/logs/6_1_patched.out
	ECO_IN=$(ECO_BUILD)/6_1_patched.def ECO_ROUTE=$(ECO_BUILD)/touched_nets.txt ECO_RELEASE=1 \
	  ECO_CELLS=$(ECO_BUILD)/cells.txt ECO_RELEASED=$(ECO_BUILD)/released_nets.txt ECO_ROUTED=$(ECO_BUILD)/routed_nets.txt \
	  ECO_OUT=$(ECO_BUILD)/6_2_routed.def ECO_REPORT=$(ECO_BUILD)/reports/6_2_route_drc.rpt \
	  flow/eco_route.sh $(ECO_BUILD)
	@grep "^eco route:" $(ECO_BUILD)/logs/6_2_route.out
	$(call eco_run,$(PYTHON) scripts/def_splice.py --base $(ECO_BUILD)/6_1_patched.def \
	  --routed $(ECO_BUILD)/6_2_routed.def --nets $(ECO_BUILD)/routed_nets.txt --out $(ECO_BUILD)/6_2_spliced.def,6_2_splice)
	PYTHON=$(PYTHON) flow/eco_repair.sh $(ECO_BUILD)
	cp $(BUILD)/regions.tcl $(ECO_BUILD)/regions.tcl
	$(call eco_run,ECO_BUILD=$(ECO_BUILD) ECO_PORTS="axi_awready axi_wready" \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/6_final.log flow/eco1_finish.tcl,6_final)
	@cat $(ECO_BUILD)/reports/6_final.txt

ECO1_GDS_INPUTS := $(ECO_BUILD)/6_final.odb $(GDS_CELLS) $(GDS_LEFS) $(PLATFORM)/KLayout/asap7.lyt
$(ECO_BUILD)/stamps/gds: $(ECO1_GDS_INPUTS) FORCE
	$(call stamp,$(ECO1_GDS_INPUTS),'GDS_ALLOW_EMPTY=fake.*')

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_BUILD)
	$(call eco_run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@grep -E "ERROR|WARNING" $(ECO_BUILD)/logs/6_gds.out || true

# The ECO's window of the final layout for the run record: the routed nets by layer over the held wiring, and the
# added cells.
ECO_WINDOW := 84,88,140,114
eco1-picture: $(ECO_BUILD)/eco_window.png
$(ECO_BUILD)/eco_window.png: $(ECO_BUILD)/6_final.odb flow/eco1_picture.py
	nets=$(ECO_BUILD)/routed_nets.txt; \
	cmp -s $(ECO_BUILD)/6_2_spliced.def $(ECO_BUILD)/6_3_spliced.def || nets=$$nets,$(ECO_BUILD)/repaired_nets.txt; \
	PLATFORM=$(PLATFORM) openroad -python -no_splash -exit flow/eco1_picture.py dump $(ECO_BUILD)/6_final.def $$nets \
	  $(ECO_BUILD)/cells.txt $(ECO_WINDOW) $(ECO_BUILD)/eco_window.tsv > $(ECO_BUILD)/logs/eco_window.out 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/eco_window.out; exit 1; }
	@grep "^eco1_picture:" $(ECO_BUILD)/logs/eco_window.out
	$(PYTHON_EXE) flow/eco1_picture.py draw $(ECO_BUILD)/eco_window.tsv $@ 2400
