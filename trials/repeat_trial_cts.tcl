# Trial, not a stage of the flow: the clock tree stage's second step (flow/cts.tcl with CTS_STEP=repair) as the
# flow runs it, with the database also written just before the step's optimize_mirroring. Two release runs of the
# same commit wrote equal databases through the clock tree's first step (4_1_tree.odb) and differed in 4_cts.odb
# only in the orientation of a few cells; this trial gives the database on which optimize_mirroring starts, so
# that trials/repeat_trial_mirror.tcl can run that command alone, again and again, on the same input.
#
# Usage, from the project's root, with BUILD a scratch folder holding a copy of a run's 4_1_tree.odb and an empty
# reports/ folder (the step writes its reports there), and the variables that make exports to the flow's stages:
#   CTS_STEP=repair BUILD=<folder> openroad -no_init -no_splash -exit -threads N -log <folder>/trial.log \
#     trials/repeat_trial_cts.tcl
# Writes in BUILD: 4_cts_premirror.odb, and the step's own 4_cts.odb, 4_cts.v and reports.
rename optimize_mirroring flow_optimize_mirroring
proc optimize_mirroring {args} {
  write_db $::build/4_cts_premirror.odb
  puts "trial: database before optimize_mirroring written"
  flow_optimize_mirroring {*}$args
}
source flow/cts.tcl
