# Timing ECO on the routed database

# Margins over the extracted slack, at SS for setup and at SS and FF for hold, and under the
# slew limit in percent
export LANNER_ECO_SETUP_MARGIN = 10
export LANNER_ECO_HOLD_MARGIN  = 5
export LANNER_ECO_SLEW_MARGIN  = 10

# Parasitics of the routed database at each corner: sign-off's own extraction unless named
export LANNER_ECO_SPEF_SLOW ?= $(ECO_PARASITICS)/parasitics/SS.spef
export LANNER_ECO_SPEF_FAST ?= $(ECO_PARASITICS)/parasitics/FF.spef

# Detailed routing: which nets lose their wires (all, data nets only, or only the changed ones),
# its last iteration, and how many times it may start again after DRT-1231 on an untouched net
export LANNER_ECO_REROUTE      ?= all
export LANNER_ECO_ROUTE_END_ITER = 30
export LANNER_ECO_ROUTE_RESTARTS = 6

# Threshold-voltage swaps after the route: the SDC's data transition limit in ps, and the aim
# under it in percent
export LANNER_SWAP_LIMIT  ?= 120
export LANNER_SWAP_MARGIN  = 5
