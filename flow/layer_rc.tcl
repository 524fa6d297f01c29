# ============================================================================
# layer_rc.tcl : wire RC fitted to sign-off's extraction
# ============================================================================
# LAYER_PARASITICS_FILE of every stage. Values in kohm/um and fF/um from
# runs/hold_ports/rc_fit.txt (scripts/rc_fit.py on the routed 1.0 block
# against sign-off's SS extraction). M1 and M7 carry too little routing for
# the fit and keep the platform's values.

source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers
set_layer_rc -layer M2 -resistance 0.03218 -capacitance 0.1574
set_layer_rc -layer M3 -resistance 0.03254 -capacitance 0.1392
set_layer_rc -layer M4 -resistance 0.01820 -capacitance 0.1717
set_layer_rc -layer M5 -resistance 0.01447 -capacitance 0.0908
set_layer_rc -layer M6 -resistance 0.01136 -capacitance 0.1503

# Cuts
# The fit gives one resistance for every cut; its 0.005 fF a cut is left
# out, since set_layer_rc takes no capacitance for a cut.
foreach via {V1 V2 V3 V4 V5 V6} {
    set_layer_rc -via $via -resistance 0.01449
}

# Placement estimate
# One RC per direction, the fit weighted by each direction's routed length.
set_wire_rc -signal -h_resistance 0.02608 -h_capacitance 0.1619 \
    -v_resistance 0.03177 -v_capacitance 0.1371

# The tree is routed on M5 to M7 and estimated with M5's fit.
set_wire_rc -clock -resistance 0.01447 -capacitance 0.0908
