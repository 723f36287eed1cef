# Lewisia-ZRE fast grade, layout timing for the layout flow (ps, fF)
# The 1.2288 GHz grade's constraints at the fast grade's clk period.
source [file join [file dirname [info script]] lewisia_zre_fast.period.sdc]
source [file join [file dirname [info script]] lewisia_zre.layout.sdc]
