# mrf_engine clock tree

# Stop until the stage exists
# The flow ends at detailed placement (3_3_place.odb) for now.
error "clock.tcl: the clock tree stage is not in the flow yet"
