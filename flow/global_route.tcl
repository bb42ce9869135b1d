set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $build/5_cts.odb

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
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5

# CONSTRAINTS
# The port delays refer to the register nearest the mean clock arrival, which
# is only found once the clock nets have wire estimates. The estimate in turn
# needs a propagated clock, so the SDC is read twice.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
group_path -name scan_enable -from [get_ports scan_en]

# GLOBAL ROUTE
# Signals stay on M2 to M7, under the M8 and M9 mesh, and clocks on M4 to M7,
# as the tree was built for M5 wires. Clocks let down to M2 read 70 ps of
# skew at SS after global routing, against 54 ps on M4 to M7. At the
# placement's congestion check M2 and M3 were about 30% used and M4 to M7
# under 13%, so part of M2 and M3 is held back for pin access and the
# detailed router's detours, and a little of the upper layers. With 0.4 and
# 0.3 the first detailed routing pass left 39,175 violations, 80% of them on
# M2 (eolKeepOut, recheck, short), so more of M2 and M3 is held back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# The router stops with an error while any overflow is left, so that
# detailed routing never starts on a congested route.
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/6_congestion.rpt

# HOLD ON ROUTED WIRES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Hold is repaired at the clock tree stage and again by ECO on the routed
# database. A repair here needed 1,600 iterations and 3,200 buffers to mend
# 97% of the hold TNS (-13.1 ns), which took 20 to 60 minutes in two runs,
# and -max_iterations did not stop it.

# SETUP ON ROUTED WIRES
# The global routes read setup about 50 ps worse than the placement's
# estimate, so the worst paths are repaired again on them, with the cheap
# moves first on every failing endpoint. Slew is repaired with a margin of
# 20%, half the tree stage's, because the nets now have their global routes.
# The clock gates are freed for that step only.
repair_timing -setup -sequence vt_swap,sizeup -repair_tns 100 -max_passes 10 -skip_last_gasp -verbose
repair_timing -setup -repair_tns 0 -max_passes 50 -max_iterations 100 -skip_last_gasp -verbose
set gates [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch $gates
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_dont_touch $gates

# PORT HOLD
# The scan chain heads missed hold by up to 129 ps at SS after the tree.
source [file dirname [info script]]/port_hold.tcl
port_hold porthold_grt 15e-12
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_incremental.rpt
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The technology LEF gives no antenna rules and the kit has no diode, so the
# check is expected to come back clean and nothing is repaired.
check_antennas -report_file $reports/6_antenna_global.rpt

# DECAP
# Decap cells carry M1 obstructions, so they are placed before detailed
# routing, where the router sees them. Each gap takes the implant of its
# neighbours, so every Vt flavour is offered (DPL-0050 otherwise), and the
# narrow fillers close the gaps that no sum of decap widths fits (DPL-0002).
set decaps {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
  lappend decaps FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix DECAP $decaps
global_connect
check_placement -verbose

report_design_area
write_db $build/6_1_grt.odb
