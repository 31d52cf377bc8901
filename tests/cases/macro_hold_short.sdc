# Bad input for the insertion check: a hold uncertainty of 150 ps, which no macro input meets at FF
set_clock_uncertainty -hold 150 [all_clocks]
