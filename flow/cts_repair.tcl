set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $build/5_1_tree.odb

# LIBRARIES
# Setup is repaired at the slow corner and hold at both. The macros have only
# a typical view, which stands in at both corners.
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

# WIRES
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# CONSTRAINTS
# The port delays refer to the register nearest the mean clock arrival, which
# needs propagated clocks with wire estimates, so the SDC is read twice.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# SCAN ORDER
# Each chain keeps its registers and ports and is ordered anew, latest
# clock first, because most hold misses after the tree were QN-to-SI steps
# into a later-clocked register. Steps over 8 um get a buffer beside the
# launching register, so that the longer chain wires do not slow the
# functional paths.
set ::scan_order_band 10.0
set ::scan_order_isolate 8.0
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair works on the worst endpoint only (-repair_tns 0), because a
# pass over all 3,400 failing endpoints of the present RTL takes hours. It is
# bounded, since it stalls for hundreds of passes on a clock gate enable that
# sizing cannot mend. On the frozen RTL -max_passes alone did not stop it:
# after 150 passes its last phase ran for two hours at -52 ps without a gain,
# so that phase is skipped and the iterations are bounded too.
#
# Hold is repaired with a margin of 15 ps, for the gap between placed wire
# estimates and the extracted layout that sign-off times. Paths from input
# ports get their delay chains first.
group_path -name scan_enable -from [get_ports scan_en]

# ELECTRICAL REPAIR
# Design rules are repaired once the tree is in. The placement's wire
# estimate is on M4 and M5, but nets of 60 to 170 loads were routed largely
# on M2 and M3 and broke the 320 ps slew limit by up to 190 ps at SS. The
# slew margin of 40% covers that gap. A fanout limit of 32 was tried instead
# and buffered 1,309 nets, which raised the failing setup endpoints from
# 2,141 to 7,722. A limit of 80 leaves those paths alone and splits the
# placement buffers of 100 to 132 loads whose far pins still broke the slew
# limit after routing.
#
# The clock gates are dont_touch, which stops repair_design at their enable
# and test pins (RSZ-3006). They are freed for this step only. Their cells
# are all on the dont_use list, so they cannot be resized.
set gates [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch $gates
estimate_parasitics -placement
set_max_fanout 80 [current_design]
repair_design -slew_margin 40 -cap_margin 20 -verbose
set_dont_touch $gates

# SETUP
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_passes 150 -max_iterations 300 -skip_last_gasp -verbose

# USEFUL SKEW
# Capture registers with room on their own launch paths are clocked later,
# within the 50 ps skew target (2 ps kept back) and off the port paths. A
# BUFx2 stage is taken as 25 ps, its delay at SS with the wire to the
# register.
source [file dirname [info script]]/useful_skew.tcl
::useful_skew::run 4 5.0 25.0 3 48.0

# Every failing endpoint then gets the cheap moves, a faster Vt and a larger
# cell, which the worst-path pass above did not reach.
repair_timing -setup -sequence vt_swap,sizeup -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose

# REGISTER SWAPS
# The resizer's dont-use list bars the scan registers, so the registers at
# both ends of each path under 10 ps of setup slack are moved to SLVT here,
# while their hold slack stays at 5 ps or more. Swapped cells lose their
# nets' estimates, which are made again between rounds.
source [file dirname [info script]]/vt_swaps.tcl
set ::corners {slow fast}
set ::hold_vt::refresh {estimate_parasitics -placement}
setup_register_vt 10.0 5.0 3 "tree register swaps:"

# HOLD
source [file dirname [info script]]/port_hold.tcl
port_hold porthold_cts 15e-12
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -verbose

# LEGALISATION
# Hold buffers crowd the channels beside the macros. With the default reach
# of 500 sites and 100 rows (27 um each way), 17 of 3,312 found no site
# (DPL-0036), so the reach is doubled (in um), and doubled again if that
# still leaves a cell without a site.
if {[catch {detailed_placement -max_displacement {54 54}}]} {
  detailed_placement -max_displacement {110 110}
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_design_area

write_db $build/5_cts.odb
