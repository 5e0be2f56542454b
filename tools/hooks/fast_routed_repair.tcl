# The run record's own timing checks name no corner, which the timer reports once both corners are loaded.
check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed}
