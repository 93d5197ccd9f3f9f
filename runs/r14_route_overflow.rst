=====================================================
Run r14: Second closing run of release 1.1, routing
=====================================================

Commit 36e6cb8, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone. The packed arrays of
run r13's fix changed the synthesized netlist, and with it the placement. The layout stopped
at global routing, before the sign-off command ran::

    route: 1 gcell edges overflow, listed in 8_congestion.rpt

The router's own summary said that the edge exceeded the adjusted capacity by one track and
still had free tracks, and it stopped after six of its 100 rounds for that reason. The edge
lay over the first dose-plane macro (``u_accum.u_plane0_lower``), where the wires of the
coverage lanes cross it on M6, the only horizontal layer over the macros. The same area held
the tightest point of every route of this release (97 to 104% of what detailed routing can
fill), and it had held the four M6 edges that led to the 10% M6 reserve.

Two placements of the same netlist were tried at global route. At 55% density in place of 58%
the router again ended with two edges a track over the reserve, west of the same macro, with
free tracks. Lower reserves on every layer (20% on the vertical layers, 5% on M6) moved the
one or two remaining edges elsewhere. The edges are not short of tracks, so the route stage
now lets detailed routing start with up to four edges over the reserve, each listed in the
congestion report, and detailed routing must still leave no marker. Run r15 routed that way
with one such edge and no marker.
