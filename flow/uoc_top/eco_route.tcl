# Procedures that the repair stages after routing share: a record of the
# database before an edit, legalization of the changed cells alone, removal of
# the wires of the nets that an edit touched, and the route of those nets.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Each net's pins and each cell's master, place and status before the edit,
# so that the nets whose pins change or move are found afterwards
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [eco_net_pins $net]
    }
  }
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Only new and resized cells may move: every other cell is locked while the
# legalizer runs and gets its status back afterwards.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [lindex [dict get $::eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      set status [$inst getPlacementStatus]
      if {$status eq "PLACED"} {
        dict set held $name $status
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
}

# A net whose pins changed, or which reaches a new, resized or moved cell,
# loses its wires and is routed again. Every other net keeps its wires.
# Returns the number of changed cells.
proc eco_remove_changed_wires {label} {
  set block [ord::get_db_block]
  set moved {}
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]} {
      incr new_cells
      lappend moved $inst
    } elseif {[dict get $::eco_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$label: [llength $moved] cells new, resized or moved ($new_cells new), [dict size $changed] nets changed, $destroyed wires removed"
  if {[llength $moved] == 0} {
    puts "$label: nothing to route"
  }
  return [llength $moved]
}

# The router can stop on a pin of an unchanged cell that finds no access
# point among the wires kept around it (DRT-1231, run top-29). The wires of
# every net on that cell and on the cells that touch it are then removed, and
# the route runs again on the same guides.
proc eco_access_blocked_nets {label pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "$label: no instance for pin $pin_name"
  }
  set box [$inst getBBox]
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc eco_detailed_route {label drc_report moved} {
  set route_args [list -output_drc $drc_report -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set route_tries 0
  while {$moved} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr route_tries
    if {$route_tries > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set removed 0
    foreach net [eco_access_blocked_nets $label $pin_name] {
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "$label: $pin_name has no access point; $removed wires removed around it, route $route_tries runs again"
  }
  if {![design_is_routed]} {
    error "$label: the design has unrouted nets"
  }
}

proc eco_fill {label} {
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  puts "$label: placement violations [check_placement -verbose]"
}
