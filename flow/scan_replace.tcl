# scan_replace crashes on ASAP7, so every plain flop is swapped for its SDFH
# twin by odb. SDFH gives the same QN = !D with SE low, and SI stays open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set refused {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^DFFASRHQNx1_} $master] && [string match *_reset_sync.* [$inst getName]]} {
    # a reset synchronizer clears at once and stays off the chains
    lappend unchained [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

# flops without a scan twin, latches and flops that were scan already
if {[llength $refused]} {
  error "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
puts "scan: $swapped flops replaced by their scan twins, [llength $unchained] reset synchronizer flops left off the chains"
