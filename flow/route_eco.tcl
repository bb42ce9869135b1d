set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $build/6_route.odb
set block [ord::get_db_block]

# ECO_REROUTE=0 keeps every wire: only threshold swaps are made, and the
# edits that need new wires (SRAM tap stages, clock drivers, slew and hold
# buffers) are reported and left.
set reroute [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE)}]
puts "eco reroute: [expr {$reroute ? {allowed} : {not allowed, threshold swaps only}}]"

# The global router follows every edit from here, and gives guides to the
# nets that change, so that the routing stage can route them again with
# every other wire in place.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

source [file dirname [info script]]/route_eco_timing.tcl

# New nets are estimated on M4 and M5 until they are routed.
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# The routed database is extracted in a session of its own, because
# extraction drops the router's patches from the wires, and this session
# writes the database again.
read_spef_corners $build/6_2_eco_before.spef
flow_constraints
timing_summary "eco before:"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_2_eco_before_electrical.rpt

# SNAPSHOT
# Every cell's master and place, and every net's pins, are kept, so that the
# cells and nets that the repair touches can be found afterwards.
set before_cells {}
set before_fill {}
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set before_fill $place 1
  } else {
    dict set before_cells [$inst getName] $place
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# SRAM CLOCK TAPS
# A macro clock pin that arrives later than 40 ps before the registers' mean
# at FF loses delay stages from the end of its own chain, nearest the macro.
# The chain cells are dont_touch and are freed only for the edit.
set fast_mean [expr {[mean_clock_arrival clk fast] * 1.0}]
set target [expr {$fast_mean - 40.0}]
puts [format "sram taps: register mean %.1f ps at FF, target %.1f ps" $fast_mean $target]
proc fast_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival clk fast] * 1e12}]
}
set removed_stages 0
set edited_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [fast_arrival $pin]
    set error [expr {$arrival - $target}]

    # The chain: single-fanout delay stages above the macro's own buffers.
    set chain {}
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
      set up [$driver getInst]
      set up_net [[$up findITerm A] getNet]
      if {[string match clkdelay_* [$up getName]] && [llength [[$driver getNet] getITerms]] == 2} {
        lappend chain $up
      } elseif {![string match sramclk_* [$up getName]]} {
        break
      }
      set driver [$up_net getFirstOutput]
    }

    set trimmed 0
    if {!$reroute} {
      set chain {}
    }
    foreach stage $chain {
      set stage_delay [expr {[fast_arrival [get_pins [$stage getName]/Y]] - [fast_arrival [get_pins [$stage getName]/A]]}]
      if {$error < $stage_delay / 2.0} break
      set input_net [[$stage findITerm A] getNet]
      set output_net [[$stage findITerm Y] getNet]
      foreach term [$output_net getITerms] {
        if {[$term isInputSignal]} {
          set load $term
        }
      }
      set load_inst [$load getInst]
      $stage setDoNotTouch 0
      $load_inst setDoNotTouch 0
      $load disconnect
      $load connect $input_net
      lappend edited_nets [$input_net getName]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output_net
      $load_inst setDoNotTouch 1
      set error [expr {$error - $stage_delay}]
      incr trimmed
    }
    incr removed_stages $trimmed
    puts [format "sram tap %s/%s: %.1f ps at FF, %.1f ps before the mean, %d of %d stages removed" \
            [$inst getName] [[$iterm getMTerm] getName] $arrival [expr {$fast_mean - $arrival}] $trimmed [llength $chain]]
  }
}
puts "sram taps: $removed_stages delay stages removed"

