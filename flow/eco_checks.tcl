# Checks of the routed ECO stage: nets keep their pins and their wires

# Each signal net's pins with their cells' places, sizes and orientations,
# so that a change other than a Vt swap shows.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$master getWidth] [$master getHeight]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Each routed signal net's wire: the sizes of its coordinate and opcode lists.
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    dict set signatures [$net getName] [list [$wire count] [$wire length]]
  }
  return $signatures
}

# Every net that had a wire still has the same one.
proc check_wires_kept {block before} {
  set after [wire_signatures $block]
  set lost {}
  set changed {}
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      lappend lost $name
    } elseif {[dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  if {[llength $lost] + [llength $changed] > 0} {
    error "flow check: [llength $lost] nets lost their wires ([lrange $lost 0 4]) and\
      [llength $changed] changed theirs ([lrange $changed 0 4])"
  }
}
