# the tree runs on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5

source $::env(SPARES_TCL)
spare_hold
