# TIE BUFFERS
# Synthesis drives a constant output of a module through a buffer from one tie cell, so the constant write data of
# the tone history crossed 1 mm of the core from the tracker, and no repair works on a constant net. The loads go
# back onto the tie net, and the tie repair that follows gives each of them a tie cell of its own beside it. Nets
# that reach a block port keep their buffer.
set block [ord::get_db_block]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
    set tie_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$tie_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} continue
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} continue

    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
    set changed 1
  }
}
puts "tie buffers removed: $removed"
