# Constraints of one mode at one corner as the timer reads them
source flow/lib/kit.tcl
source flow/lib/liberty.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Corner with its parasitics
# The port budgets count from the register nearest the mean clock arrival, which moves with the
# corner, so each corner gets its own SDC from a session of its own on its extracted layout.
read_timing_liberty $corner [file join $views work liberty_${mode}_$corner]
read_db $::env(VIEWS_DB)
read_spef $views/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${design}_${mode}_$corner.sdc
