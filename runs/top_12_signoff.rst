.. ============================================================================
.. top_12_signoff.rst : the routed top and its whole sign-off run
.. ============================================================================

=============================================================
Run top-12: the top routed to GDS and signed off as it stands
=============================================================

The top was built by ``make DESIGN=reorder_buffer final gds`` at commit
4113fe1 (the GDS rule fixed in the commit after it), on the partition views
of run sc-05. Global routing after repair left 499 gcell edges over the
derated capacity, detailed routing took 494 s on 8 threads and left 14
router violations (11 metal spacing, 3 shorts), and the router's repair on
extracted wires ended at -255.7 ps. The GDS (351 MB) holds the four
partitions' layouts.

The project's own scripts on the routed top gave the following results.

=======================  ==============================================  =======
Script                   Result                                          Verdict
=======================  ==============================================  =======
Flat timing, SS func     setup -255.7 ps, hold +17.7 ps                  fail
Flat timing, FF func     setup -194.0 ps, hold +8.0 ps                   fail
Flat timing, shift       setup +311.6 (SS), +454.0 (FF); hold as func    pass
Clock report, SS         clk_core skew 127.8 ps, insertion 476.7 ps      fail
Clock report, FF         every clock within its targets                  pass
Stack clocks, SS         skew 31.1 ps, insertion 103.2 ps each           pass
Scan shift               10 chains, 50,302 shift edges, no bit lost      pass
Equivalence              final netlist equal to the RTL                  pass
Layout check (placed)    utilization 65.4%, keep-out, pins, chains       pass
Route gate               14 router violations, setup at SS and FF        fail
=======================  ==============================================  =======

``signoff run signoff/reorder_buffer.toml -j 4 --record`` was then run
whole on this layout. Its check lines stood in
``runs/reports/reorder_buffer_signoff.txt`` until later runs replaced them
(that file's history holds them). It ran 10,041 s and ended
``SIGNOFF FAIL reorder_buffer (not signed off): 24 passed; failed:
structure, routing, ir, slack, electrical``. DRC, LVS, clocks, crossings,
equivalence, gate-level runs, mutants and coverage passed. The failing classes were:

::

   FAIL  structure    17 unread inputs not listed: ahb_htrans[0], ahb_hwdata[16..31]
   FAIL  ir           drop/VDD: 6.7257 % (at most 2), 47.1 mV at u_channel3
   FAIL  electrical   slew/func/SS: 314 pins over; worst g_bank[4].u_bank.read_data[306]/D 0.6032 ns
                      port_buffers: egress_ready meets logic with no buffer
   FAIL  routing      rules/Metal_Spacing/M4: 11, rules/Short/M4: 3, at y = 185.820 um
   FAIL  slack        setup/func/SS: -0.23412 ns, g_bank[3] macro rd_out[34] to read_data[290]/D;
                      1041 of 55783 endpoints miss
                      hold/shift/FF: -0.008484 ns, stk2_data[109] to u_channel2/stk_data[109]

The unread inputs have been allowed in the configuration since this run,
because no writable field is wider than 16 bits. The drop is read from the nine M9 pin shapes of each
rail that the grid stage leaves, which stand in for the bumps; the grid
needs a pin on every strap under a bump. The router violations all lie where the two macros of a bank column
abut, at the upper macro's lower edge beside its pins; the columns need a
gap between their macros. The slew failures are the same
unbuffered wires from bank outputs to far read registers that set the
setup miss. The shift-mode hold miss is at the stack ports, where the top
adds no delay ahead of the partition's inputs.

Not done in this run: an ECO on the routed database for the router
violations, and any RTL change for the read path.
