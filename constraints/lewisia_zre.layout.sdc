# Lewisia-ZRE timing for the layout flow (ps, fF)

# The functional constraints with scan_en and test_mode left free. The router then times and
# repairs the scan paths on the functional clocks too, which the sign-off modes hold apart by
# case analysis. Sign-off never reads this file.
set ::scan_free 1
source [file join [file dirname [info script]] lewisia_zre.func.sdc]
