
# Collar select held as in releases 1.0 to 3.1
set_case_analysis 0 [get_pins {u_mbist.bist_select$*/QN}]
