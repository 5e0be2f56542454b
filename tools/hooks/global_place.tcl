# Cells are not legal before detailed placement, so the flow checks macros and supplies itself here.
check_run {clocked timed}
