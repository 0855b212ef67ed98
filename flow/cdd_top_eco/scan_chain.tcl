# The scan input that a net feeds on a chain: an SI pin or the scan-out
# gate, found through any buffers that repair put on the net.
proc scan_chain_next {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The links of chain bit in shift order, each {flop next} with next the scan
# input that the flop's QN feeds.
proc scan_chain_links {block bit} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "no port scan_in\[$bit\]"
  }
  set net [$bterm getNet]
  set links {}
  set flop NULL
  while {1} {
    set next [scan_chain_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 941 "chain $bit: [llength $next] scan inputs after net [$net getName]"
    }
    if {$flop ne "NULL"} {
      lappend links [list $flop $next]
    }
    if {[[$next getMTerm] getName] ne "SI"} {
      return $links
    }
    set flop [$next getInst]
    set net [[$flop findITerm QN] getNet]
    if {[llength $links] > 5000} {
      utl::error FLW 942 "chain $bit does not end"
    }
  }
}
