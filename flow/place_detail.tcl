# SETUP REPAIR
# Placement leaves tens of ps on a few register inputs that drive copies across the array, such as the broadcast
# state's. They are repaired here, so that the placed timing is what the clock tree stage starts from.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement

# Port, tie and repair buffers added since the power grid join the supplies
global_connect
