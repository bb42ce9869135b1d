set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
set final $build/final
file mkdir $reports $final
set_thread_count $::env(THREADS)
suppress_message STA 1212

# The post-route ECO's database, or the routed one with ROUTE_ECO=0.
read_db $build/[expr {[info exists ::env(FINISH_ODB)] ? $::env(FINISH_ODB) : "6_route.odb"}]

# SUPPLY PINS
# The ECO's reroute reads the design back from DEF, which holds no global
# connection rules, so they are declared again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# global_connect skips dont_touch cells (ODB-0383), which left the supply
# pins of the tree's delay and skew buffers on no net. They are freed for
# the connection only. Their rails are drawn, so no wire changes.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "supply pins on no net: $open_pins"
if {$open_pins > 0} {
  error "finish: $open_pins supply pins are on no net"
}

# SCAN PROPERTIES
# The reroute's DEF keeps no block properties, so the scan strip edges that
# the chain check reads are taken from the routed database.
set block [ord::get_db_block]
if {[odb::dbStringProperty_find $block scan_strip_edges] eq "NULL"} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build/6_route.odb
  set edges [odb::dbStringProperty_find [[$routed getChip] getBlock] scan_strip_edges]
  if {$edges eq "NULL"} {
    error "finish: 6_route.odb has no scan_strip_edges property"
  }
  odb::dbStringProperty_create $block scan_strip_edges [$edges getValue]
  odb::dbDatabase_destroy $routed
}

# PLACEMENT CHECK
# Decaps and fillers went in before detailed routing, so no gap is left.
check_placement -verbose

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
# Taps, decaps and fillers have no logic view, so they are left out of the
# netlist that the scan shift simulation reads.
write_db $final/pdec.odb
write_def $final/pdec.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final/pdec.v

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_*_@_nldm_220122.lib.gz SIMPLE_*_@_nldm_211120.lib.gz
                   AO_*_@_nldm_211120.lib.gz OA_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $tag] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# PARASITICS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/pdec.spef
read_spef -corner slow $final/pdec.spef
read_spef -corner fast $final/pdec.spef

# TIMING
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
group_path -name scan_enable -from [get_ports scan_en]
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_clock_skew > $reports/7_final_skew.rpt
report_design_area

# POWER GRID
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). They take the extraction rules' sheet resistance. The grid is
# fed here at its M9 pins, so the figure is only a check of the connection
# and not the bump-fed drop that sign-off reports.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner slow
}

# PICTURE
# Supply nets and the layers above M4 are hidden, so that the cells
# and the signal wiring show.
set hidden {Nets/Power Nets/Ground}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options $final/pdec_large.png
