=====================================================
Run r13: First closing run of release 1.1, RTL check
=====================================================

Commit b497ef2, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in about 25 minutes on 15 cores. It was the first whole run with the 60 clock gates,
the scan order by clock-tree leaf, hold repair with the delay cells, the 10% M6 reserve and
58% placement density. The flow builds before it, at the same RTL and 62% density, had
stopped at global routing: first on four M6 edges over the first dose-plane macro with a 15%
M6 reserve, then, with 10%, on one vertical edge west of that macro. At 58% the global routes
of this run had no edge over the reserve. The sign-off command's verdict was SIGNOFF FAIL, with 27 checks passed
and one failed::

    ERROR rtl          0 of 1 items passed, 109 s
    SIGNOFF FAIL pdr_slice (not signed off): 27 passed; failed: rtl; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The check's item read::

    error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
    read_verilog: yosys exited with 1: rtl/pdr_fig_buf.sv:129: ERROR: syntax error,
    unexpected TOK_PROPERTY

The new stage gates clock each element of four unpacked arrays of ``pdr_raster`` from its own
gated clock: the record entries (``fifo_entry``) and the stage denominators, triples and slabs.
The RTL reader took each array as a memory with one write port per clock, which the check
cannot map to registers, and its second reader does not take the RTL assertions that release
1.0 added. Synthesis and the equivalence check read the same RTL without a fault. Commit
36e6cb8 declares the four arrays packed, so that they read as registers; the bench, coverage
and the gate check pass as before. Run r14 is the closing run with that change.

Every other check of the sign-off command passed, and so did the project's own checks and the
checks of the hand-off views in the same run. Setup at SS was +54.3 ps, hold at FF +11.2 ps,
with 920 hold-repair cells, and the power at the streaming point 79.5 mW. These figures are not
used elsewhere, since the RTL changed after the run.
