# The scan inputs stay open until the chains are stitched, so timing is not checked here.
check_run power_grid
