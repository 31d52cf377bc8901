# Settings that would let signals route on M9
set top_signal_layer M9
