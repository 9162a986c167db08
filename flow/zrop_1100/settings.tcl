# REPAIR
# Stage margins of the 1.1 GHz grade, set from its own runs.
set setup_margin 180.0
set cts_setup_margin 140.0
set route_setup_margin 70.0
