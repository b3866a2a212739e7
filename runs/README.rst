.. ============================================================================
.. README.rst : table of the implementation runs
.. ============================================================================

=============
Runs
=============

Every run that decided something is listed in the following table, failed
ones too. Slack is at SS with the functional constraints; placement figures
use ideal clocks. Overflow is global-route tracks over capacity. Cell area
is the standard cells' area in um² at the run's stage (at synthesis for
top-05, with the RAMs for sc-01), and Cells counts its standard cells other
than fill, tap and decap cells; runs whose count was not read say so.

======  ==============  ==========  =========  ========  =========  =========  ===  ===============  ========  ========
Run     Level           Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow   DRC  Cell area (um2)  Cells     Commit
======  ==============  ==========  =========  ========  =========  =========  ===  ===============  ========  ========
sc-01   stack_channel   synthesis   not timed  -         -          -          -    3,830 with RAMs  17,147    d70e4c1
sc-02   stack_channel   placement   +30.5      0         not read   64,341     -    -                -         d70e4c1
sc-02   stack_channel   placement   +24.1      0         not read   10         -    -                -         85ad4c7
sc-03   stack_channel   placement   +31.5      0         +2.8       11         -    4,514            not read  82a3599
sc-04   stack_channel   routed      +28.7      0         +7.3 (FF)  0          0    4,034            not read  1c583f0
top-01  reorder_buffer  global rte  -268.7     -121,808  not read   2,160      -    -                -         6bece9d
top-02  reorder_buffer  placement   -101.8     -101,288  not read   3,984      -    -                -         6bece9d
top-03  reorder_buffer  global rte  -107       -9,484    +32        4,727      -    -                -         18b67e9
top-04  reorder_buffer  placement   -6.6       -6.6      +36        not run    -    -                -         fff0586
top-05  reorder_buffer  placement   +27.2      0         +34.4      not run    -    12,934           not read  f40560a
sc-05   stack_channel   sign-off    +26.6      0         +7.4       0          0    4,023            not read  4113fe1
top-06  reorder_buffer  global rte  -725.6     -193,663  +36.3      58,495     -    -                -         f40560a
top-07  reorder_buffer  global rte  -252.2     -113,018  +31.5      25,180     -    -                -         f40560a
top-08  reorder_buffer  global rte  not read   -         -          108,231    -    -                -         f40560a
top-09  reorder_buffer  global rte  -273.6     -172,757  not read   23,739     -    -                -         f40560a
top-10  reorder_buffer  global rte  -340.0     -111,189  not read   16,495     -    -                -         f40560a
top-11  reorder_buffer  global rte  -548.1     -269,961  +33.2      2,610      -    -                -         4113fe1
top-12  reorder_buffer  routed      -255.7     -36,114   +8.1       499 edges  14   -                -         4113fe1
top-14  reorder_buffer  global rte  -290.5     -24,103   -26.5      499 edges  -    -                -         aa067f6
top-13  reorder_buffer  global rte  -267.0     -42,429   -13.4      564 edges  -    -                -         5690d5b
sc-06   stack_channel   sign-off    +26.6      0         +7.4       0          0    4,023            not read  9a74c4d
top-15  reorder_buffer  routed      -252.1     -42,197   -28.6      853 edges  0    -                -         9a74c4d
top-16  reorder_buffer  routed      -142.1     -58,072   +3.3 (FF)  1,010      0    -                -         475e46f
top-17  reorder_buffer  routed      -51.4      -2,989    +8.1 (FF)  808        0    -                -         c00c789
top-18  reorder_buffer  global rte  -126.5     -8,079    -26.9      965        -    -                -         08aa417+
top-19  reorder_buffer  global rte  -121.7     -5,937    -25.2      1,029      -    -                -         08aa417+
sc-07   stack_channel   sign-off    +26.6      0         +7.4       0          0    4,023            not read  561cdc9
top-20  reorder_buffer  routed      -43.1      -3,197    +2.5 (FF)  381        0    -                -         43bb6de+
top-21  reorder_buffer  global rte  -93.5      -21,860   -16.5      318        -    -                -         1d75799+
top-22  reorder_buffer  routed      -51.4      -2,443    +8.1 (FF)  808        0    -                -         74251cd
sc-08   stack_channel   sign-off    +26.6      0         +7.4       0          0    4,023            not read  8ab6eb6
top-23  reorder_buffer  routed      -65.7      -2,949    +8.1 (FF)  181        0    -                -         8ab6eb6
top-24  reorder_buffer  routed      +3.8       0         +8.0 (FF)  233        0    19,721           126,611   b863283
top-24  reorder_buffer  sign-off    +3.2       0         +5.4 (FF)  233        0    19,427           126,611   b863283
top-25  reorder_buffer  routed      +3.8       0         +8.0 (FF)  233        0    -                -         8914433
sc-09   stack_channel   sign-off    +26.6      0         +7.4       0          0    4,023            21,312    79f3cf2
top-26  reorder_buffer  timing ECO  -85.9      -101,298  +4.6 (FF)  178        0    -                -         111311e+
top-27  reorder_buffer  sign-off    +3.2       0         +5.4 (FF)  233        0    19,427           126,616   8e833c0
sc-10   stack_channel   sign-off    +26.6      0         +7.4 (FF)  0          0    4,023            21,312    90bf2b9
top-28  reorder_buffer  sign-off    +3.2       0         +5.4 (FF)  233        0    19,427           126,616   90bf2b9
top-29  reorder_buffer  placement   -38.4      -3,588    +21.5      not run    -    -                -         838a62e
top-30  reorder_buffer  placement   -64.3      -11,731   +31.4      not run    -    -                -         2db37e9
top-31  reorder_buffer  global rte  -298.1     -55,978   -11.6      842 edges  -    20,567           132,469   ff731a1
sc-11   stack_channel   sign-off    +26.6      0         +7.4 (FF)  0          0    4,023            21,312    c36193c
top-32  reorder_buffer  sign-off    +3.2       0         +5.4 (FF)  233        0    19,427           126,616   c36193c
top-33  reorder_buffer  ECO route   +0.3       0         +8.0 (FF)  -          0    -                127,239   79dc7b2
top-33  reorder_buffer  sign-off    +3.0       0         +5.4 (FF)  -          0    19,494           127,239   79dc7b2
top-34  reorder_buffer  global rte  -328.2     -176,324  -12.3      2,426      -    -                177,473   a85368a+
top-35  reorder_buffer  placement   -285.1     -122,849  +40.1      not run    -    -                142,786   3e9034a
top-36  reorder_buffer  placement   -218.3     -79,339   not read   not run    -    -                139,589   f791eff+
top-37  reorder_buffer  routed      +1.7       0         +8.1 (FF)  101        0    19,657           126,519   9568a87
sc-12   stack_channel   sign-off    +19.7      0         +6.7 (FF)  0          0    4,132            18,188    4a31a85
top-38  reorder_buffer  routed      -71.0      -12,761   +8.2 (FF)  378        0    20,321           133,108   b85af42
top-39  reorder_buffer  routed      -13.5      -55       +8.1 (FF)  145        0    20,263           131,676   c275464
top-39  reorder_buffer  sign-off    -11.8      -38       +4.3       145        0    19,970           131,676   c275464
sc-13   stack_channel   sign-off    +12.4      0         +7.5 (FF)  0          0    4,119            18,184    69b85cd
top-40  reorder_buffer  routed      -122.0     -10,485   +8.2 (FF)  744        0    -                -         a6b07ae
top-44  reorder_buffer  global rte  -113.3     -15,543   not read   302        -    -                -         f9e26ba+
top-47  reorder_buffer  global rte  -208.9     -161,375  -66.5      11,664     -    -                -         34318cc+
top-53  reorder_buffer  global rte  -280.7     -40,386   -7.5       1,805      -    -                -         840279d
top-55  reorder_buffer  global rte  -62.0      -2,627    +4.5       683        -    -                -         a7a0848
top-55  reorder_buffer  routed      -13.4      -189      +10 (FF)   683        0    -                -         c403361
top-57  reorder_buffer  routed      -50.8      -20,472   +8.1 (FF)  120        0    -                -         c403361+
sc-14   stack_channel   sign-off    +12.4      0         +7.5 (FF)  0          0    4,119            18,184    c403361
top-58  reorder_buffer  routed      +0.55      0         +10 (FF)   683        0    -                115,567   9b63342
top-58  reorder_buffer  sign-off    -10.9      -94       +8.1       683        0    19,190           115,567   9b63342
sc-15   stack_channel   routed      +18.2      0         +8.0 (FF)  0          0    -                not read  a50fbb4
top-59  reorder_buffer  global rte  -174.0     -         not read   304 edges  -    -                not read  701f5c4+
top-60  reorder_buffer  global rte  -137.0     -         not read   1,119      -    -                not read  701f5c4+
top-61  reorder_buffer  global rte  -484.7     -140,840  -35.9      425        -    -                not read  998580a+
top-62  reorder_buffer  global rte  -308.6     -206,034  +0.8       63         -    -                not read  a50fbb4
top-64  reorder_buffer  global rte  -766.3     -2.07e6   -165.6     14,347     -    -                not read  a50fbb4+
top-66  reorder_buffer  global rte  -555.2     -1.19e6   -55.8      13,224     -    -                not read  a50fbb4+
top-68  reorder_buffer  routed      +2.1       0         +8.1 (FF)  106        0    -                not read  0df10e0+
top-68  reorder_buffer  sign-off    -4.2       not read  not read   106        -    -                not read  0df10e0+
top-69  reorder_buffer  global rte  -137.4     -72,084   -17.9      726        -    -                not read  0df10e0+
top-70  reorder_buffer  routed      +5.4       0         +8.1 (FF)  106        0    -                116,871   2cd1f92
sc-16   stack_channel   sign-off    +17.7      0         +7.3 (FF)  0          0    4,095            18,188    7b8abd2
top-71  reorder_buffer  routed      +5.4       0         +8.1 (FF)  106        0    -                116,871   7b8abd2
top-71  reorder_buffer  sign-off    -1.8       -1.8      +7.3 (FF)  106        0    -                116,871   7b8abd2
top-72  reorder_buffer  routed      +7.8       0         +9.5 (FF)  62         0    19,924           119,928   14200c5
top-72  reorder_buffer  sign-off    +4.5       0         +8.1 (FF)  62         0    -                119,928   14200c5
top-73  reorder_buffer  routed      -9.0       -14.5     +5.5 (FF)  not kept   -    -                not read  14200c5+
top-74  reorder_buffer  global rte  -46.7      not read  +1.4       44         -    -                -         82323af+
top-75  reorder_buffer  routed      +11.9      0         +8.5 (FF)  56         0    20,027           122,181   b335fae
sc-17   stack_channel   sign-off    +17.7      0         +7.3 (FF)  0          0    4,095            18,188    b335fae
top-76  reorder_buffer  routed      +11.9      0         +8.5 (FF)  56         0    20,027           122,181   b335fae
top-76  reorder_buffer  sign-off    not read   -         not read   56         -    -                122,181   b335fae
top-77  reorder_buffer  routed      -4.6       -4.6      +4.5 (FF)  106        0    20,403           120,507   4b2ee81
======  ==============  ==========  =========  ========  =========  =========  ===  ===============  ========  ========

