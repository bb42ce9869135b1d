namespace eval scan_order {
  variable buffer_re {^(BUF|HB)\S*_ASAP7_75t_(L|R|SL)$}
  variable flop_re {^SDFH\S*_ASAP7_75t_(L|R|SL)$}

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # scan inputs reached from net through buffers
  proc si_loads {net} {
    variable buffer_re
    variable flop_re
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $flop_re $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp $buffer_re $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[si_loads $out]
        }
      }
    }
    return $found
  }

  # chain k in its present order, and its output buffer
  proc trace {block k} {
    variable buffer_re
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan_order: scan_in\[$k\] has no net"
    }
    set loads [si_loads [$bterm getNet]]
    if {[llength $loads] != 1} {
      error "scan_order: scan_in\[$k\] reaches [llength $loads] scan inputs"
    }
    set flops {}
    set seen {}
    while {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[dict exists $seen [$inst getName]]} {
        error "scan_order: chain $k loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan_order: [$inst getName] has no QN net"
      }
      set loads [si_loads $net]
    }
    if {[llength $loads] > 1} {
      error "scan_order: chain $k forks after [[lindex $flops end] getName]"
    }
    set out_bterm [$block findBTerm "scan_out\[$k\]"]
    set out_net [$out_bterm getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $buffer_re [[[$driver getInst] getMaster] getName]]} {
      error "scan_order: scan_out\[$k\] is not driven by a buffer"
    }
    return [list $flops [$driver getInst]]
  }

  # buffers left driving nothing
  proc sweep {block net} {
    variable buffer_re
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp $buffer_re [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    $driver disconnect
    odb::dbNet_destroy $net
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    incr ::scan_order::swept
    sweep $block $input
  }

  # greedy nearest-neighbour order of {x y ...} items from (x, y)
  proc nearest_path {items x y} {
    set path {}
    while {[llength $items]} {
      set best 0
      set best_distance -1
      set index 0
      foreach item $items {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      lappend path $item
      lassign $item x y
    }
    return $path
  }

  proc length {flops} {
    set total 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
      lassign [center $a] ax ay
      lassign [center $b] bx by
      incr total [expr {abs($ax - $bx) + abs($ay - $by)}]
    }
    return $total
  }

  proc run {band_ps} {
    variable swept 0
    set isolated 0
    set block [ord::get_db_block]
    set isolate_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set units [$block getDefUnits]

    # FF arrival of each register (ps)
    set arrival {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners fast] * 1e12}]
    }

    set up_before 0
    set up_after 0
    set worst_before 0.0
    set worst_after 0.0
    set length_before 0
    set length_after 0
    for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
      lassign [trace $block $k] flops out_buffer
      set first_si [[lindex $flops 0] findITerm SI]
      set source [$first_si getNet]

      # LEAVES
      set leaves {}
      foreach inst $flops {
        set name [$inst getName]
        if {![dict exists $arrival $name]} {
          error "scan_order: $name has no clock arrival"
        }
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        dict lappend leaves [$leaf getName] $inst
      }
      set records {}
      dict for {leaf members} $leaves {
        set times [lmap inst $members {dict get $arrival [$inst getName]}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set xs [lmap inst $members {lindex [center $inst] 0}]
        set ys [lmap inst $members {lindex [center $inst] 1}]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend records [list $leaf $mean $cx $cy $members]
      }

      # ORDER
      # Leaves go in bands of falling FF arrival, so that no step goes to a
      # leaf clocked more than one band later. Within a band the leaves, and
      # within a leaf the registers, are taken nearest first.
      set latest [tcl::mathfunc::max {*}[lmap record $records {lindex $record 1}]]
      set bands {}
      foreach record $records {
        dict lappend bands [expr {int(($latest - [lindex $record 1]) / $band_ps)}] $record
      }
      set ordered {}
      lassign [center [lindex $flops 0]] x y
      foreach band [lsort -integer [dict keys $bands]] {
        set leaves_left [lmap record [dict get $bands $band] {list [lindex $record 2] [lindex $record 3] [lindex $record 4]}]
        foreach leaf [nearest_path $leaves_left $x $y] {
          set members [lmap inst [lindex $leaf 2] {list {*}[center $inst] $inst}]
          foreach member [nearest_path $members $x $y] {
            lappend ordered [lindex $member 2]
            lassign $member x y
          }
        }
      }
      if {[llength $ordered] != [llength $flops]} {
        error "scan_order: chain $k lost registers"
      }

      foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        set step [expr {[dict get $arrival [$b getName]] - [dict get $arrival [$a getName]]}]
        if {$step > 5.0} { incr up_before }
        set worst_before [expr {max($worst_before, $step)}]
      }
      foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
        set step [expr {[dict get $arrival [$b getName]] - [dict get $arrival [$a getName]]}]
        if {$step > 5.0} { incr up_after }
        set worst_after [expr {max($worst_after, $step)}]
      }
      set before [length $flops]
      set after [length $ordered]
      incr length_before $before
      incr length_after $after

      # RESTITCH
      set old_nets {}
      foreach inst $ordered {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
      }
      set out_a [$out_buffer findITerm A]
      lappend old_nets [$out_a getNet]
      $out_a disconnect
      # A step longer than ::scan_order_isolate um gets a buffer beside the
      # launching register, so that its wire does not load the functional
      # fanout.
      set previous ""
      foreach inst $ordered {
        if {$previous ne ""} {
          lassign [center $previous] ax ay
          lassign [center $inst] bx by
          if {abs($ax - $bx) + abs($ay - $by) > $::scan_order_isolate * $units} {
            set name scan_isolate_[incr isolated]
            set buffer [odb::dbInst_create $block $isolate_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $buffer setLocation $ax $ay
            $buffer setPlacementStatus PLACED
            set source $net
          }
        }
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        set previous $inst
      }
      $out_a connect $source
      lassign [center [lindex $ordered end]] x y
      $out_buffer setLocation $x $y
      foreach net [lsort -unique $old_nets] {
        sweep $block $net
      }
      puts [format "scan_order: chain %2d %5d registers on %3d leaves, %3d bands, length %.0f um (was %.0f um)" \
        $k [llength $ordered] [dict size $leaves] [dict size $bands] \
        [expr {double($after) / $units}] [expr {double($before) / $units}]]
    }
    if {$k == 0} {
      error "scan_order: no scan_in ports"
    }
    puts [format "scan_order: %d chains, steps to a clock over 5 ps later %d (was %d), latest step %.1f ps (was %.1f), length %.0f um (was %.0f um), %d buffers swept, %d isolation buffers" \
      $k $up_after $up_before $worst_after $worst_before [expr {double($length_after) / $units}] [expr {double($length_before) / $units}] $swept $isolated]
  }
}

::scan_order::run $::scan_order_band
