=====================================================
Run r15: Routed layout at a 10 ps setup repair margin
=====================================================

Commit 36e6cb8 with the overflow allowance of run r14, built to the GDS with ``make gds`` and
timed with ``signoff run signoff/pdr_slice.toml --only slack``. Global routing ended with one
edge over the reserve, and detailed routing and the ECO left no router marker. The timing
group passed, but setup at SS fell short of the release target of +45 ps::

    pass setup/func/SS: 0.037884 ns (at least 0), u_raster.u_left.s2_height_width_other[4]
      to u_raster.u_left.s3_slope_low[29]
    pass hold/func/FF: 0.010876 ns (at least 0), u_accum.fill_plane_q to
      u_raster.stage_plane[6] (scan input)

The flow's own report at the ECO read +32.5 ps, 5.4 ps under sign-off. The worst path runs
from stage 2 to stage 3 of the left edge unit's multipliers, whose registers sit behind two
different stage gates. The layout held 1,188 hold-repair cells, 21 under the limit of 1,209.

The flow repaired setup only to 10 ps, so the paths between 10 and 45 ps kept whatever
placement gave them. The setup margin of the repair after the tree, on global routes and in
the ECO is now 40 ps, and the ECO also takes ends under that margin as misses.
