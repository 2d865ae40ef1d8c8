# Wire RC for the clock table on a database without extracted parasitics:
# the platform's estimate, with clock wires on M5 as the clock tree has them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
