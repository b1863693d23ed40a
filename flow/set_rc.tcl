# Wire parasitics of the estimates before routing
#
# The platform's values put 2.5 ohm/um on Metal2 and 0.086 fF/um on Metal5. The kit's extraction
# rules, which sign-off uses too, give about 0.44 ohm/um on every layer and 0.18 fF/um on Metal5,
# so a long net detoured on Metal5 round a macro row was estimated at less than half of its
# extracted capacitance, and repair left it on a weak driver. The layer values below are fitted
# by scripts/fit_layer_rc.py to the extraction of the routed base (2,445 nets of 200 um or
# more; capacitance within 14% for half of them, resistance within 0.3%).

# Metal1 and the top metals as the platform gives them
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# Fitted by scripts/fit_layer_rc.py
set_layer_rc -layer Metal2 -resistance 4.3857e-04 -capacitance 1.2258e-04
set_layer_rc -layer Metal3 -resistance 4.4057e-04 -capacitance 1.5364e-04
set_layer_rc -layer Metal4 -resistance 4.3786e-04 -capacitance 1.4499e-04
set_layer_rc -layer Metal5 -resistance 4.4046e-04 -capacitance 1.8190e-04
set_layer_rc -via Via1 -resistance 2.0073e-02
set_layer_rc -via Via2 -resistance 2.0073e-02
set_layer_rc -via Via3 -resistance 2.0073e-02
set_layer_rc -via Via4 -resistance 2.0073e-02

# Wires before global routing, as Metal3 and Metal4 on average
set_wire_rc -signal -resistance 4.40e-04 -capacitance 1.50e-04
set_wire_rc -clock -resistance 4.40e-04 -capacitance 1.50e-04
