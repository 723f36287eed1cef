# clk period of the fast grade (ps), the one place that sets it: 1/1.47456 GHz, rounded down.
# Each of the grade's mode files reads this file first, then the 1.2288 GHz grade's mode file,
# whose constraints count from the period: the crossings' and the reset's bound, and the scan
# ports' share in func. The port budgets are the neighbours' own times and stay in ps.
set ::clk_period 678.1
