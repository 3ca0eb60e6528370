# Clock wire estimate on M5
# The platform estimates clock wires at about 51 ohm/um, while M5, which carries the
# trunks, has 19. The tree is built and repaired against the M5 figure.
set_wire_rc -clock -layer M5
