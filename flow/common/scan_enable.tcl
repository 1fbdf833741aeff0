# Scan enable tree

# Buffers and inverters that carry the scan enable from its port
proc scan_enable_tree {port} {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
            && [lsearch -exact $cells [$inst getName]] < 0} {
          lappend cells [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}
