# Helenium-DPD three-tap derivative, scan shift mode

# The derivative is a production mask set, so it takes the production hold
# uncertainty and data-net transition limit in place of release 1.0's values.
# Nothing else differs.
source constraints/helenium_dpd.scan_shift.sdc

set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.6 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]
