.. ============================================================================
.. sc_02_staging_congestion.rst : partition placement overflowed at the staging band
.. ============================================================================

=====================================================
Run sc-02: staging band congestion in the partition
=====================================================

The first placement of the partition met setup at SS (clk_core WNS +30.5 ps)
but its global route overflowed badly.

::

   GRT: Overflow 64,341 tracks; M3 77% used, M5 67%
   GRT-9012: 27% of the die asks for more than detailed routing can fill,
             up to 255% near (58.1, 53.6) um

A 5 um map of the congestion report showed vertical overflow along the lower
edge of the staging band. The band was a fence holding only the 4,659
flip-flops behind the cell bus, so the 8:1 output multiplexers were placed
below it and every staging flip-flop's output crossed the band edge. The
band had been sized from the area of plain flip-flops and was 89% full once
they became scan flip-flops. M5 straps at a 2.16 um pitch also took about a
quarter of M5. A clock tree built before the global route gave the same
overflow, so the gated clock nets were not the cause.

The fix put the multiplexers into the band with the registers they join
(7,115 cells), sized the band from the scan flip-flops' area at 72%, and set
the M5 straps to the platform's 5.4 um pitch.

The following table gives the figures before and after.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Global route overflow       64,341      10
Die area over capacity      27%         0
Placed WNS clk_core (ps)    +30.5       +24.1
Placed WNS clk_stk (ps)     +131.8      +135.0
Placed utilization          72.6%       72.8%
SLVT share                  7.1%        7.1%
==========================  ==========  ==========

Hold, clock trees and routing were not run here.
