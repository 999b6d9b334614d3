# Floorplan check case: a 2:1 outline, which the floorplan must fail
set target_aspect 2.0
