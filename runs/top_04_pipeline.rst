.. ============================================================================
.. top_04_pipeline.rst : top paths across the die and the RTL that fixed them
.. ============================================================================

=========================================================
Runs top-01 to top-05: the top's long paths at placement
=========================================================

The first placements of the top on its floorplan missed clk_core by 100 to
270 ps, with TNS of about -100 ns. Once constraint artefacts were set aside
(the AHB and stack resets crossed from their ports with most of their period
spent outside, fixed by registering each on its own clock in commit
18b67e9), the worst paths joined a central decision with data spread over
the 455 um die in one cycle.

::

   u_release_arbiter.release_granted[1] -> ... -> g_header[0].u_header.u_ram.u_macro/wd_in[25]
     7 buffers in a row, 967.3 ps arrival, slack -359.8 ps (top-01)

The following table lists each RTL change with its path group (commit
fff0586, slack of the worst path in the group, placements of top-04).

==============================================  =====================  ===========
Change                                          Path group             Slack (ps)
==============================================  =====================  ===========
Bank read register returns to zero, OR mux      read data to CRC       -125 to -6
Header macro keeps copies of descriptors        descriptor to header   -117 to +2
One register on each cell bus                   partition to far bank  -116 to met
Window check pass held from first transfer      bus check to enable    -87 to met
R9 hold compared for both entries at once       landing to enable      -86 to +24
Pull credits prepared from registers            stage_full to credit   -106 to +39
Retire check decoded a cycle ahead              head to retire         -102 to +7
==============================================  =====================  ===========

The cell-bus register costs one edge. Partition 0's bus reached banks 6 and 7
only after about 490 ps of buffering, so no logic change could close it. The
path from the last beat to the window write is now 2 stack and 14 core edges,
exactly the specification's limit. Run top-05 (commit f40560a) placed the
result with the make driver on the routed partition's views at clk_core WNS
+27.2 ps, TNS 0, hold +34.4 ps and an SLVT share of 15.6%.

Not run at the top: global route on the new RTL (the last, top-03, had 4,727
tracks of overflow with 65 gcell edges short of real tracks, at the channel
between partitions 1 and 2 and the mouth of bank 2's channel), clock trees,
detailed routing and any whole sign-off run.
