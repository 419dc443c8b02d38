# Wire parasitics for estimates

# The values are fitted to sign-off's extraction of run base2 at the slow corner, whose
# capacitance is scaled by 1.12, so the fast corner reads wire capacitance about 27% high.

# Set routing layers from global route
set_layer_rc -layer Metal2 -resistance 5.5e-04 -capacitance 1.50e-04
set_layer_rc -layer Metal3 -resistance 4.5e-04 -capacitance 1.78e-04
set_layer_rc -layer Metal4 -resistance 5.0e-04 -capacitance 1.95e-04
set_layer_rc -layer Metal5 -resistance 5.0e-04 -capacitance 2.15e-04

# Give Metal1 the values of Metal2
# No signal wire runs on Metal1 here, and the platform's 1e-10 would hide any that did.
set_layer_rc -layer Metal1 -resistance 5.5e-04 -capacitance 1.50e-04

# Set vias
# Sign-off takes 20 ohm a cut. Global route counts more Via1 and fewer Via2 than the
# router builds, so Via1 and Via2 are fitted lower.
set_layer_rc -via Via1 -resistance 1.8e-02
set_layer_rc -via Via2 -resistance 1.4e-02
set_layer_rc -via Via3 -resistance 1.8e-02
set_layer_rc -via Via4 -resistance 2.0e-02
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03

# Set Steiner wires for placement and the clock tree
set_wire_rc -signal -resistance 1.3e-03 -capacitance 2.15e-04
set_wire_rc -clock -resistance 1.3e-03 -capacitance 2.00e-04
