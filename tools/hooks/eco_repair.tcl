# Repair settings for a patch on a routed database

# The patch's cones come from a synthesis that relaxed its clock, so let setup repair rebuild them and spend area.
set_opt_config -area_per_period 10 -effort high -keep_cones 0
