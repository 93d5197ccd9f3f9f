=================================
Glencoe-PDR Slice Release Notes
=================================

1 Release 1.0
=============

Release 1.0 is the first hand-off of ``pdr_slice`` to chip integration. It is the flat ASAP7
block at 1.0 GHz with nine SRAM macros, signed off at the locked limits, with the cell count
set to the requirements' estimate of 48,000 and the die area held to the frozen outline of
196.56 x 142.56 um. The repository holds the sources from which ``make`` rebuilds every result.
No view, netlist, GDS or parasitics file is kept in it.

1.1 Contents
------------

The release contains the items listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, SRAM wrappers and macro models
     - ``rtl/``, ``macros/``
   * - Reference model and self-checking testbench
     - ``model/``, ``tb/``
   * - Constraints of ``func`` and ``shift``
     - ``constraints/``
   * - Synthesis, layout and ECO flow
     - ``Makefile``, ``flow/``, ``tools/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - The project's own checks and their bad inputs
     - ``scripts/``, ``tests/cases/``
   * - Specification, interface, integration notes, review findings
     - ``doc/``
   * - Run table, run records and pictures
     - ``runs/``

The hand-off views (GDS, LEF, Liberty at SS and FF, the final netlist, SPEF at SS and FF and
the SDC of each mode) are built by ``make views`` into ``build/flow/views`` with a manifest of
sizes, checksums and the source commit. How the chip level uses them is given in the
*Glencoe-PDR Slice Integration Notes*.

1.2 Figures
-----------

The figures below come from the whole sign-off run r11 at commit 0a0fad4, whose design files
equal those of the release. The release run at the release commit is named in the README.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run r11
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
   * - Setup slack at SS, 5% OCV
     - at least 0
     - +53.6 ps
   * - Hold slack at FF
     - at least 0
     - +10.3 ps
   * - ``accum_loop`` setup slack at SS
     - positive
     - +239.1 ps
   * - Serializer link, setup at SS and hold at FF
     - at least 0
     - +139.7 ps, +17.6 ps
   * - Standard cells after synthesis
     - at most 72,000
     - 58,512
   * - Die area
     - at most 28,022 um\ :sup:`2`
     - 28,021.6 um\ :sup:`2`
   * - Static IR drop
     - 3%
     - 0.65%
   * - Power at TT on the workload
     - none set
     - 70.1 mW
   * - Sustained throughput
     - 1 beat per cycle
     - 1.000
   * - Line and branch coverage
     - 90%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 85.0%

2 Known limitations
===================

The limitations of release 1.0 are listed below. None of them is a failed check.

- The SRAMs have typical-only timing views, which serve both corners with a derate, so every
  slack on an SRAM path is an estimate. The kit has no layout for them, so the GDS holds
  empty cells and DRC and LVS treat them as black boxes.
- The DRC deck ran on 60 of the die's 300 windows in each sign-off run. Four more draws of 60
  windows on the same layout found no marker outside the stock classes (run r09). The draws
  overlap, and together they do not cover the die.
- Four mutants of the sign-off draw survive (24, 90, 97 and 109), and mutant 109 of a second
  draw. Two RTL assertions show 24 and 109, but the sign-off command runs its mutants without
  assertions. For 90, 97 and 109 of the second draw no port, counter or assertion shows a
  difference, and the reasons rest on simulation and reasoning, not on a proof (runs r07, r09
  and r11).
- Hold at FF is +10.3 ps, against a repair margin of 12 ps that is meant for the chip level's
  flat timing.
- The RTL assertions of ``pdr_accum`` and ``pdr_raster`` can fire before the first reset in a
  simulation from a random start state (run r07).
- If the core reset ends before the register-port reset has acted at power-up, one register
  access with random fields can take place. Its effects are overwritten by the writes that
  software must make before the first tile (*Glencoe-PDR Slice Integration Notes*, section 7).
- The block's IR drop was analysed from its own M9 supply pins. The chip's grid shares the 3%
  limit.
- The GDS was not compared with the LEF abstract, the written mode constraints were not read
  back, and ``shift`` mode was not compared between the timing views and the block (run r10).
