# ------------------------------------------------------------------
# after_tracks.tcl
# Tracks moved into step with an offset die
# ------------------------------------------------------------------

# initialize_floorplan -rows leaves the die's corner off the origin
align_tracks