Runs top-01 to top-03 were made with scratch settings outside the make
driver while the top's flow was brought up. Run top-04 was placed from a
worktree with a scratch configuration. Run top-05 is the first made by
``make DESIGN=reorder_buffer place``. Runs top-06 to top-11 are global
routes of scratch placements (``top_06_congestion.rst``); top-06 to top-10
use a route adjustment of 0.2 and count tracks over the derated capacity,
top-11 uses 0.05. Run top-12 is the top routed by the make driver; its
overflow is the gcell edges over the derated capacity at global route, and
its DRC count is the router's. Run sc-05 is the partition's whole sign-off
run (``sc_05_signoff.rst``), and sc-06 the same run on the partition rebuilt
on this machine (``sc_06_signoff.rst``). Run top-14 rebuilt the top of
commit 4113fe1 as a reference, and top-13 tried the egress mux over bank
pairs on an unmerged branch (``top_13_read_pairs.rst``). Run top-15 was built
from the working tree of commit 9a74c4d without its memory clock change
(bank gap, held port nets, shift hold at the stack ports, denser M8), and
top-16 from commit 475e46f with the ECO stage after routing
(``top_16_signoff.rst``). For routed runs the overflow is the gcell edges
over the derated capacity at global route and the DRC count is the last
routing stage's; hold is the worse corner's. Run top-17 placed the memory
clock pins in the tree's balance, raised the area price of repair and
swapped SLVT cells back to LVT at the final stage (``top_17_signoff.rst``).
Run top-18 was built from the working tree of commit 08aa417 with the
memory clock pins aimed 40 ps after the registers' mean, and was stopped
after global routing, since hold repair at the tree stage reached its
buffer limit and global routing read worse than top-17. Run top-19 was
built from the same commit with the top's stages at the router's high
effort, which placed again on new logic; global routing read worse than
top-17, so that was not kept either. Neither change was committed. Run
sc-07 is the partition's whole sign-off run on
the partition rebuilt at commit 561cdc9 (``SIGNOFF PASS``, 27 checks, in
918 s, with the figures of sc-05 and sc-06;
``reports/stack_channel_signoff.txt``). With it in the build folder, the
top's levels check passed on its own (``--only levels``), which the whole
run of top-17, made in a clone without a partition run, had failed. Run top-20 was built from the working tree
of commit 43bb6de with 40% of the slew limit kept in hand on the scan
enable tree. The flow then read no slew miss, but sign-off's electrical
check (``--only electrical,slack``) found 528 pins over at SS, 440 of them
scan enable pins, against 366 in top-17, and setup -47.4 ps at SS. The
margin does not reach the cause of sign-off's higher reading, so the
change was not kept.

