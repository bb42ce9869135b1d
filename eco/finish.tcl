set eco $::env(ECO_DIR)
set final $eco/final
set reports $eco/reports
file mkdir $final $reports
set_thread_count $::env(THREADS)

read_db $eco/1_straps.odb
set block [ord::get_db_block]

# SUPPLY CONNECTION
# The platform gives M8 and M9 no resistance, which stops the grid check
# (PSM-0021). They take the extraction rules' sheet resistance.
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE, DEF AND NETLIST
write_db $final/pdec.odb
write_def $final/pdec.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final/pdec.v

# NO ROUTER CHECK
# The stage once ran the detailed router's checker (drt::check_drc) over a
# window around the new straps. On the sixth routing (1.48 million vias,
# 300,000 instances with fill) the checker's region query of the whole block
# was killed out of memory at 39.8 and 43.8 GB, before it reached the window,
# on a machine of 47 GB. The straps are laid legal by construction in
# supply_straps.py (spacing and end-of-line tables from the technology LEF,
# against every shape of another net on M7 to M9), and the sign-off run of
# this level checks the GDS with the DRC deck and the routed database with its
# routing check. Those two are the stage's judges.
set listing [open $eco/1_straps.shapes]
set count 0
while {[gets $listing line] >= 0} { incr count }
close $listing
puts "eco: $count supply shapes added; DRC and routing are judged by the sign-off run of this level"
