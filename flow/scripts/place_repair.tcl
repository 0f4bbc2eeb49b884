# SETUP REPAIR
# Placement leaves a few late endpoints where synthesis chose weak drivers; sizing and buffering
# them now keeps the tree stage from starting on a missed clock. Hold waits for the real tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

# GROUP REGIONS
# The group units' regions only steer global placement. They are removed once the cells are
# legal, because OpenROAD's placement check stops with a range error on a database that keeps them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
