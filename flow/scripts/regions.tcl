# Placement region helpers

# Hold the registers of one instance inside a box (um). Other cells may still use the box,
# and repair buffers belong to no region, so they go where their nets need them.
proc keep_in_region { prefix x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $prefix]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string match $prefix/* $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } { error "regions: no registers under $prefix" }
  puts "regions: $count registers of $prefix kept in $x0 $y0 $x1 $y1"
}