# CLOCK SLEW
# Sign-off allows 60 ps at a clock pin at TT. A clock net with a pin over
# 55 ps on the extracted wires gets its driver one size up, because the
# tree's nets are dont_touch for every repair command, and the net is routed
# again with the other changed nets.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew_target 55.0
proc typical_slew {pin_name} {
  sta::redirect_string_begin
  report_slews -scenes typical [get_pins $pin_name]
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match value} [regexp -all -inline {:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [typical_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
  }
  if {$worst <= $clock_slew_target} continue
  set driver [$output getInst]
  if {!$reroute} {
    puts [format "clock slew %s: %.1f ps at TT, left (no reroute)" [$net getName] $worst]
    continue
  }
  set size [lsearch $clock_sizes [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $clock_sizes] - 1} {
    puts [format "clock slew %s: %.1f ps at TT, driver %s left as it is" [$net getName] $worst [[$driver getMaster] getName]]
    continue
  }
  set bigger [lindex $clock_sizes [expr {$size + 1}]]
  $driver setDoNotTouch 0
  $driver swapMaster [[ord::get_db] findMaster $bigger]
  $driver setDoNotTouch 1
  lappend edited_nets [$net getName] [[[$driver findITerm A] getNet] getName]
  incr upsized
  puts [format "clock slew %s: %.1f ps at TT, %s to %s" [$net getName] $worst [$driver getName] $bigger]
}
puts "clock slew: $upsized drivers upsized"

# The resizer refuses to start while nets edited outside it wait for new
# parasitics (EST-0104), and only a whole estimate clears them, so the
# extracted parasitics are read again over it.
if {[llength $edited_nets] > 0} {
  estimate_parasitics -placement
  read_spef_corners $build/6_2_eco_before.spef
}

# ELECTRICAL REPAIR
# Clock gates are dont_touch with the rest of the tree, and repair_design
# stops (RSZ-3006) when it meets one on an enable net. They are freed for
# the repair while every clock net is set dont_touch, so that the enables
# are buffered and the tree keeps its cells and wires.
#
# Unchanged nets keep their extracted parasitics and new or changed ones are
# estimated from placement. On a routed design rsz takes them from the
# global router instead, which this session has not loaded, and crashes in
# makeBufferedNetGroute, so the source is set here and repair_timing is
# kept from switching it.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_in_db
proc design_is_routed {args} {
  return 0
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend gates $inst
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
# Nothing is buffered while the extracted wires meet every slew and
# capacitance limit: repair_design estimates every net from placement here,
# and would add cells, and with them a reroute, for misses that the
# extraction does not show.
set electrical_misses 0
foreach corner $corners {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes $corner
  incr electrical_misses [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
}
if {$electrical_misses > 0 && $reroute} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
} elseif {$electrical_misses > 0} {
  puts "eco electrical: $electrical_misses slew or capacitance misses on the extracted wires, left (no reroute)"
} else {
  puts "eco electrical: no slew or capacitance miss on the extracted wires, repair_design not run"
}
foreach inst $gates {
  $inst setDoNotTouch 1
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# SETUP
# Threshold swaps only. The flavours share one footprint and pin layout, so a
# swapped cell keeps its place and wires, and nothing is rerouted for it.
# Hold is repaired after it.
repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_last_gasp -verbose

# The resizer's dont-use list bars the scan registers, so the registers at
# both ends of each path under 5 ps of setup slack are moved to SLVT here
# (flow/vt_swaps.tcl), while the hold slack at their pins stays at 3 ps or
# more. The parasitics
# of the swapped cells' nets are restored from the extraction between rounds,
# and those of nets edited above from placement.
source [file dirname [info script]]/vt_swaps.tcl
set ::hold_vt::refresh [list apply {{spef} {
  estimate_parasitics -placement
  read_spef_corners $spef
}} $build/6_2_eco_before.spef]
# Two rounds: the first makes nearly every swap (207 of 209 and 515 of 526
# on trial databases), and each round costs two full timing updates with
# the SPEF read again at every corner.
set register_swaps [setup_register_vt 5.0 3.0 2 "eco register swaps:"]
puts "eco register swaps: $register_swaps registers to SLVT"

# HOLD
# Sign-off reads the same extracted hold as the flow at FF, so the margin only
# covers the wires of nets that are routed again. While no cell has been
# added, removed or resized, hold is repaired to zero and a routed database
# that needs threshold swaps alone is not rerouted.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set reshaped 0
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before_cells $name] ||
      [footprint [lindex [dict get $before_cells $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    incr reshaped
  }
}
foreach name [dict keys $before_cells] {
  if {![dict exists $present $name]} {
    incr reshaped
  }
}
set hold_margin [expr {($reshaped > 0 || [llength $edited_nets] > 0) ? 5 : 0}]
puts "eco hold margin: $hold_margin ps, $reshaped cells added, removed or resized, [llength $edited_nets] nets edited"

# Threshold swaps first (flow/vt_swaps.tcl), which keep every wire; buffers
# only for what they leave. Setup through a swapped cell stays at 10 ps or
# more.
set hold_swaps [hold_vt_repair [expr {$hold_margin + 1.0}] 10.0 2 "eco hold swaps:"]
puts "eco hold swaps: $hold_swaps threshold swaps"
if {$reroute} {
  repair_timing -hold -hold_margin $hold_margin -verbose
} else {
  puts "eco hold: no buffers (no reroute)"
}

# SHIFT MODE
# Hold does not depend on the period, so a miss left under the shift SDC is
# on a scan path alone, and its repair cannot cost functional setup.
if {[shift_hold "eco repaired:" $hold_margin] && $reroute} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
flow_constraints
rename design_is_routed {}
rename design_is_routed_in_db design_is_routed

# LEGALISATION
# Only new and resized cells may move. Decaps and fillers come out first and
# go back into the gaps afterwards.
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[footprint [lindex [dict get $before_cells $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend placed $inst
}
remove_fillers

# The new cells cluster at the macro inputs and the busiest registers. When
# the locked neighbours leave no gap within the default reach, the search
# is widened once.
if {[catch {detailed_placement}]} {
  detailed_placement -max_displacement {2000 400}
}
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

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

# CHANGED CELLS AND NETS
# A net is routed again when its pins changed or one of its cells is new,
# moved or resized. Its old wires go, and the global router gives it new
# guides.
set moved {}
set counts {new 0 resized 0 moved 0 fill 0 swapped 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {$fill && [dict exists $before_fill $now]} continue
  if {!$fill && [dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
  if {!$fill && [dict exists $before_cells $name]} {
    set was [dict get $before_cells $name]
    if {[lrange $was 1 end] eq [lrange $now 1 end] && [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]} {
      dict incr counts swapped
      continue
    }
  }
  if {$fill} {
    dict incr counts fill
    continue
  } elseif {![dict exists $before_cells $name]} {
    dict incr counts new
  } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $now 0]} {
    dict incr counts resized
  } else {
    dict incr counts moved
  }
  lappend moved $inst
}

set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set nets_file [open $build/6_2_1_eco_nets.txt w]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $nets_file $name
}
close $nets_file
global_route -end_incremental
set unguided 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "eco: $name has no guide"
    incr unguided
  }
}
puts "eco cells: [dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts swapped] threshold swaps, [dict get $counts fill] decap and filler placed again"
puts "eco nets: [dict size $changed] to reroute, $unguided without a guide"
if {$unguided > 0} {
  error "eco: $unguided changed nets have no guide"
}

# Timing with placement estimates on the new nets, before routing.
timing_summary "eco repaired:"

write_db $build/6_2_1_eco_place.odb
