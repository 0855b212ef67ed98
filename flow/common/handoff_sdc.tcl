source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES AND LAYOUT
# One mode and one corner a session, since the port delays count from the
# clock arrivals of that corner.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set target $::env(HANDOFF_SDC)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(BLOCK_DIR)/$mode.sdc

# TOOL COPY
set written $target.written
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $written

# PORT DELAYS AS NUMBERS
# A delay against a reference register counts from that register's clock
# arrival, late for -max and early for -min, so each is written out with the
# arrival of this corner: added to an input delay, taken from an output
# delay. A delay without -max or -min becomes one of each.
set plain {}
set references {}
foreach line $lines {
  if {![string match "*-reference_pin*" $line]} {
    lappend plain $line
    continue
  }
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
        $line -> command delay options reference ports]} {
    error "handoff_sdc: cannot rewrite '$line'"
  }
  if {[regexp {\-clock_fall|\-(source|network)_latency_included} $options]} {
    error "handoff_sdc: no plain form for '$line'"
  }
  set sides [regexp -all -inline {\-(?:max|min)\M} $options]
  if {$sides eq ""} {
    set sides {-max -min}
  }
  regsub -all {\s\-(?:max|min)\M} $options "" options
  set pin [get_pins $reference]
  foreach side $sides {
    set arrival [get_property $pin arrival_[string range $side 1 end]_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "handoff_sdc: no clock arrives at $reference"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set total [format %.2f [expr {$delay + $sign * $arrival}]]
    lappend plain "$command $total [string trimright $options] $side$ports"
    dict set references $reference $side [format %.2f $arrival]
  }
}

# MEAN ARRIVALS
# Stated in the header, since the port budgets are specified against them.
set means {}
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend means [format "%s %.2f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
  }
}

# PLAIN FILE
set handle [open $target w]
puts $handle "# $name, mode $mode, corner $corner, written by make handoff from the routed layout."
if {[llength $means]} {
  puts $handle "# Mean clock arrival at the registers: [join $means {, }]."
}
dict for {reference arrivals} $references {
  set parts {}
  dict for {side arrival} $arrivals {
    lappend parts "$arrival ps in $side"
  }
  puts $handle "# Port delays include the clock arrival at $reference: [join $parts {, }]."
}
puts $handle [join $plain \n]
close $handle
puts "HANDOFF SDC $name $mode $corner: port delays against [dict size $references] reference registers"