Runs sc-11 and top-32 are one ``make signoff`` run at commit c36193c on the
build of sc-10 and top-28, with no stage redone (``signoff_02.rst``): the
bench gained the cases that catch two more of the partition's mutants, and
both levels ended ``SIGNOFF PASS`` again.

Runs top-34 to top-39 and sc-12 are release 1.2 (``top_34_release_1_2.rst``):
the RTL mended for overflow under legal traffic, lost open errors and the
late cell at a drain's end, and both levels laid out again. Run top-34 tried
four landing entries a bank and was stopped at global routing. Runs top-35
placed 210 to 285 ps short with the taller partition, and run top-36 placed
release 1.0's top with the new partition's views, one change at a time, which
showed the lost crossbar band height as the cause. Run top-37 closed, with
both outlines over their die areas. Run sc-12 is the partition's whole
sign-off run in a clean clone (``SIGNOFF PASS``, 28 checks), and runs top-38
and top-39 the top within its die area, with the crossbar band at 67.32 and
67.59 um. Run top-39 is release 1.2's top. Slack of top-34 to top-36 and of
the routed runs is the router's; top-36's row is its second diagnostic
placement.

Runs sc-13, sc-14 and top-40 to top-58 are release 1.3
(``top_40_release_1_3.rst``): the landing mended for overflow when refills
stay on a few banks, and both levels laid out again. The record's own table
gives every top run at placement, after the tree and at global routing; this
table keeps the runs that decided a step. Run top-44 is release 1.2's RTL on
release 1.3's outline, top-47 one of the three egress band runs, top-53 the
last netlist before the port buffers were fixed and the chains ordered by
clock net, and top-55 the layout that release 1.3 keeps. Run top-57 tried
the bank of a first transfer decoded ahead of the bus register and was
dropped. Runs sc-14 and top-56 are the whole ``make signoff`` in a clean
clone of commit c403361 with 8 threads; top-56's layout is top-55's, byte for
byte. Run top-58 is the top's part run again in that clone at 9b63342, with
the grid ECO's swap of 70 cells to SLVT; it is release 1.3's top. A plus after a commit marks a working tree with changes of that run.

