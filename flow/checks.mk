# project checks, CI and sign-off

SIGNOFF     := signoff run signoff/$(DESIGN).toml
CHECK_SETTINGS := flow/lib.tcl flow/$(DESIGN)/setup.tcl flow/floorplan.tcl flow/global_place.tcl flow/place.tcl

.PHONY: views model-test cases-check function early check-floorplan report-placement power-ratios reset-xcheck \
  scan-shift check-faults placement-faults reset-xcheck-faults scan-shift-faults ci

views: $(VIEW_FILES)

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# the committed cases must be what the generator writes
cases-check:
	@mkdir -p $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j 4

early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $< --out build/signoff/early

check-floorplan: $(BUILD)/3_place.odb
	ODB=$< REGIONS=$(BUILD)/regions.tcl SETTINGS="$(CHECK_SETTINGS)" $(OPENROAD) scripts/check_floorplan.tcl

report-placement: $(BUILD)/3_place.odb
	ODB=$< REGIONS=$(BUILD)/regions.tcl $(OPENROAD) scripts/report_placement.tcl

power-ratios: $(BUILD)/1_synth.v $(VIEW_FILES)
	$(PYTHON) scripts/power_ratios.py --netlist $< --work $(BUILD)/power

reset-xcheck: $(BUILD)/1_synth.v
	$(PYTHON) scripts/reset_xcheck/run.py --netlist $< --work $(BUILD)/reset_xcheck

# on the global placement's netlist, where the chains are stitched, so that CI runs it beside detailed placement
scan-shift: $(BUILD)/3_1_global.odb
	$(PYTHON) scripts/scan_shift/run.py --odb $< --work $(BUILD)/scan_shift

check-faults: placement-faults reset-xcheck-faults scan-shift-faults

placement-faults: $(BUILD)/3_place.odb
	ODB=$< REGIONS=$(BUILD)/regions.tcl SETTINGS="$(CHECK_SETTINGS)" WORK_DIR=$(BUILD)/checks \
	  $(PYTHON) tests/checks/run_faults.py

reset-xcheck-faults: $(BUILD)/1_synth.v
	$(PYTHON) tests/checks/reset_xcheck_faults.py --netlist $< --work $(BUILD)/reset_xcheck_faults

# The broken chains are cut from the global placement's netlist, where the chains are complete, so that CI can
# run them beside detailed placement.
scan-shift-faults: $(BUILD)/3_1_global.odb
	@mkdir -p $(BUILD)/scan_shift_faults
	printf 'read_db %s\nwrite_verilog %s\n' $< $(BUILD)/scan_shift_faults/3_1_global.v \
	  > $(BUILD)/scan_shift_faults/write_netlist.tcl
	$(OPENROAD) $(BUILD)/scan_shift_faults/write_netlist.tcl
	$(PYTHON) tests/checks/scan_shift_faults.py --netlist $(BUILD)/scan_shift_faults/3_1_global.v \
	  --work $(BUILD)/scan_shift_faults

# ECO 1: function checks, which need only the sources
ECO_BUILD ?= build/twinspot_dof_eco1
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_eco1.toml

.PHONY: function-eco1

# The lock check is not applicable where the locked limits are absent, so it runs with checks that judge something.
function-eco1: eco-sources
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function_eco1 -j 4

# ECO 2: function checks
ECO2_BUILD ?= build/twinspot_dof_eco2
ECO2_SIGNOFF := signoff run signoff/$(DESIGN)_eco2.toml

.PHONY: function-eco2 early-eco1 early-eco2

