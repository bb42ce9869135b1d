source [file dirname [info script]]/checks/load.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)
suppress_message STA 1212

# ABSTRACT
# Each layer that the block draws on is blocked whole. Signals fill M1 to M7
# and the supply mesh M8 and M9, so no chip wire could cross the block anyway.
if {$view eq "abstract"} {
  read_db $build/final/pdec.odb
  write_abstract_lef -bloat_occupied_layers $views/pdec.lef
  exit
}

# TIMING MODEL
read_design $build/final/pdec.odb [string toupper $view]
read_parasitics $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name pdec_$view -cell_name pdec $views/pdec_$view.lib
