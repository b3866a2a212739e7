.. ============================================================================
.. sc_04_routed.rst : partition clock trees, routing and sign-off
.. ============================================================================

=============================================
Run sc-04: partition routed and signed off
=============================================

The partition was taken from placement through clock trees, routing, GDS
and per-corner views (commit 1c583f0), and a whole sign-off run was made on
the routed database. The clock wires are estimated on M5, and the six
register-file clock pins are joined to the nearest leaves after the tree.
Each joined leaf driver is a BUFx12, because the first run read 67 ps of
clock slew against the 60 ps limit.

Four runs were needed. Run 1 failed on 78 unbuffered input ports and the
clock slew. Run 2 failed on ``scan_out[1]``, which the chains reach after the
output buffers go in. Runs 3 to 6 pass every timing item. The following
lines are from the whole run.

::

   PASS placement grid macros lvs drc routing electrical parasitics corners slack
        clocks sdc constrained exceptions equiv rtl structure design size lock
   figures: cell area 4034.3 um2, wire 151750 um, setup +28.7 ps, hold +7.3 ps

The following table gives the timing figures by mode.

======  ==========  ==========  =========  =========
Mode    Setup SS    Setup FF    Hold SS    Hold FF
======  ==========  ==========  =========  =========
func    +28.7 ps    +122.9 ps   +24.7 ps   +7.3 ps
shift   +338.4 ps   +478.5 ps   +24.7 ps   +7.3 ps
======  ==========  ==========  =========  =========

The clk_core mean arrival is 158.8 ps at SS, which the top's tree balances
to. The bench, coverage, mutants, gatesim, power and drop checks failed
because the configuration lacked the top's macros, which the top's bench
instantiates. Measured with them added in a scratch copy of the
configuration, the static drop was 1.41% on VDD and 1.21% on VSS against
1.0%, at the register files, whose M4 rails met only one or two M5 straps.
A macro grid of M5 at 1.08 um brought it to 1.02%, and a second core M5 set
half a pitch over to 0.42%, routed clean with setup and hold still met.
That grid is in ``flow/stack_channel/pdn.tcl`` (commit 1c583f0), but no
whole sign-off run has been made on it yet, so the drop is still listed as
open. The equivalence proof of the final netlist passed.
