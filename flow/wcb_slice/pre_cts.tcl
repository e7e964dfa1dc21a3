# ============================================================================
# pre_cts.tcl  Register file clock pins kept off the macro tree
# ============================================================================

# The tree builder would give the nine macros a macro tree of their own,
# balanced apart from the flops. Their clock pins leave the clock net here
# and join the register tree in post_cts.tcl.
set ::macro_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach terminal [$instance getITerms] {
    if {[string match *clk [[$terminal getMTerm] getName]] && [$terminal getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list $terminal [$terminal getNet]]
      $terminal disconnect
    }
  }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"
