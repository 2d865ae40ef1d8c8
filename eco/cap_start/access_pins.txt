# Pins that detailed routing named in DRT-1231 during the capture start ECO.
# Each pin is on a net that was routed when the router started and that a
# later iteration ripped up; the router then found no access point for it
# and stopped. The nets of these pins are routed again from the start, so
# the router computes their access points.
# Run F1, first attempt, second iteration:
#   [ERROR DRT-1231] Pin u_wt2.weights\[212\]$_DFFE_PP_/SI does not have access point
u_wt2.weights\[212\]$_DFFE_PP_/SI
