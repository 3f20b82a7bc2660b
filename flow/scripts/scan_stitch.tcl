# Scan chain stitching

# Chains are stitched by location once the flops have a global placement. Until the
# stitching lands, every scan input stays on its own flop's output, and this step
# only counts the flops that the chains will take.
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } { incr flops }
}
puts "scan stitch: $flops scan flops, chains not stitched yet"
