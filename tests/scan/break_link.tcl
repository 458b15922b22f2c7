# Copy of a netlist in which one scan flop is left out of its chain (tclsh)
#   tclsh break_link.tcl NETLIST CHAINS CHAIN POSITION OUTPUT
# The flop at POSITION takes the scan input of the flop before it, so the
# chain loses one stage and its inversion flips.

lassign $argv netlist_file chain_file broken_chain position output

proc flop_name {chain_file chain position} {
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)} $line -> row_chain row_position name]
        && $row_chain == $chain && $row_position == $position} {
      close $handle
      return $name
    }
  }
  close $handle
  error "break link: no flop at chain $chain position $position"
}

# The instance text from its name to the end of its pin list. Netlist
# names with brackets or dots are escaped and end with a space.
proc instance_span {text name} {
  foreach written [list " \\$name " " $name "] {
    set start [string first $written $text]
    if {$start >= 0} {
      return [list $start [string first ");" $text $start]]
    }
  }
  error "break link: no instance $name in the netlist"
}

proc scan_input {text span} {
  if {![regexp {\.SI\(([^()]+)\)} [string range $text {*}$span] -> net]} {
    error "break link: no SI pin in [string range $text {*}$span]"
  }
  return $net
}

set handle [open $netlist_file]
set text [read $handle]
close $handle

set skipped [flop_name $chain_file $broken_chain [expr {$position - 1}]]
set moved [flop_name $chain_file $broken_chain $position]
set skipped_input [scan_input $text [instance_span $text $skipped]]
set span [instance_span $text $moved]
set block [string range $text {*}$span]
set open [expr {[string first ".SI(" $block] + 4}]
set block [string replace $block $open [expr {[string first ")" $block $open] - 1}] $skipped_input]
set text [string replace $text {*}$span $block]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "break link: chain $broken_chain, $moved now takes [string trim $skipped_input] and $skipped is left out"
