======================================
Run r02: First placement at 1.0 GHz
======================================

Commit e7f7619, ``make place`` (synthesis, floorplan, scan swap, global placement, chain
stitching, repair and detailed placement), 8 threads, 44 s wall time.

The core is 192.240 x 138.240 um (1.39:1), sized from the synthesized area at 54%
starting utilization and snapped to whole rows and sites, which gives 53.35%. The plane
channel between the two macro pairs is 31.536 um wide. Scan swapped all 10,349 flops
and stitched eight chains of 1,282 to 1,283 flops on ``clk`` and one of 86 on ``reg_clk``.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV (10% on the macros)
and 30 ps uncertainty, and ideal clocks, is listed below.

.. list-table:: Placed setup slack at SS, commit e7f7619
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
   * - clk
     - +24.4
     - 0
   * - reg_clk
     - +893.6
     - 0
   * - accum_loop
     - +387.8
     - 0

The worst ``clk`` paths are inside the rasterizer's edge-term and lane stages, all within
+50 ps. The accumulate loop runs from ``u_accum.acc_q`` through the bypass select and the
saturating adders back to ``u_accum.acc_q`` in 550 ps::

    Startpoint: u_accum.acc_q[0]$_DFF_P_
    Endpoint: u_accum.acc_q[2]$_DFF_P_
    Path Group: accum_loop
                             550.3   data arrival time
                             387.8   slack (MET)

The clock tree is not built in this run, so clock latency, skew and hold are not judged.
