# Helenium-DPD functional mode, ECO revision

# The base revision's constraints, with the ECO's hold uncertainty and data-net
# transition limit in place of the base values. Nothing else differs.
source constraints/helenium_dpd.func.sdc

set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.6 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]
