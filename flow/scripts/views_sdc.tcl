# Constraints of one mode as the timer reads them
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(VIEWS_MODE)

# Slow corner with its parasitics
# The port budgets count from the register nearest the mean clock arrival, so the SDC is read
# on the extracted layout to name the same reference pins as sign-off's slow-corner run.
suppress_message STA 1212
foreach file [kit_liberty SS] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $views/${design}_SS.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${design}_$mode.sdc
