# Wire resistance and capacitance of the estimates

# Take M1, M7 and the vias from the set-up
source $::kit_rc_tcl

# Set M2 to M6 to the extracted averages of the routed partition (kohm/um, fF/um)
# Resistance lies 1 to 9% over the extraction rules' value at minimum width,
# because the extractor reads short segments higher per micron, and M2 has the
# shortest. Capacitance follows how closely the router packs each layer, so
# calibrate it again for a block of another density.
set_layer_rc -layer M2 -resistance 3.250E-02 -capacitance 1.744E-01
set_layer_rc -layer M3 -resistance 3.257E-02 -capacitance 1.565E-01
set_layer_rc -layer M4 -resistance 1.856E-02 -capacitance 1.718E-01
set_layer_rc -layer M5 -resistance 1.927E-02 -capacitance 1.725E-01
set_layer_rc -layer M6 -resistance 1.197E-02 -capacitance 1.901E-01

# Set placement's signal wires to the layers' average, weighted by routed length
set_wire_rc -signal -resistance 2.237E-02 -capacitance 1.734E-01

# Set placement's clock wires to the extracted clock nets' average
# The tree's wires have fewer neighbours than signal wires and carry about a
# fifth less capacitance per micron.
set_wire_rc -clock -resistance 2.560E-02 -capacitance 1.394E-01
