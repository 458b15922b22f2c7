# Scan chains reordered by clock leaf, sourced after the clock tree
#
# Each chain keeps its flops, its scan_in and its scan_out buffer. Its
# flops are visited one leaf net at a time, in the order in which the
# placement order first reached each leaf, so that consecutive flops share
# a clock buffer and the shift paths need few hold buffers.

set scan_chain_file $results/scan_chains.txt
set order_report [open $scan_chain_file w]
puts $order_report "# chain, position from scan_in and flop as named in the netlist. Every stage shifts QN, so the data inverts at each flop."

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$in eq "NULL" || $out_buffer eq "NULL"} {
    error "scan order: chain $chain has no scan_in port or scan_out buffer"
  }

  # walk the chain from scan_in
  set members {}
  set net [$in getNet]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "scan order: chain $chain does not end"
    }
  }
  if {[[$out_buffer findITerm A] getNet] ne $net} {
    error "scan order: chain $chain does not end at scan_out_buffer_$chain"
  }

  # group by leaf net, in order of first visit
  set leaves {}
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
  }
  set order {}
  dict for {leaf insts} $leaves {
    lappend order {*}$insts
  }

  # A chain never ends on a synchronizer's first stage.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $sync_first_stage [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set tail [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $tail
  }

  # restitch
  set previous [$in getNet]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    puts $order_report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  set last_box [[lindex $order end] getBBox]
  $out_buffer setLocation [$last_box xMin] [$last_box yMin]
  puts [format "scan order: chain %d keeps %d flops over %d leaf nets" $chain [llength $order] [dict size $leaves]]
}
close $order_report
