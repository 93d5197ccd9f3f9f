=================================================
Run r12: Release 1.0
=================================================

Commit 4160e1b, the release commit of release 1.0, tagged ``v1.0``. In a fresh clone beside
the locked limits, ``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to
GDS and the hand-off views in 24 minutes on 15 cores, and ``signoff run
signoff/pdr_slice.toml --release`` then judged the same build against the release bars in
16 minutes. Against run r11 only documents and the pre-tree behaviour of the targets check
changed, and every figure of run r11 was read again unchanged. The run rewrote
``runs/signoff.csv`` with the same figures.

The sign-off command's verdict in the recording run was::

    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The release run passed every check that the recording run passed, and the record check as
well, which compares the main figures with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the release run gives the verdict ``PASS`` with ``release`` true and no
check left out. ``signoff/pending`` is empty, so nothing is open at the release.

The project's own checks passed in the recording run (``own checks: all passed``), with 70
passing items, none failing and all 36 runs of the clock-gate check passing, and so did the 22
items of ``make check-views``. The main figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF
     - +53.6 ps, +10.3 ps
   * - ``accum_loop`` setup slack at SS
     - +239.1 ps over 64 endpoints
   * - Standard cells after synthesis
     - 58,512
   * - Die area
     - 28,021.6 um\ :sup:`2`
   * - Power at TT on the workload run, static IR drop
     - 70.1 mW, 0.65%
   * - Mutants caught, all and control
     - 96.7%, 85.0%

The manifest of the hand-off views written by ``make views`` in this run is listed below.
The abstract, the netlist, the timing views, the parasitics and the constraints have the same
checksums as in run r11. The GDS differs only in the dates that it records.

.. list-table:: Manifest of run r12, commit 4160e1b
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 12 digits)
   * - ``pdr_slice.gds``
     - 117,608,638
     - 1b9ee88026dd
   * - ``pdr_slice.lef``
     - 1,432,339
     - f610d79e63fe
   * - ``pdr_slice.v``
     - 8,354,300
     - 19a9c9f2c7b4
   * - ``pdr_slice_slow.lib``
     - 831,855
     - 8152319f3683
   * - ``pdr_slice_fast.lib``
     - 848,634
     - f2c8992d20b7
   * - ``pdr_slice_slow.spef``
     - 72,987,205
     - 9d05b633654e
   * - ``pdr_slice_fast.spef``
     - 72,987,364
     - 33301037abdd
   * - ``pdr_slice_func.sdc``
     - 132,987
     - 7318cfad1ced
   * - ``pdr_slice_shift.sdc``
     - 130,233
     - b5387aa31b52

The known limitations of the release are listed in the *Glencoe-PDR Slice Release Notes*,
under release 1.0 (section 4.3 since release 1.3). The DRC deck again ran on 60 of the die's 300 windows in each of the two runs.
