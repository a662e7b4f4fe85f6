# Clock wires estimated as M5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 (M5 has 19). With the platform's figure the tree builder and
# the balance after it see twice the real wire delay.
set_wire_rc -clock -layer M5

# Trunk from the pin to the spine's middle, then along the spine
source [file join [file dirname [info script]] clock_trunk.tcl]
