024: Held route with a rule check around its nets, and A0 signed off
=====================================================================

Run 023 left A0 open on one item: 2 pins of ``u_overflow/net58046`` at 126.9 ps against the
120 ps data transition at SS. Its second ECO round (``make eco2``) met them with a BUFx6f, but
neither way of routing it gave a clean database. The held route of the 11 changed nets had 2
corner-spacing faults against held wires, which sign-off found and the router did not report,
and the route of every signal net ended with one short on M3 against a supply via stack. This
run mended the full route, then made the held route sound, and signed off the result.

Mending the full route
----------------------

The short is a 3 nm sliver between the M3 wire of ``u_overflow/_12586_`` (a two-pin net from
``_37622_/Y`` to ``_37623_/D``) and the M3 landing of the VDD via stack under the M5 strap at
x = 72.8 um. Every M3 track between the net's two pins is taken by neighbours or sits beside a
supply stack. Three mends, each routing the net alone among held wires on the full route's
database (``6_1_route_full.odb``, kept in ``/var/cache``, not in the repository):

============================================  ================================================
mend                                          result of the router
============================================  ================================================
guides 2 gcells wider on M1 to M4             the same short, on the same track
plus a routing obstruction over the landing,  2 metal-spacing markers against VSS stack landings
one track wider                               on the next track (x = 72.72 um)
plus obstructions over every supply shape on  2 shorts against held signal wires (M2
M3 within the guide reach (27)                ``fanout_net44101``, M4 ``net49643``)
============================================  ================================================

The net has no room there unless its neighbours move, and routing its 162 neighbours again
among held wires did not converge in run 023. The full route was left, and the obstructions
stayed in the mend as keep-outs (below).

Rule check around a held route
------------------------------

``flow/eco_route_check.tcl`` runs the router's own rule check (``drt::check_drc``) in a window
2 um around the wire of each net that a held route routed, with every wire a signal wire again,
and keeps only the markers that name a routed net. At the route's 0.57 um gcells, a trial on
a 20 um window of the full route's database reported 40 markers where the router had reported
1 and sign-off's routing check none but that one; on a 3 um grid the same window gave 3 (the
short, and two markers 0.3 um inside the window's edge). The script therefore sets a 3 um grid,
and the filter on routed nets leaves out what lies near a window's edge. On the full route's database with ``_12586_`` as the routed
net it failed as it should::

    eco: violation type: Short  srcs: net:u_overflow/_12586_ net:VDD  bbox = (72.8070, 86.6530) - (72.8100, 86.6870) on Layer M3
    eco: markers on 1 routed nets 1
    Error: eco_route_check.tcl, 93 eco: the route left 1 markers

The mend (``flow/eco_mend.tcl``) now reads this check's report beside the router's. Of a marker
between a routed net and a held one it routes only the routed net again, in guides two gcells
wider, with a routing obstruction one track wider over each shape of the other net on the
marker's layer within that reach; ``flow/eco_route_held.tcl`` removes them after the route.
After a mend the check runs on the mended nets and fails on any marker.

Second round, held
------------------

``make eco2 ECO2_ROUTE=held`` (now the default), 12 threads:

===========================  ===================================================================
held route                   80,633 nets held, 11 routed; router markers 34, 7, 7, 3, 3, 0;
                             4 min
check                        2 markers, both on ``u_overflow/_22810_``: corner spacing on M5
                             against ``u_overflow/net48351`` at (115.272, 85.429) um, and on M3
                             against ``net51960`` at (115.974, 94.937) um; 2 min
mend                         ``_22810_`` routed again with 2 keep-outs on M5 and 9 on M3; router
                             markers 4, 0; the check then found none; 3 min
swap step                    no swap, no driver upsized; setup +8.29 ps, hold +4.68 ps on the
                             flow's extraction
===========================  ===================================================================

The check's two markers are the two faults that sign-off had found on run 023's held route,
at the same places.

Whole sign-off run
------------------

``signoff run signoff/lanner_pifo.toml -j 14 --record`` on ``base_eco2``, with the tree of
commit 6252dac (the electrical row already out of ``signoff/pending``), 15 min::

    PASS  electrical   13 of 13 items passed, 151 s
    PASS  routing      6 of 6 items passed, 452 s
    SIGNOFF PASS lanner_pifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ====================  ====================
figure                              run 023 (base_eco)    run 024 (base_eco2)
==================================  ====================  ====================
verdict                             OPEN (electrical)     PASS
data transition at SS, worst        126.9 ps (2 over)     116.1 ps
setup at SS                         +8.3 ps               +8.4 ps
hold at FF                          +4.7 ps               +4.7 ps
clock transition at TT              55.1 ps               55.1 ps
port skew at SS                     28.1 ps               28.2 ps
IR drop, VDD and VSS (estimates)    2.68% and 2.09%       2.68% and 2.09%
power at TT (an estimate)           101.35 mW             101.35 mW
cell area                           10,467.4 um2          10,467.6 um2
==================================  ====================  ====================

Own checks on it: ``make check-scan`` passes (8 chains of 952 or 953 flops), ``make
check-xcheck`` passes, ``make check-floorplan-final`` reports its 3 faults as listed in
``signoff/pending``, and ``make check-layout`` fails on the two clock aims only (insertion
389.5 ps, skew 90.9 ps), as in run 023. ``doc/layout.png`` was drawn again from this database.

What is not covered
-------------------

The check covers the windows around the routed nets only. A held wire is never changed, so a
fault between two held nets would have been in the first round's database, which sign-off
passed. The check does not run after a route of every signal net, where the router's own
report stands. ``duplicates --change`` lists two pairs in the new code: the loop over a wire's
shapes in ``flow/eco_mend.tcl`` and ``flow/eco_route_check.tcl``, and the two via-shape loops
inside ``flow/eco_mend.tcl``. A change to either file routes the second round again, so they
stay as they are for this run.
