# Before global routing: less of M2 and M3 for the global router
# The first detailed route of this block left most of its markers on M2 (end-of-line keep-out
# and shorts among dense cell pins), so M2 keeps 40% of its tracks back for pin access and local
# wiring, and M3, which takes the pins up, a little more than the layers above. Half of M2
# overflowed beside the north row of overflow banks.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
# Above M3 only 10% is held back. At 25%, clock leaves around the overflow strip detoured onto
# M2 and M3 at up to five times their box, and the tree's insertion grew by 200 ps (run 014).
set_global_routing_layer_adjustment M4-M7 0.10
