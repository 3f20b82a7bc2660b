# Macro placement helpers

# The database keeps the netlist's escapes, as in u_data\/g_way\[0\].u_ram_lo\/u_macro.
proc plain_name { name } {
  return [string map {\\ {}} $name]
}

proc macros_of { master } {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend pairs [list [plain_name [$inst getName]] [$inst getName]]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

# Split macros by the instance that holds them, and take the group of the given size.
proc group_of_size { names size } {
  set groups [dict create]
  foreach name $names {
    dict lappend groups [lindex [split [plain_name $name] /] 0] $name
  }
  dict for { parent members } $groups {
    if { [llength $members] == $size } { return $members }
  }
  error "macro placement: no instance holds $size of these macros: [dict keys $groups]"
}

proc expect_count { what names count } {
  if { [llength $names] != $count } {
    error "macro placement: found [llength $names] $what macros, expected $count"
  }
  puts "macro placement: $count $what macros"
}

# Place each macro at the lower left corner of its slot, and fix it there.
proc place_in_slots { names slots } {
  foreach name $names slot $slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
  }
}

# A placement blockage that only global placement honours (um)
proc soft_blockage { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}
