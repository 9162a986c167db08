# Written by scripts/rc_correlation.py from OpenRCX extraction of the routed zrop.def
# (sha256 551dc3c3275c...), 72748 signal nets and 740706 um of wire: capacitance of
# each layer's segments, resistance by a least-squares fit.
set_layer_rc -layer M2 -resistance 2.97038E-02 -capacitance 1.59221E-01
set_layer_rc -layer M3 -resistance 3.12883E-02 -capacitance 1.47418E-01
set_layer_rc -layer M4 -resistance 1.80170E-02 -capacitance 1.72213E-01
set_layer_rc -layer M5 -resistance 1.89873E-02 -capacitance 1.64346E-01
set_layer_rc -layer M6 -resistance 1.18812E-02 -capacitance 1.87594E-01
set_layer_rc -layer M7 -resistance 1.25102E-02 -capacitance 1.70203E-01
set_layer_rc -via V1 -resistance 1.753E-02
set_layer_rc -via V2 -resistance 1.781E-02
set_layer_rc -via V3 -resistance 1.770E-02
set_layer_rc -via V4 -resistance 1.226E-02
set_layer_rc -via V5 -resistance 1.220E-02
set_layer_rc -via V6 -resistance 8.582E-03
set_wire_rc -signal -resistance 2.05685E-02 -capacitance 1.67300E-01
