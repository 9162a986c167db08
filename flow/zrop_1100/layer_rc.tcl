# Written by scripts/rc_correlation.py from OpenRCX extraction of the routed
# build/flow/final/zrop.def (sha256 c3df7c133e0c...), 73181 signal nets and 748503 um of wire, and
# from the estimate on the layer RC check's global route of its placement. Capacitance of each
# layer's segments times 0.9302, which takes the estimate's total to extraction's, and resistance by
# a least-squares fit. The signal wire value, which placement estimates use, is not scaled.
set_layer_rc -layer M2 -resistance 2.97126E-02 -capacitance 1.48127E-01
set_layer_rc -layer M3 -resistance 3.12887E-02 -capacitance 1.37484E-01
set_layer_rc -layer M4 -resistance 1.80161E-02 -capacitance 1.60456E-01
set_layer_rc -layer M5 -resistance 1.89881E-02 -capacitance 1.52505E-01
set_layer_rc -layer M6 -resistance 1.18815E-02 -capacitance 1.75586E-01
set_layer_rc -layer M7 -resistance 1.25111E-02 -capacitance 1.59386E-01
set_layer_rc -via V1 -resistance 1.754E-02
set_layer_rc -via V2 -resistance 1.781E-02
set_layer_rc -via V3 -resistance 1.770E-02
set_layer_rc -via V4 -resistance 1.226E-02
set_layer_rc -via V5 -resistance 1.219E-02
set_layer_rc -via V6 -resistance 8.573E-03
set_wire_rc -signal -resistance 2.06522E-02 -capacitance 1.67478E-01
