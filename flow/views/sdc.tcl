source $::env(SCP_FLOW)/views/load.tcl
set mode $::env(SCP_MODE)
set dir $::env(SCP_VIEW_DIR)
load_corners {slow fast}
read_db $::env(SCP_VIEW_DB)
read_corner_spef slow
read_corner_spef fast

# budgets read before the tree, so that they count from the clock edge and
# name no register
source constraints/$mode.sdc
foreach file $::env(SCP_REVISION_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
set written $dir/logs/sdc_$mode.sdc
write_sdc -no_timestamp $written

# insertion delay to the registers' mean arrival
set ::clock_tree_built 1
foreach clock {core_clk hclk} {
  foreach corner {slow fast} {
    set insertion($clock,$corner) [mean_clock_arrival $clock $corner]
  }
}

# port budgets move from the mean arrival to the clock port, late delays at
# the slow corner's insertion and early ones at the fast corner's. anything
# on the block's own cells or pins is left out, since the top sees only the
# ports.
set in [open $written]
set text [regsub -all {\\\n\s*} [read $in] " "]
close $in
set out [open $dir/scp_$mode.sdc.partial w]
puts $out "# port delays count from the clock edge at the clock port's driving cell."
puts $out "# the mean clock arrival at the registers lies behind it by the insertion"
puts $out "# delay below (ps), which is added to input delays and taken from output"
puts $out "# delays"
foreach clock {core_clk hclk} {
  puts $out [format "#   %-8s  slow %6.1f  fast %6.1f" $clock $insertion($clock,slow) $insertion($clock,fast)]
}
set dropped {}
foreach line [split $text \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|set_timing_derate} $line]} {
    dict incr dropped [lindex [split $line] 0]
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*)$} $line -> command direction value rest]} {
    puts $out $line
    continue
  }
  regexp {get_clocks \{(\S+)\}} $rest -> clock
  if {[regexp { -(min|max) } $rest -> side]} {
    set sides $side
  } else {
    set sides {max min}
  }
  foreach side $sides {
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set shifted [expr {$value + $sign * $insertion($clock,$corner)}]
    set options $rest
    if {[llength $sides] > 1} {
      set options "-$side $rest"
    }
    puts $out [format "%s %.1f %s" $command $shifted $options]
  }
}
close $out
file rename -force $dir/scp_$mode.sdc.partial $dir/scp_$mode.sdc
puts "views: left out of the top's constraints: $dropped"
