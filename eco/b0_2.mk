# B0, second round: stronger drivers on the first round's extracted wires, a held route of the
# changed nets, its check and mend, and the swaps, in the flow variant ending in _b0, which holds
# B0's final database. Each step's stamp hashes its scripts and settings, as A0's second round's
# do in the Makefile.

# Second round, as A0's (Makefile eco2-*), at B0's limit
# The route of every data net makes detours that the first round's estimate missed: run 028
# ended with 84 pins over 90 ps at SS in sign-off, and its swaps, with stronger drivers only
# where every wire stays, left 46 drivers over their 85.5 ps aim on the flow's extraction. The
# second round gives each such driver the weakest stronger cell of its kind that brings its loads
# under the aim with the extracted wire, or a buffer where there is none (eco/b0_2.tcl; with A0's
# flow/eco2.tcl 11 of 56 drivers had none in run 030), lets the detailed placer find room,
# routes only the nets that changed with every other wire held, checks them in windows around
# each and mends what the check finds. Its swap step is the first round's, at B0's limit. The
# setup margin is B0's.
B0_2_SETTINGS = LANNER_SWAP_LIMIT=90 LANNER_ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
	LANNER_ECO_SPEF_SLOW=$(B0_RESULTS)/6_0_routed.spef LANNER_ECO_SPEF_FAST=$(B0_RESULTS)/6_0_routed.spef
b0-2-edit: b0-swap
	$(call eco2_edit_step,$(B0_1_RESULTS),$(B0_RESULTS),$(B0_ORFS),$(B0_2_SETTINGS),b0-2-edit,$(B0_LOGS) $(B0_REPORTS),eco/b0_2.tcl)

# The route holds every other wire by its wire type (flow/eco_route_fixed.tcl), so that the router
# checks its wires against them by every rule; flow/eco_route_held.tcl holds them as special nets,
# against which the router checks only spacing (run 030).
B0_2_ROUTE = flow/eco_route_fixed.tcl flow/eco_route_finish.tcl
# The route and each pass of the mend are checked over the whole die in tiles
# (flow/eco_route_tiles.tcl, 8 minutes in run 026): the window around each routed net
# (flow/eco_route_check.tcl) took 13 s a net, 29 minutes for 133 of the route's 217 nets (run 031).
ECO_ROUTE_CHECK_b0-2 = flow/eco_route_tiles.tcl
ECO_MEND_CHECK_b0-2 = flow/eco_route_tiles.tcl
b0-2-route: b0-2-edit
	$(call eco_route_step,$(B0_RESULTS),$(B0_ORFS),b0-2,LANNER_ECO_REROUTE=all,$(B0_2_ROUTE))

b0-2-mend: b0-2-route
	$(call eco_mend_step,$(B0_RESULTS),$(B0_ORFS),b0-2)

b0: b0-2-mend
	$(call eco_swap_step,$(B0_RESULTS),$(B0_ORFS),b0,LANNER_SWAP_LIMIT=90)
