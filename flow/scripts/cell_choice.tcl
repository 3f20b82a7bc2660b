# Cell choice hook

# Apply the level's don't-use list in the steps whose stock scripts size cells without it: the
# timing repair at the end of the floorplan and the setup repair after placement. Without it
# they also took SLVT logic and flops, which every other step keeps out.
set_dont_use $::env(DONT_USE_CELLS)
