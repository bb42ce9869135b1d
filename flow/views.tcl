source [file dirname [info script]]/checks/load.tcl
set database $::env(VIEWS_ODB)
set view $::env(VIEW)
set output $::env(VIEWS_OUT)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# ABSTRACT
# Each layer that the block draws on is blocked whole. Signals fill M1 to M7
# and the supply M7 to M9, so no chip wire could cross the block anyway.
if {$view eq "abstract"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# NETLIST
# Taps, decaps and fillers have no logic view.
if {$view eq "netlist"} {
  read_db $database
  write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $output
  exit
}

# TIMING MODEL
read_design $database [string toupper $view]
puts "views: [read_parasitics $::env(VIEWS_SPEF)]"
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name pdec_$view -cell_name pdec $output