function-eco2: eco2-sources
	$(ECO2_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function_eco2 -j 4

# The ECO levels are not placed in CI, so their constraints are checked early on their synthesized netlists.
early-eco1: $(ECO_BUILD)/1_synth.v
	$(ECO_SIGNOFF) --early $< --out build/signoff/early_eco1

early-eco2: $(ECO2_BUILD)/1_synth.v
	$(ECO2_SIGNOFF) --early $< --out build/signoff/early_eco2

# continuous integration, each step's verdict counted on the last line
# The three levels' function checks run one after another, so that global placement, the longest step, shares
# the cores with one of them at a time.
CI_STEPS := model-test cases-check function eco-sources function-eco1:function eco2-sources:eco-sources \
  function-eco2:function-eco1 synth eco1-synth:eco-sources early-eco1:eco1-synth eco2-synth:eco2-sources \
  early-eco2:eco2-synth reset-xcheck:synth reset-xcheck-faults:synth ci-place:synth scan-shift-faults:ci-place \
  scan-shift:ci-place place:ci-place early:place check-floorplan:place report-placement:place placement-faults:place
CI_MADE = synth=$(BUILD)/1_synth.v ci-place=$(BUILD)/3_1_global.odb place=$(BUILD)/3_place.odb \
  $(foreach file,$(ECO_RTL) $(ECO_TB),eco-sources=$(file)) $(foreach file,$(ECO2_RTL) $(ECO2_TB),eco2-sources=$(file)) \
  eco1-synth=$(ECO_BUILD)/1_synth.v eco2-synth=$(ECO2_BUILD)/1_synth.v

ci:
	CI_MADE="$(CI_MADE)" scripts/ci.sh $(CI_STEPS)

# the project's own checks on the final layout, for make signoff
.PHONY: signoff scan-shift-final reset-xcheck-final report-final power-ratios-final power-groups-final

scan-shift-final: $(BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift/run.py --netlist $(BUILD)/6_final.v --work $(BUILD)/scan_shift_final

reset-xcheck-final: $(BUILD)/6_final.odb
	$(PYTHON) scripts/reset_xcheck/run.py --netlist $(BUILD)/6_final.v --work $(BUILD)/reset_xcheck_final

report-final: $(BUILD)/6_final.odb
	ODB=$< REGIONS=$(BUILD)/regions.tcl $(OPENROAD) scripts/report_placement.tcl

power-ratios-final: $(BUILD)/6_final.odb $(VIEW_FILES)
	$(PYTHON) scripts/power_ratios.py --netlist $(BUILD)/6_final.v --spef $(BUILD)/6_final.spef \
	  --work $(BUILD)/power_final

# power by group from the window dumps that power-ratios-final left
power-groups-final: $(BUILD)/6_final.odb $(VIEW_FILES)
	$(PYTHON) scripts/power_groups.py --netlist $(BUILD)/6_final.v --spef $(BUILD)/6_final.spef \
	  --dumps $(BUILD)/power_final --work $(BUILD)/power_groups_final --out $(BUILD)/reports/power_groups.txt
	$(OPENROAD) -python scripts/inter_stage_nets.py $(BUILD)/6_final.odb $(BUILD)/6_final.spef \
	  > $(BUILD)/reports/inter_stage_nets.txt

# the same checks on the ECO's final layout, with the patched bench for the power runs
.PHONY: scan-shift-eco1 reset-xcheck-eco1 report-eco1 power-ratios-eco1

scan-shift-eco1: $(ECO_BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift/run.py --netlist $(ECO_BUILD)/6_final.v --work $(ECO_BUILD)/scan_shift_final

reset-xcheck-eco1: $(ECO_BUILD)/6_final.odb
	$(PYTHON) scripts/reset_xcheck/run.py --netlist $(ECO_BUILD)/6_final.v --work $(ECO_BUILD)/reset_xcheck_final

report-eco1: $(ECO_BUILD)/6_final.odb
	ODB=$< REGIONS=$(ECO_BUILD)/regions.tcl $(OPENROAD) scripts/report_placement.tcl

power-ratios-eco1: $(ECO_BUILD)/6_final.odb $(VIEW_FILES)
	$(PYTHON) scripts/power_ratios.py --design eco/design.json --netlist $(ECO_BUILD)/6_final.v \
	  --spef $(ECO_BUILD)/6_final.spef --work $(ECO_BUILD)/power_final

# the same checks on ECO 2's final layout
.PHONY: scan-shift-eco2 reset-xcheck-eco2 report-eco2 power-ratios-eco2

scan-shift-eco2: $(ECO2_BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift/run.py --netlist $(ECO2_BUILD)/6_final.v --work $(ECO2_BUILD)/scan_shift_final

reset-xcheck-eco2: $(ECO2_BUILD)/6_final.odb
	$(PYTHON) scripts/reset_xcheck/run.py --netlist $(ECO2_BUILD)/6_final.v --work $(ECO2_BUILD)/reset_xcheck_final

report-eco2: $(ECO2_BUILD)/6_final.odb
	ODB=$< REGIONS=$(ECO2_BUILD)/regions.tcl $(OPENROAD) scripts/report_placement.tcl

power-ratios-eco2: $(ECO2_BUILD)/6_final.odb $(VIEW_FILES)
	$(PYTHON) scripts/power_ratios.py --design eco/eco2/design.json --netlist $(ECO2_BUILD)/6_final.v \
	  --spef $(ECO2_BUILD)/6_final.spef --work $(ECO2_BUILD)/power_final

# every level: 1.0 to GDS, ECO 1 on its database and ECO 2 on ECO 1's, each level's sign-off run and the checks
# above
signoff:
	scripts/signoff.sh
