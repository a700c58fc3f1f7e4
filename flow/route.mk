# Routing and ECO settings of orxeq

export DETAILED_ROUTE_END_ITERATION = 40

# ECO on the routed database, margins in ps and percent
# A check passes at the floors, and repair aims 4 ps above them so that one round reaches them.
export ECO_SETUP_FLOOR = 10
export ECO_HOLD_FLOOR = 10
export ECO_SETUP_MARGIN = 14
export ECO_HOLD_MARGIN = 14
export ECO_SLEW_MARGIN = 10
