# clk period of the 1.2288 GHz grade (ps), the one place that sets it. The grade's mode files
# read this file unless a grade's own period file came first.
set ::clk_period 813.8
