# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. At the M5 figure the tree builder stops adding stages that
# only fight a resistance that the routed tree does not have.
set_wire_rc -clock -layer M5
