=====================================================
Run r16: Third closing run of release 1.1, RTL check
=====================================================

Commit 940e3bf, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone. The layout routed
with no edge over the reserve and left no router marker, and 27 checks of the sign-off
command passed with setup at SS of +62.1 ps and hold at FF of +9.8 ps. The project's own checks
and the view checks passed in the same run, the timing views now agreeing with the block in
every group. The RTL check failed::

    FAIL  rtl          5 of 6 items passed, 765 s
    fail registers 29 of 10444 registers' next states differ from the RTL:
      u_raster.stage_plane[2], u_raster.stage_plane[3], u_raster.stage_plane[4],
      u_raster.stage_plane[5], u_raster.stage_plane[6] and 24 more
    note 1 registers of the RTL have no partner: u_raster.stage_plane[1]
    note 1 registers of the final netlist have no partner: u_raster.stage_plane[10]

Release 1.1 had declared ``stage_plane`` as an unpacked array of one-bit elements, so that each
stage gate's block could write its own element. The RTL reader named those elements one place
lower than synthesis did, so stage 2 to 9 paired with the wrong netlist registers, and the 21
accumulator registers that take the last stage's plane (``stage0_plane``, ``read_addr_q`` and
``read_en_q``) could not be matched. The equivalence check, which pairs the synthesized and
final netlists, passed. Commit bdc28f0 declares the array packed again, as release 1.0 did;
the bench and the gate check pass, and run r17 is the closing run with it.
