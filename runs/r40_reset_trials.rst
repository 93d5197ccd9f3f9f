================================================================
Run r40: Trial layouts of the frame-pair derivative's reset mend
================================================================

Two trial layouts of ``pdr_slice_frame_pairs`` with the core reset mend of specification section
12.10, in working builds, before the closing run r41. Neither is a release result. Both were
synthesized and laid out anew by ``make frame-pairs-gds`` with release 1.6's settings of run
r36, on 7 threads.

1 Trial 1: fig_ready cleared one edge ahead
===========================================

The first version of the mend (commit 7f0f052) reset the core from the third synchronizer
stage and cleared ``fig_ready`` alone from the second. The flow read setup +56.9 ps after the
clock tree and +60.2 ps after the ECO stage, hold +12.1 ps, and global routing ended with no
gcell edge over the reserve. A whole ``signoff run signoff/pdr_slice_frame_pairs.toml`` on it,
with the new lock and no pending row, passed 28 checks and failed only ``record``, whose
figures the closing run's ``--record`` renews::

    PASS  power        4 of 4 items passed, 1351 s
    PASS  ir           2 of 2 items passed, 1462 s
    FAIL  record       14 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
            fail excepted_endpoints: 1316, recorded as 1312 (within 0.02)

It read setup +72.4 ps, hold +11.2 ps, a clock skew of 25.4 ps, 87.61 mW and a drop of 0.634%
(4.44 mV). With the lock's planning figure for the absent 256 x 128 SRAM gone, the power and
drop checks pass, so the two pending rows were removed (commit c85230a).

The patched testbench, written meanwhile, modelled a serializer reset straight from the pin.
Its ``core_reset`` run failed on this version: ``link_valid`` showed the last normal beat
through edge E + 2, and for a three-cycle reset the serializer took it at edge E + 3, which is
F, as a stale beat. The second version clears ``link_valid`` from the second stage too
(commit ff037cd), which gives ``link_valid`` the timing of releases 1.0 to 1.5.

2 Trial 2: fig_ready and link_valid cleared one edge ahead
==========================================================

The final RTL. The flow read setup +29.8 ps after the clock tree and +67.2 ps after the ECO
stage, hold +12.0 ps and ``accum_loop`` +284.1 ps, with no gcell edge over the reserve. The
project's own checks on it (``make frame-pairs-own-checks``, with the flow's parasitics) failed
two items:

- The four-state reset simulation reported 57 gated clocks unknown at 2.5 ns. It required
  every gated clock to be known after edge E + 1, and the core's reset now reaches the gate
  enables after E + 2. The check takes ``+core_reset_stages=3`` for the derivative since
  commit 6630ca0, and it passed on the trial's RTL and netlist, with its bad cases failing.
- The hold-repair cells numbered 1,338 against the ceiling of 1,249 (run r36: 921, trial 1:
  1,174).

The hold cells were read by the register that each one serves, in run r36's layout (rebuilt
from commit 12055ef for the purpose) and in both trials:

============================================  ======  =======  =======
Register group served (pin D)                 r36     trial 1  trial 2
============================================  ======  =======  =======
``u_raster.u_right``                          34      130      120
``u_raster.u_left``                           33      112      50
``u_raster.u_setup``                          42      49       94
``u_accum.previous_write_q``                  25      0        50
``u_accum.stage1_cov``                        0       0        43
``u_split.skid_data``                         25      15       41
All hold cells                                921     1,174    1,338
============================================  ======  =======  =======

They sit on wide register-to-register pipelines whose stages hang on different clock-gate
branches. At FF the later stage's clock arrives 26 ps after the earlier one's in run r36
(``u_raster.u_right.s2_area_rate[19]`` to ``s3_area_rate[19]``, 141.2 and 167.6 ps) and
34.6 ps after it in trial 2, where the path needs one ``HB1xp67``. With a direct connection, a
skew of about 30 ps decides whether each bit of such a pipeline takes a delay cell, so the
count moves by hundreds between layouts of nearly equal netlists. The ceiling is left as it is,
and the closing run reports the miss. The other own checks passed on trial 2.

Trial 2's layout is what ``make frame-pairs-gds`` builds from the closing commit, and the
closing run r41 signs it off.
