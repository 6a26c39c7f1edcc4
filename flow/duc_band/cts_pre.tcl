# duc_band before the clock tree: clock wire estimate
#
# The platform estimates clock wires with 51 ohm/um, close to M2. The tree is
# routed on M5 (19 ohm/um), and the stock figure roughly doubles its
# insertion delay.
set_wire_rc -clock -layer M5
