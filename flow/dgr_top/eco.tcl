# LEAKAGE RECOVERY
# Cells on paths with setup slack to spare move to a slower flavour of the same footprint, so the
# routing stays, with the closing repair's margins. Hold is checked and repaired again after it.
repair_timing -setup -recover_power 100 -setup_margin $setup_margin -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin
