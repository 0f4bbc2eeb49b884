# SIGNAL WIRE ESTIMATE
# The platform estimates signal wires as M2 and M3 (32 ohm a micron). The top's long nets end on M4
# to M7, so repair sized for M2 put a buffer every 25 um on the 580 um of the register bus to lane 7
# and left it at 1,040 ps a millimetre, against about 340 ps on the best layers (run pcs_top 09,
# failing-path report). Placement and tree-stage repair here take the M4 and M5 values instead;
# from global routing on, the routes' own layers count.
set_wire_rc -signal -resistance 1.98e-02 -capacitance 1.805e-01
