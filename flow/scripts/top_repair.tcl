# Top setup repair settings

# Close the top's own ends that are within reach
# The partition-to-partition hops miss by far on the partition's own arcs, and the repair
# otherwise takes the clock as out of reach and stops early (RSZ-9960, run 065).
set_opt_config -close_reachable 1
