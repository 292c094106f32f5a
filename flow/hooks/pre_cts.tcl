source $::env(SCP_FLOW)/padding.tcl

# the tree is routed on M5 and M6, whose resistance is far below the
# platform's default clock estimate
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# before the flops. They are taken off the clock here and hung on the
# register tree after it is built.
set ::scp_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0 || $net eq "NULL"} {
      continue
    }
    lappend ::scp_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::scp_macro_clocks] macro clock pins taken off the tree"
