# The spares stand where their clusters put them until detailed placement, which checks placement and the grid.
check_run {clocked timed}
