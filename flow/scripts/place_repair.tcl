# SETUP REPAIR
# Placement leaves a few late endpoints where synthesis chose weak drivers; sizing and buffering
# them now keeps the tree stage from starting on a missed clock. Hold waits for the real tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
