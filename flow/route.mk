# Routing and ECO settings of orxeq

export DETAILED_ROUTE_END_ITERATION = 40

# ECO on the routed database, margins in ps and percent
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 6
export ECO_SLEW_MARGIN = 10

# Vt recovery by slack, the last step of the ECO
# Sign-off holds setup at SS to +3.1 ps and hold at FF to +2.5 ps. The stage's extraction read FF
# hold 6.8 ps higher than sign-off's on route-9 (+9.3 against +2.5) and setup alike, so the hold
# margin here is 9.3 ps. A cell changes Vt only with ECO_VT_SLACK of setup slack at SS, and each
# swap is counted at ECO_VT_STEP of that slack (ps).
export ECO_VT_SETUP_MARGIN = 3.1
export ECO_VT_HOLD_MARGIN = 9.3
export ECO_VT_SLACK = 40
export ECO_VT_STEP = 8
export ECO_VT_BATCH = 500
export ECO_VT_SWEEPS = 1
