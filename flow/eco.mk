# Timing ECO on the routed database

# Margins over the extracted slack, at SS for setup and at SS and FF for hold
export LANNER_ECO_SETUP_MARGIN = 10
export LANNER_ECO_HOLD_MARGIN  = 5

# Extracted parasitics of the routed database at each corner. The routed stage writes one SPEF,
# so both corners read it unless sign-off's own extraction is given.
export LANNER_ECO_SPEF_SLOW ?= $(ECO_RESULTS)/6_0_routed.spef
export LANNER_ECO_SPEF_FAST ?= $(ECO_RESULTS)/6_0_routed.spef

# Detailed routing of the changed nets: its last iteration, and how many times it may start
# again after DRT-1231 on an untouched net
export LANNER_ECO_ROUTE_END_ITER = 30
export LANNER_ECO_ROUTE_RESTARTS = 3
