======================================================
Run r28: Trial layouts and sign-off of release 1.4
======================================================

Trial runs of the base with spare cells and of the stall-flag ECO, from commit 1088eec (the plan
of specification section 10) to commit 90e7387, in working builds. None of them is a release
result. They were run to find faults before the closing run r29, and every figure here was
measured again there.

1 Spare cells and the credit register
=====================================

The first layout of the base with ``flow/spares.tcl`` started while the review of design review
section 5 was ending, and finished after it. It was laid out twice from release 1.3's
synthesized netlist, with the same result, and once more in the main build at commit 33e4fb6,
with a byte-identical final DEF (SHA-256 80230fd1...). Release 1.1's global placement,
placement and clock-tree stages were rebuilt with the new scripts and came out byte-identical.

The pattern gave 71 clusters: 59 from the lattice, 19 of them moved off a macro or its halo, and
12 added where a sample lay more than 18 um from every centre. They hold 781 cells and 91.1
um\ :sup:`2`, 0.93% of the final cell area, and the worst point of the standard-cell area lies
15.5 um from a cluster. The spare-cell check passed on the placed and the final layout, and
failed on each of its six bad layouts.

``u_reorder.credit_q`` was placed 3.1 um from ``link_credit``, against 47.5 um in run r26. Its
input buffer and its two delay cells (now an ``HB4xp67`` and an ``HB1xp67``) stand within about
1 um of it, and repair sized it to ``SDFHx2``. With each run's sign-off parasitics the project's
targets check read the figures below.

==========================  ===========  ===========
``link_credit``             r26          r28, base
==========================  ===========  ===========
Register from the pin       47.5 um      3.1 um
Setup at SS                 +50.0 ps     +60.6 ps
Hold at FF                  +19.1 ps     +13.7 ps
==========================  ===========  ===========

It is still the worst setup path of the block, 10.6 ps better.

2 Sign-off of the base
======================

``signoff run signoff/pdr_slice_1100.toml`` on the base (commit 33e4fb6) passed::

    SIGNOFF PASS pdr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults

Setup at SS was +61.6 ps (``shift`` +311.7 ps), hold at FF +10.5 ps, the clock skew 35.6 ps and
the port skew 15.6 ps, power 88.19 mW and the drop 0.72%. ``make grade-own-checks`` with those
parasitics passed. The ``accum_loop`` group fell from +236.1 ps in run r26 to +167.6 ps. Both
runs had the loop at +148.1 ps after placement, and run r26's repair after the tree had resized
its start register and select inverter as a side effect of 21,077 resizes, where this layout's
repair made 10,231. The loop keeps 67.6 ps over its target. The tree builder gave the 71 spare
flops, which hang on the free-running ``clk`` where most registers sit behind clock gates, 23
leaves of their own, so the skew rose from 23.8 to 35.6 ps, under the 45 ps limit.

3 The ECO
=========

The routing method was first tried on run r26's final DEF: five short nets were disconnected,
connected again and routed with every other net held as special wiring, and the DEF and GDS
comparisons showed only those nets changed, on M2 to M5 and V1 to V4.

On the base, ``scripts/eco2_map.py`` found the needed functions in existing nets, except three.
The input buffer's net of ``fig_valid`` runs on M6, so the D net of ``u_fig_in.pin_valid_q``
(``fig_valid & ~rst``) was taken, as section 10.7 allows. No net carries ``credits != 0`` or the
read strobe of ``STATUS``, so the credit term is a NAND2 of ``frame_full[read_frame]`` and a net
that equals ``credits == 0`` wherever that frame is full, with an inverter, and the strobe is a
NOR2 of two existing nets. ``~(rst | clear)`` exists, so the plan's shared inverter was not
needed. 11 gates and 2 flops from clusters 44, 50, 55, 56, 60 and 61 were used, 29 nets changed
(18 of the base's and 11 new), and the longest new connection is 59.7 um from driver to load.
19 spare flops were left out because their scan links are routed on V5 or above.

The changed nets routed in 12 s with 69,877 nets held, with no router marker, and the spliced
DEF differs from the base's only in those nets. The mask comparison found M2 to M5 and V1 to V4
changed and nothing else. By the flow's timer the new paths had +173.1 ps of setup at SS and
+37.5 ps of hold at FF. ``signoff run signoff/pdr_slice_1100_eco2.toml`` gave 29 checks passed,
``frozen`` among them with cells added, removed, resized and moved all 0 and 29 nets rerouted,
and failed only ``record``, since ``runs/signoff.csv`` had no row for the ECO yet::

    error run: runs/signoff.csv has no row for pdr_slice_1100_eco2: run once with --record,
      and commit it
    SIGNOFF FAIL pdr_slice_1100_eco2 (not signed off): 29 passed; failed: record

``make eco2-own-checks``, ``eco2-views``, ``eco2-check-views`` (abstract equal to the base's),
``eco2-power-points`` and ``eco2-energy`` (21.995 pJ per beat, 1.021 times release 1.2's) passed.

4 What failed
=============

- The patched bench first carried the flag tests as six runs of their own, 18 in all, and
  sign-off's design check allows at most 12 (``fail bench/runs: 18 runs (at most 12)``). The
  tests now run as a second phase of six of the grade's runs (commit 65dbd96).
- The first ``make eco2-own-checks`` began to lay the grade out again under ``build/eco2``,
  because make's ``-o`` options, which keep the ECO's final files from being rebuilt, do not
  reach a sub-make. It was stopped in the routing stage before any result was written, and the
  options are now passed on (commit 90e7387).
- The ECO's picture first marked every spare on a changed tie net as used (60 of them). It now
  takes the used spares from the edits (13).
