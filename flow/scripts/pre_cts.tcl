# Clock wires run on M4 to M6, while the platform estimates them at 51 ohm/um, far above M5's
# 19, which lengthens the tree.
set_wire_rc -clock -layer M5

# The tree builder gives the memories a macro tree of their own, clocked well ahead of the
# registers around them. Their clock pins are taken off before the tree is built, and each is
# given a buffer of their own beside the nearest register of the same clock net afterwards.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set registers {}
    foreach sink [$net getITerms] {
      if {[regexp {^(S?DFF|SDF)} [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers [[$sink getInst] getName]
      }
    }
    if {![llength $registers]} {
      error "no register shares the clock net [$net getName] of [$iterm getName]"
    }
    lappend ::memory_clocks [list [$iterm getName] $registers]
    $iterm disconnect
  }
}
utl::info FLW 910 "Took [llength $::memory_clocks] memory clock pins off the clock nets."
