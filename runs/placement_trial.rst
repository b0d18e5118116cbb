First placement of the full design
==================================

This run placed the full-size design for the first time, with ``TAIL_TERMS`` at 1, on the L-shaped floorplan. It ran
``make place`` at commit 3b89d5b and judged the logic depth at both periods with ideal clocks at the slow corner
(1.08 V, 125 C), 5% derates and 0.3 ns of setup uncertainty.

Floorplan and size
------------------

::

   die 2606.88 x 2173.50 um, notch 868.80 x 869.40 um
   utilization 52.0% at floorplan, 52.8% placed, on an L core of 4.808 mm2
   29357 cells inside the core L, none within 10.0 um of a macro
   macro-supply-vias 1600 supply ports of 8 macros, each with a via to Metal5

Timing
------

At 10.0 ns the block met timing but for one endpoint 4 ps short. At 9.615 ns the worst path missed by 0.389 ns
(TNS -14.7 ns), which is 4.0% of the period and inside the 5% that the ECO is allowed to recover by sizing::

   Startpoint: u_afterglow_0.mu_group$_DFF_PN0_
   Endpoint: u_afterglow_0.sum_row_q[13]$_DFF_PN0_
     0.302    0.302 ^ u_afterglow_0.mu_group$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.350    0.653 ^ fanout2948/X (sg13g2_buf_2)
     0.401    1.053 ^ fanout2943/X (sg13g2_buf_2)
     0.407    1.460 ^ fanout2942/X (sg13g2_buf_1)
     ...
              9.336   data arrival time
              8.948   data required time
             -0.389   slack (VIOLATED)

The group select of the afterglow unit drove about 80 loads (the tail, tail sum and coefficient multiplexers), which
took 1.46 ns of buffering before the subtraction and the carry-save tree even started. The SRAM read path into ``rd_q``
had 1.32 ns to spare and the SRAM inputs about 5 ns.

Fix
---

The afterglow unit now keeps the tail states of its two groups in a current and an other register set that swap as the
values pass, and loads the coefficients one cycle ahead, so the group select steers only the swap (commit 32c9d0e). The
unit alone, placed and buffered, went from -1.54 ns to +0.49 ns at 9.615 ns. The placement that follows this change is
recorded with the clock tree and routing run.

What was not checked here: hold (no clock tree yet), and timing at the fast corner.
