check_run {power_grid timed}
