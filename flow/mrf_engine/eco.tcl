# mrf_engine ECO

# Stop until the stage exists
# No ECO has been asked for on a frozen database yet.
error "eco.tcl: no ECO is defined yet"
