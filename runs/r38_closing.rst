===========================================
Run r38: Closing run of release 1.6, again
===========================================

The machine that held run r36's build and the release runs r37 was replaced, and every build
result was lost with it. Run r38 rebuilt everything from committed files: commit 895dd76,
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with the folder of locked files beside
it from the start, in 133 minutes on 15 cores, with exit status 0. The sides and thread counts
were those of run r36 (release 1.1 and release 1.2's ECO on 8 layout threads, then the compact
derivative on 7; release 1.4's base and ECO on 7 beside them, then the frame-pair derivative
on 7). Commit 895dd76 differs from run r36's commit 963c79f only in run records, the
specification's trial table, the design review's covering figures, ``runs/signoff.csv`` rows
written by run r36 and pictures; the layout reads none of them.

Every build came out as in run r36::

    release 1.1   synthesized netlist 7114c8d2...   final DEF 32f72639...
    release 1.2   ECO DEF 126bd0b1...
    release 1.4   base DEF 80230fd1...              ECO DEF e74d9099...
    release 1.5   final DEF 1b4c2cff... (sign-off figures equal to runs r33 and r36)
    release 1.6   final DEF 7b59d8af...

The run's ``--record`` rewrote ``runs/signoff.csv`` with the same content, so the file stayed
unchanged in the clone (``git status`` clean after the run). The verdicts were::

    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
      record
    SIGNOFF PASS pdr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_1100_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF OPEN pdr_slice_frame_pairs (not signed off): 26 passed; open: power, ir; not
      applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed on all six configurations (run r36 had found it not applicable on the
first four, since the locked files were not yet beside its clone). The frame-pair derivative's
``power`` and ``ir`` checks stopped as in run r36, on the locked planning figure for
``fakeram_256x128``, a macro that the derivative does not hold (``signoff/pending``)::

    OPEN  power        0 of 1 items passed, 984 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a
            power above zero [open: ...]
    OPEN  ir           0 of 1 items passed, 984 s

Sign-off's figures of both derivatives equal run r36's to the last digit::

    frame pairs  setup_slack_ns=0.070241 hold_slack_ns=0.0109 wire_length_um=4.0016e+05
                 synth_cells=56945 cell_area_um2=9605.5
    compact      setup_slack_ns=0.07509 hold_slack_ns=0.010797 wire_length_um=3.9968e+05
                 synth_cells=56799 cell_area_um2=9618.6

Every own check passed on all six layouts (``own checks: all passed`` six times), as did the
view checks, the spare-cell checks and their bad cases, the frame-pair wrapper's lockstep test
and its bad cases, release 1.4's ECO stage with its cases, the abstract comparisons with their
bad cases, and the energy checks. 59 bad inputs in the run's logs failed as they should, and no
line of those logs reports a bad input that passed. The energy check read::

    frame_pairs: 21.734 mW logic and 87.649 mW with the SRAMs at 1.000 GHz
    PASS  logic_energy   frame_pairs 21.734 pJ per beat, 1.006 times release_1.5's 21.599 pJ,
      at most 1.05 times

The figures of release 1.6 in the README and the release notes, taken from run r36, therefore
stand for run r38 as well.
