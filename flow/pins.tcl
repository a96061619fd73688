# Pins by edge: samples and core clock west, both streams and link clock east, test and resets north

# Clocks at the middle of their edges, on Metal3
source $::env(ACS_FLOW)/clock_pins.tcl

# Every other pin where release 1.2 has it, so that the abstract stays. The pin placer orders the pins
# by the placement, and a new placement moved 112 of them (run rel20c).
source $::env(ACS_FLOW)/pin_places.tcl
