# Written by scripts/rc_correlation.py from OpenRCX extraction of the routed zrop.def
# (sha256 9bc4d4dbf64b...), 72078 signal nets and 723426 um of wire: capacitance of
# each layer's segments, resistance by a least-squares fit.
set_layer_rc -layer M2 -resistance 2.97000E-02 -capacitance 1.56821E-01
set_layer_rc -layer M3 -resistance 3.12883E-02 -capacitance 1.48541E-01
set_layer_rc -layer M4 -resistance 1.80189E-02 -capacitance 1.70373E-01
set_layer_rc -layer M5 -resistance 1.89900E-02 -capacitance 1.62382E-01
set_layer_rc -layer M6 -resistance 1.18803E-02 -capacitance 1.83054E-01
set_layer_rc -layer M7 -resistance 1.25086E-02 -capacitance 1.67823E-01
set_layer_rc -via V1 -resistance 8.947E-04
set_layer_rc -via V2 -resistance 1.145E-03
set_layer_rc -via V3 -resistance 1.062E-03
set_layer_rc -via V4 -resistance 8.729E-04
set_layer_rc -via V5 -resistance 8.634E-04
set_layer_rc -via V6 -resistance 7.640E-04
set_wire_rc -signal -resistance 2.09016E-02 -capacitance 1.64903E-01
