# Scan flop swap

# The router has no scan insertion for this kit, so each plain flop is rebuilt as its
# scan twin here, before placement, and keeps its name, nets and place. The scan input
# is tied to the flop's own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_NET)]
if { $scan_enable eq "NULL" } { error "scan swap: no net $::env(SCAN_ENABLE_NET)" }

# Pair plain flops with their twins
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx
}

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin_name ""
  foreach { pattern twin } $twins {
    if { [regexp $pattern $master -> size vt] } { set twin_name ${twin}${size}_ASAP7_75t_$vt }
  }
  if { $twin_name eq "" } { continue }

  # Skip synchronizer stages, which stay off the chains
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } { set excluded 1 }
  }
  if { $excluded } { incr skipped; continue }

  # Rebuild the flop as its twin
  set twin_master [$db findMaster $twin_name]
  if { $twin_master eq "NULL" } { error "scan swap: no master $twin_name for $name" }
  set twin [odb::dbInst_create $block $twin_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$twin findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped for scan flops, $skipped synchronizer stages left plain"
