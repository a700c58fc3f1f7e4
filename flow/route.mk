# Routing and ECO settings of orxeq

export DETAILED_ROUTE_END_ITERATION = 40

# ECO on the routed database, margins in ps and percent
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 6
export ECO_SLEW_MARGIN = 10
