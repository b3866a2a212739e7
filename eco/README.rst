.. ============================================================================
.. README.rst : functional ECO patches of release 1.1
.. ============================================================================

==============
Functional ECO
==============

Release 1.1 is release 1.0's routed top with one functional change, made as
an ECO on the routed database. The change stands here as two patches to
``rtl/`` and ``tb/``.

Release 1.2 is a new layout of both levels from ``rtl/``. Since commit
``2309d89``, ``rtl/`` and ``tb/`` contain both patches, so the ECO flow is
outside the build and CI. It runs at commit ``f791eff`` (release 1.1), where
the make variant ``FLOW_VARIANT=eco`` of the top applies the patches, in
name order, to a copy of ``rtl/`` and ``tb/`` in
``build/reorder_buffer_eco/source``. The flow's files stay in the tree: the
patches and ``design.json`` here, ``flow/reorder_buffer/eco.mk``
with its ``eco_place.tcl`` and ``eco_route.tcl``,
``flow/lib/eco_cones.py`` and ``signoff/reorder_buffer_eco.toml``.

1 Patches
=========

The following table lists the patches.

=====================  =======================================================
Patch                  Change
=====================  =======================================================
``bench.patch``        ``reset_core`` places beat 0 of a cell at the first and
                       the second stack edge after the core reset's release
                       and checks at the ``stk*`` pins that the first is
                       ignored without a count and the second is taken.
``late_drop.patch``    The release arbiter counts a late head that is lost to
                       its context's skip (interface section 7). Two event
                       bits, found from registered state one and two cycles
                       after the skip, join the window drop merge, which sums
                       the banks' drops and these bits a cycle ahead of its
                       count.
=====================  =======================================================

2 Flow
======

At commit ``f791eff``, ``make DESIGN=reorder_buffer FLOW_VARIANT=eco final``
runs the following stages after release 1.0's top has reached its final
stage.

``source``
   Copies ``rtl/`` and ``tb/`` and applies the patches.

``synth``
   Synthesizes the patched RTL as the release top was synthesized.

``eco_place``
   ``flow/lib/eco_cones.py`` compares each register, macro input and output
   port of the two synthesized netlists, structurally and then in a
   bit-parallel simulation with biased random patterns. For each new or
   changed register it copies the new input cone into the routed database,
   and reuses a routed net wherever one has the cone's function on the same
   leaves. New loads on a routed net hang behind a buffer next to its driver.
   Gates left without loads are removed. New cells are placed at the middle
   of their pins with every start cell locked, and repaired on estimated
   wires with every start cell and net held. The new registers take a clock
   leaf and scan enable from their nearest register, and form one stretch
   of scan chain ahead of ``u_window_drops.pulse``.

``eco_route``
   Routes the touched nets again, then repairs setup and hold on extracted
   wires with the start cells locked, and fills.

``final``
   As for the release top.

``signoff/reorder_buffer_eco.toml`` signs off the result against release
1.0's routed top as its frozen start.