Runs sc-15, sc-16 and top-59 to top-71 are release 1.4
(``top_59_release_1_4.rst``): 64 / ``WINDOW_BANKS`` landing entries, and
both levels laid out again. The record's own table gives every top run at
placement, after the tree and at global routing; this table keeps the global
route or routed figures. Runs top-63, top-65 and top-67 were stopped at
placement or after the tree and have no row here. Run top-68's sign-off row
is the sign-off command's slack check alone (``--only slack``), stopped
after its SS corner. Run top-70 is the timing ECO, grid ECO
and final stages of commit 2cd1f92 on top-68's routed database, run by hand
in top-68's build; CI's build of commit 7b8abd2 gave the same figures.
Runs sc-16 and top-71 are one whole ``make signoff`` in a clean clone of
commit 7b8abd2 with 8 threads and 10 sign-off jobs.

Runs sc-17 and top-72 to top-77 are release 1.5
(``top_72_release_1_5.rst``): the fullest-first pull order, and the top laid
out again. Run top-72's sign-off row is the sign-off command's slack check
alone (``--only slack``). Run top-73's earlier stages were not kept, and
top-74 was stopped in the routing ECO after detailed routing read -37.7 ps.
Runs sc-17 and top-76 are one whole ``make signoff`` in a clean clone of
commit b335fae with 8 threads and 8 sign-off jobs, and top-76's layout is
top-75's. Run top-77 is the top's flow alone at commit 4b2ee81, whose
floorplan keeps the die within the specification's area.

