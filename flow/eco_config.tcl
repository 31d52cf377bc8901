# Settings that the ECO stages share

# Route the clock tree's inner nets on M6 and M7
# Run r17 routed the nets that drive clock buffers on M4 and M5, and its latest register clock arrived 380.4 ps
# after the port at SS against the 350 ps limit. The root net alone, 125 um of M4 and 116 um of M5 from the port
# to the tree's first level, took 77.8 ps. M6 and M7 have about 60% of the resistance of M4 and M5 per um, at
# default width (the kit's 11.9 and 12.5 against 20.3 and 19.3 ohm/um) and at the tree's double widths alike
# (0.064 um against 0.048 um). The router's clock range covers only nets that clock no register or macro
# directly, so the leaf nets keep M2 to M7.
# On a global route of run r17's ECO placement the latest arrival fell from 394.4 to 343.3 ps at SS and from
# 301.6 to 252.2 ps at FF (run r19 records the trial).
set eco_clock_layers M6-$top_signal_layer

# Port tree edits
# A port tree leaf whose registers arrive on average more than this (ps, SS) from the mean of all port registers, on
# an estimate of the ECO's route, gets pad buffers taken off or added ahead of it (flow/eco_extract.tcl, flow/eco.tcl).
set port_trim_threshold 20.0
