# setup repair with ideal clocks, so that the tree starts from a placement that meets the period
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
