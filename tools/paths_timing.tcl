# Timer settings for the worst-path reports of flow/paths.tcl
# laypnr times the inputs of a gate that share one net as switching together, which sign-off
# does not: about 9 ps more on an AO32x1 with A1 and B1 on one net, on every coefficient macro
# gate's enable path. The reports are read against sign-off's tables, so the penalty is off here.

set_joint_inputs 0
