set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set step $::env(PLACE_STEP)
set reports $build/reports
file mkdir $reports $build/place
set_thread_count $::env(THREADS)

# DATABASE
# Placement runs in two sessions, because the scan stitch works on the
# database between them: global placement, then repair and legalisation.
if {$step eq "global"} {
  read_db $build/3_pdn.odb
} else {
  read_db $build/4_2_scan.odb
}

# LIBRARIES
# Setup is judged at the slow corner, where the SDC's derates and
# uncertainty apply.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_*_SS_nldm_220122.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz
                 AO_*_SS_nldm_211120.lib.gz OA_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc $::env(FLOW_SDC)


# WIRES
# Clock nets are estimated on M5 rather than the platform's average of
# 51 ohm/um, and data nets on M4 and M5, where the long nets of this die run.
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# GLOBAL PLACEMENT
# The buffers that ABC left are taken out, because the placer's own repair
# rebuffers every net from its placed length. The ports get their buffers
# first, so that each port drives or loads one cell.
# WINDOW FENCES
# Each hybrid decoder's window word (256 flops) takes its D pins from the
# stream FIFO head, and the placer left it there, spread over 60 um of the
# die's height and up to 80 um from the decoder's read position. The byte
# shift followed the word, so the read position's select crossed to it and
# the shifted front came back to the run header decode: the index
# decoder's run_left read -99.2 ps at placement, 240 ps of it in the
# select's buffers. A fence beside each decoder's read position keeps the
# word, and with it the shift, near the logic that reads it. Boxes in um:
# name, pattern of the word's flops, x0 y0 x1 y1.
set window_fences {
  {index_window u_value_unpacker.index.window.stored_word*.word*_reg 262 3 276 16}
  {rep_window   u_rep_decoder.window.stored_word*.word*_reg          138 55 152 68}
  {def_window   u_def_decoder.window.stored_word*.word*_reg          160 58 174 71}
}

proc fence_windows {fences} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach fence $fences {
    lassign $fence name pattern x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts "fence $name $members flops in $x0 $y0 $x1 $y1"
    if {$members != 256} {
      error "fence $name: $members flops match $pattern, not 256"
    }
  }
}

if {$step eq "global"} {
  fence_windows $window_fences
  remove_buffers
  buffer_ports -inputs -outputs
  global_placement -timing_driven -density 0.60
  write_db $build/4_1_global.odb
  exit
}

# REPAIR
estimate_parasitics -placement
repair_design
report_design_area

# LEGALISATION
detailed_placement

# SETUP REPAIR
# Sizing and buffering on the placed netlist, so that placed timing is judged
# after the repair that the clock tree stage would otherwise do first.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 200
detailed_placement

# A second pass with pin swaps and a 10 ps margin takes the paths that the
# first left (-51 ps to -24 ps on the RTL of 08:50).
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 400
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
# Paths from scan_en are reported as a group of their own, apart from the
# functional paths, since the flow SDC gives them ten cycles.
group_path -name scan_enable -from [get_ports scan_en]
estimate_parasitics -placement
report_tns
report_worst_slack -max
foreach group {clk scan_enable} {
  report_checks -path_delay max -path_group $group -format end -group_path_count 5
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

write_db $build/4_place.odb

# CONGESTION
# Global routing here only measures the congestion of the placement. Its
# routes are not kept.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt

# PICTURE
# Supply nets and the layers above M2 are hidden. The picture is drawn large
# enough for single cells to show, and make shrinks it.
set hidden {Nets/Power Nets/Ground}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options $build/place/4_place_large.png
