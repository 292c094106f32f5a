# one corner of OWN_DB for the timing checks, sourced from the project root

proc own_fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

set check $::env(OWN_CHECK)
set corner $::env(OWN_CORNER)
set database $::env(OWN_DB)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries of the corner, as the flow reads them
set libraries {}
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                  SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    own_fail $check "$library is missing"
  }
  read_liberty $library
}

if {![file exists $database]} {
  own_fail $check "$database is missing"
}
read_db $database

# sign-off constraints with the propagated tree, then the revision's own
# (OWN_SDC_EXTRA, such as constraints/b0.sdc), in their order
set ::clock_tree_built 1
source constraints/func.sdc
set constraints func.sdc
if {[info exists ::env(OWN_SDC_EXTRA)]} {
  foreach extra $::env(OWN_SDC_EXTRA) {
    if {![file exists $extra]} {
      own_fail $check "$extra is missing"
    }
    source $extra
    append constraints " + [file tail $extra]"
  }
}

# parasitics: the flow's SPEF where it is given, else extracted from the
# detailed routing, else estimated from placement with the flow's clock layer
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    own_fail $check "$spef is missing"
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from routing"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
