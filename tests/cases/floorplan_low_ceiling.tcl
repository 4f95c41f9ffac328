# Bad setting for the floorplan check, which must fail on it
set utilization_max_pct 50.0
