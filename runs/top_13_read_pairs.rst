.. ============================================================================
.. top_13_read_pairs.rst : first egress mux level over bank pairs
.. ============================================================================

======================================================================================
Runs top-13 and top-14: the egress mux over bank pairs, and where the top's misses lie
======================================================================================

Run top-14 rebuilt the top of commit 4113fe1 to global route on this
machine (``make DESIGN=reorder_buffer grt``, 8 threads) as a reference. It
came out as run top-12 had: 74,445 cells at synthesis, -9.7 ps at
placement, -290.5 ps and 499 gcell edges over the derated capacity at
global route.

Run top-13 changed only ``rtl/top/egress_pipeline.sv``, on a branch that
was not merged: the first mux level joined pairs of neighbouring banks in
place of groups of four, and each group register held the whole CRC part
of its data (32 bits) in place of eight per-chunk parts (256 bits). The
aim was a first stage that spans one bank slot, so that each bank's read
registers stay beside its macros. The bench's workload, backpressure,
latency, errors and aligned runs passed on it (latency 23 core cycles,
release 755.3 Gb/s). It was built with the same command.

========================  ================  ====================
Figure                    top-14            top-13
========================  ================  ====================
Cells at synthesis        74,445            86,774
Die (um)                  463.5 x 235.4     469.6 x 237.6
Placement WNS / TNS       -9.7 / -0.03 ns   -78.6 / -13.8 ns
Global route WNS / TNS    -290.5 / -24.1 n  s  -267.0 / -42.4 ns
Gcell edges over derated  499               564
========================  ================  ====================

The failing endpoints were then sorted by start and end register after a
second global route of each saved database (5 congestion iterations,
scratch script, SS, functional constraints). Top-14 had 1,435 failing
endpoints on clk_core and top-13 had 968. The classes were the same in
both:

=================================================  ============  ============
Start to end                                       top-14        top-13
=================================================  ============  ============
Bank entry select to macro write data (``wd_in``)  262, -198 ps  249, -82 ps
Read register to first-level CRC register          276, -115 ps  117, -80 ps
Cell bus register to macro write data              224, -97 ps   101, -66 ps
Entry data done to macro write data                123, -102 ps  100, -132 ps
Egress register to ``egress_data`` pins            103, -49 ps   98, -53 ps
Cell bus register to retire hit                    108, -48 ps   92, -40 ps
Entry valid to macro write data                    20, -168 ps   18, -184 ps
=================================================  ============  ============

The pairs shortened the read side, but the stage's own report at global
route was worse in total (-42.4 ns against -24.1 ns), its worst path moved
to the read-done enable's fan-out into the read registers (-267.0 ps), and
the design grew by 12,300 cells. The misses on the write side into the
macros, which no egress change touches, are as many as those on the read
side. The change was not kept. The top's misses come from wires into and
out of the bank macros' pin edges, where every M4 track carries a pin and
only M6 runs horizontally over the banks; that is a matter of the
floorplan and placement, not of one RTL path.
