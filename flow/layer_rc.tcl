# Wire resistance and capacitance of the estimates

# Take M1, M7 and the vias from the set-up
source $::kit_rc_tcl

# Set M2 to M6 to the extracted averages of the routed partition (kohm/um, fF/um)
# Resistance lies 1 to 9% over the extraction rules' value at minimum width,
# because the extractor reads short segments higher per micron, and M2 has the
# shortest. Capacitance follows how closely the router packs each layer, so
# calibrate it again for a block of another density.
set ::signal_layer_rc {
  M2 {3.250E-02 1.744E-01}
  M3 {3.257E-02 1.565E-01}
  M4 {1.856E-02 1.718E-01}
  M5 {1.927E-02 1.725E-01}
  M6 {1.197E-02 1.901E-01}
}
dict for {layer values} $::signal_layer_rc {
  set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}

# Set placement's signal wires to the layers' average, weighted by routed length
set_wire_rc -signal -resistance 2.237E-02 -capacitance 1.734E-01

# Set placement's clock wires to the extracted clock nets' average
# The tree's wires have fewer neighbours than signal wires and carry about a
# fifth less capacitance per micron.
set_wire_rc -clock -resistance 2.560E-02 -capacitance 1.394E-01

# Scale the layers' capacitance by this share for the clock nets' own route estimate
set ::clock_capacitance_share [expr {1.394E-01 / 1.734E-01}]
