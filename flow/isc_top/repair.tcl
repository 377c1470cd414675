# Top setup repair

# Repair setup on the global placement, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
