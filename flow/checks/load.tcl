set platform $::env(FLOW_HOME)/platforms/asap7

# Reads the database and one corner's Liberty (SS, TT or FF), with the
# macros' typical view at every corner.
proc read_design {database corner} {
  global platform
  if {![file exists $database]} {
    error "$database is missing"
  }
  read_db $database
  source $platform/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_*_${corner}_nldm_220122.lib.gz SIMPLE_*_${corner}_nldm_211120.lib.gz \
                     AO_*_${corner}_nldm_211120.lib.gz OA_*_${corner}_nldm_211120.lib.gz \
                     SEQ_*_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Reads the extracted SPEF, or estimates the wires of a database that is not
# routed yet when the caller asks for that by the word "estimate". Returns
# what was used, for the report. A negative run that planted cells in memory
# passes their count, since their nets cannot be in the SPEF.
proc read_parasitics {spef {planted 0}} {
  global platform
  if {$spef eq "estimate"} {
    source $platform/setRC.tcl
    set_wire_rc -signal -layers {M4 M5}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "parasitics estimated from placement"
  }
  if {![file exists $spef]} {
    error "$spef is missing"
  }
  read_spef $spef

  # A SPEF older than the database leaves nets without parasitics, which
  # would then time as ideal wires.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
      || $unannotated > $planted || $partial > $planted} {
    error "$spef does not cover the database: [string trim $annotation]"
  }
  return "parasitics extracted ([file tail $spef])"
}
