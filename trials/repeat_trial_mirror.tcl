# Trial, not a stage of the flow: optimize_mirroring alone on one database, as the clock tree stage runs it after
# its last legalization, written to a new database. Run on the same input in several fresh sessions, it shows
# whether the command gives the same orientations each time (trials/odb_compare.py compares the outputs).
#
# With MIRROR_SEED set, the session first takes 4,000 blocks of memory of random sizes (Tcl strings of 1 to 64 kB)
# and gives back a random half of them, so that the heap has holes of many sizes between held blocks and the
# database's objects are laid in other places, and in another order, than in a session that reads the database
# first. The database read is the same file; only where its objects sit in memory changes.
#
# Usage, from the project's root, with the variables that make exports to the flow's stages:
#   MIRROR_IN=<database> MIRROR_OUT=<database> [MIRROR_SEED=<n>] openroad -no_init -no_splash -exit -threads 1 \
#     trials/repeat_trial_mirror.tcl
source flow/lib.tcl
read_libraries
set held {}
if {[info exists ::env(MIRROR_SEED)]} {
  expr {srand($::env(MIRROR_SEED))}
  for {set i 0} {$i < 4000} {incr i} {
    lappend held [string repeat x [expr {1024 + int(rand() * 64512)}]]
  }
  set freed 0
  for {set i 0} {$i < 4000} {incr i} {
    if {rand() < 0.5} {
      lset held $i {}
      incr freed
    }
  }
  puts "trial: memory taken and given back with seed $::env(MIRROR_SEED), $freed of 4000 blocks given back"
}
read_db $::env(MIRROR_IN)
optimize_mirroring
write_db $::env(MIRROR_OUT)
