# Partition port limits

# Lanes cross from one copy to the next over a few microns of channel, where the top has
# no rows for buffers. Each copy therefore drives its outputs with a clean edge and
# presents a small load at its inputs, and these limits make placement repair see to it.
# They stay in the floorplan's SDC, which the later stages read.
set_max_transition 100 [all_outputs]
set_max_capacitance 8 [all_inputs -no_clocks]
puts "port limits: 100 ps at [llength [all_outputs]] outputs, 8 fF at the inputs"
