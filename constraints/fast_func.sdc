# FUNCTIONAL MODE OF THE 150 MHZ SPEED GRADE
# The base's functional constraints with the core clock at 6.667 ns. The port budgets stay in ns, as the neighbors'
# paths and the wire to motion search don't shorten with the clock; the reset and test ports keep 30% of the period,
# rounded up. Scan shift keeps the base's constraints at 33.333 ns.
set clock_period 6.667
set static_budget 2.001
source constraints/func.sdc