Run top-33 is release 1.1 (``top_33_eco.rst``): the count of late heads
lost to a skip, added by a functional ECO on top-28's routed database
(``eco/late_drop.patch``). Its ECO stages read +0.3 ps setup and +8.0 ps
hold in the router's timer. Its whole sign-off run passed 29 checks and failed
``levels``, which passed alone once the partition's report stood in the
build folder.

Runs top-29 to top-31 tried the count of late heads lost to a skip
(``top_29_late_drop.rst``) from a working branch that was not kept. Each
rebuilt the top from synthesis, placed worse than top-28 on paths the change
does not touch, and was stopped.

Runs sc-10 and top-28 are one ``make signoff`` run from a clean checkout of
commit 90bf2b9 (``signoff_01.rst``): ``SIGNOFF PASS`` at both levels, the
top with a static drop of 2.08% on VDD and its layout byte for byte that of
top-27.

Runs top-26 and top-27 are recorded in ``top_26_grid.rst``. Run top-26 put
denser M8 and an M7 pair at each partition's center into the grid stage; its
placement moved and it missed setup by 85.9 ps after both ECO stages, so it
was stopped. Run top-27 adds the same straps after routing, as the grid ECO
stage, on top-25's routed database: the static drop fell from 3.52% to 2.08%
on VDD and from 3.49% to 1.76% on VSS, with slack unchanged (figures of
``signoff run --only ir,electrical,slack``).

Runs top-21 to top-24 are recorded in ``top_24_signoff.rst``. The cause of
sign-off's higher slew on the scan enable nets was found in the flow's
timer: it gives the driver of a net held by case analysis no output slew.
Run top-21 lifted the case analysis around the scan enable repair at
placement and on global routes, from the working tree of commit 1d75799, and
was stopped at global routing, which read -93.5 ps and -21.9 ns against
top-17's -61.7 ps and -1.6 ns on a new placement. Run top-22 ran the new
timing ECO stage alone on top-17's routed database (scripts of commit
74251cd): it took 42 hold buffers out in front of 36 setup-failing
endpoints, and the routed repair after it moved the total from -2.99 to
-2.44 ns, the worst endpoint unchanged. Run sc-08 is the partition's whole
sign-off run after the flow changes of 74251cd (the partition was rebuilt
from its floorplan on): ``SIGNOFF PASS``, 27 checks, the figures of sc-07. Run
top-23 rebuilt the top at commit 8ab6eb6 (write selects from registers,
scan enable lift at global routing only, timing ECO stage); the write side
improved (worst macro data pin -32.7 ps) and sign-off's electrical check
passed all its items, but the egress register's clock gate enable became
the worst endpoint (-65.7 ps in the flow, -54.1 ps in sign-off's slack
check). Run top-24 rebuilt the top at commit 42591ed with the egress
register's load enable as a select at each flop, and ran the timing ECO
stage at b863283: the routed repair closed setup at SS (+3.8 ps, no
failing endpoint) with hold met at both corners. Its whole sign-off run
ended ``SIGNOFF FAIL`` with 25 checks passed, slack among them, and ir
(3.52%), electrical (10 scan enable pins) and levels failed
(``reports/reorder_buffer_signoff.txt``). Run top-25 is the timing ECO
and final stages of commit 8914433 on top-24's routed database, with the
scan enable tree open to the routed repair; sign-off's electrical and
slack checks passed on it (``--only electrical,slack``). Run sc-09 is the
partition's whole sign-off run again at commit 79f3cf2, after the egress
RTL change (``SIGNOFF PASS``, 28 checks); with it beside top-24, the top's
levels check passed on its own (``--only levels``).
