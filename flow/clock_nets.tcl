# Nets of the clock network, walked from the clock ports through buffers, inverters and clock gates
proc clock_net_names {block} {
  set clock_nets [dict create]
  set queue [lmap port {clk pkt_clk} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {clkbuf|clkinv|dlclkp|__buf_|__inv_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $clock_nets
}
