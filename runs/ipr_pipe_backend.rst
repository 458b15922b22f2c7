Partition back end: scan, clock tree and routing
================================================

Run ``pipe-be-10``
------------------

The partition that ``make signoff`` built from an empty folder at commit fea243d (run ``rc-1``,
``runs/release_candidate.rst``), at ``THREADS=8 ROUTE_THREADS=12`` and the abstract at 4. It came out
as ``pipe-be-9`` in every figure: global route -18.3 ps on the inputs and +6.0 ps of hold, seven
detailed-route passes (17,602 to 0), 32 ECO swaps, final setup +6.8 ps at SS and hold +6.0 ps at FF,
66,679 cells at 54.2%, register means 323.3 / 245.8 / 201.7 ps. It took 1 h 19 min to its final database and 1 h 26 min with its abstract.

Run ``pipe-be-9``
-----------------

The partition rebuilt from synthesis on a new, empty build folder at commit dd265ba, with ``make
THREADS=8 ROUTE_THREADS=12 ipr_pipe-final ipr_pipe-final_report`` and then ``make THREADS=4
ipr_pipe-abstract``. Its inputs have the content of ``pipe-be-8``'s, and at the same thread counts every
stage came out as in ``pipe-be-8``: global route at -18.3 ps on the inputs and +6.0 ps of hold, the
same seven detailed-route passes to 0 violations, the same 32 ECO swaps, and the same final figures.
The abstract's register means are again 323.3 ps at SS, 245.8 ps at TT and 201.7 ps at FF. The whole
run took 1 h 25 min, of which detailed routing took 54 min (peak 24.8 GB).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17602.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco_apply: 32 swaps made
   func_on slow: final func_on slow clk setup: worst 6.8 ps
   func_on slow: final func_on slow inputs setup: worst 8.1 ps
   func_on fast: final func_on fast clk hold: worst 6.0 ps
   func_on slow: final utilization 54.2% (cells 66679, 9638 um2, macros 2127 um2, core 21715 um2)

Sign-off on it is ``signoff-pipe-8`` (``runs/signoff_runs.rst``).

Run ``pipe-be-8``
-----------------

The partition rebuilt from synthesis on a new machine at commit d21ecfd, with ``make THREADS=8
ROUTE_THREADS=12 ipr_pipe-final ipr_pipe-final_report`` and then ``make THREADS=4
ipr_pipe-abstract``. Its inputs are those of ``pipe-be-7`` apart from the ECO stage's new slew step
and synthesis's handling of kept registers, which the partition does not use. Its inputs have the
same content at commit 3d9b5f8. A scratch top shared the
machine during detailed routing, which took 2 h 35 min at 12 threads (peak 25.0 GB).

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
global route (flow view)         -1.2 ps clk,     +6.0 ps FF   overflow 0
                                 -18.3 ps inputs
                                 (2 endpoints)
detailed route                   not timed        not timed    0 violations after passes of 17,602,
                                                               2,009, 1,234, 35, 2, 2 and 0
ECO, before repair (extracted)   +6.8 ps clk,     +1.3 ps FF
                                 -25.2 ps inputs
                                 (2 endpoints)
ECO, after setup, hold and slew  +6.8 ps clk,     +6.0 ps FF   32 swaps by odb (6 setup, 24 hold,
                                 +10.0 ps inputs               2 slew), no wire changed
final report (one session a      +6.8 ps clk,     +6.0 ps FF   utilization 54.2%
mode and corner)                 +8.1 ps inputs
================================ ================ ============ ====================================

The ECO's new slew step found six pins over the 320 ps limit at SS. Four sit on the net of an SLVT
``AO21x1`` that has no faster Vt; two swaps to a faster Vt on the drivers ahead of it left none over
in the ECO's own view:

.. code-block:: text

   eco: slew round 1, 6 pins over the limit, 2 swaps
   eco: slew round 2, 0 pins over the limit, 0 swaps
   eco: 2 swaps to a faster Vt for slew, 0 pins still over
   eco_apply: 32 swaps made

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst 6.8 ps
   func_on slow: final func_on slow inputs setup: worst 8.1 ps
   func_on slow: final func_on slow outputs setup: worst 28.0 ps
   func_on slow: final func_on slow clock latency flops: 10248 pins, min 309.4, 5% 320.3, mean 346.6, 95% 369.7, max 376.5 ps
   func_on slow: final utilization 54.2% (cells 66679, 9638 um2, macros 2127 um2, core 21715 um2)
   func_on fast: final func_on fast clk hold: worst 6.0 ps
   func_on fast: final func_on fast inputs hold: worst 8.5 ps
   scan_shift fast: final scan_shift fast clk hold: worst 7.5 ps

The own utilization and SLVT counts on its final database (``make check-utilization``, and the
partition half of ``make check-slvt``):

.. code-block:: text

   PASS utilization: routed 54.2% in build/ipr_pipe/final.odb, placed 51.8% (target 54% within 1 point)
   slvt level ipr_pipe: 66679 cells, RVT 35916, LVT 18503, SLVT 12260; excluded 2553 taps, 337478 fill, 3 macros

The SLVT share of the partition is 18.4% of its cells. The unit's share (``make check-slvt``) needs
the routed top and was not run. The picture ``runs/ipr_pipe_routed.png`` is of this run's final
database.

Run ``pipe-be-7``
-----------------

The partition of ``pipe-be-6`` rebuilt from synthesis on a new machine, at commit 3071468 (its
partition inputs have the content of f56a80b), with ``make THREADS=8 ROUTE_THREADS=12
ipr_pipe-final ipr_pipe-final_report ipr_pipe-abstract``. Up to global route every figure equals
that of ``pipe-be-6``, and the detailed router, at 12 threads in place of 8, went through the same
five passes (18,127, 2,151, 1,314, 34 and 0 violations) in 1 h 25 min, at a peak of 24.9 GB.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
global route (flow view)         -1.5 ps clk,     +6.0 ps FF   overflow 0
                                 -24.5 ps inputs
ECO, before repair (extracted)   -23.5 ps inputs  +4.4 ps FF   12 input endpoints under 0
                                 (12 endpoints),
                                 +6.3 ps clk
ECO, after 27 setup swaps        +5.2 ps inputs   +4.4 ps FF
ECO, after 24 hold swaps         unchanged        +6.0 ps FF   51 swaps made by odb, no wire changed
final report (one session a      +5.3 ps inputs,  +6.0 ps FF   utilization 53.7%
mode and corner)                 +6.3 ps clk
================================ ================ ============ ====================================

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst 6.3 ps
   func_on slow: final func_on slow inputs setup: worst 5.3 ps
   func_on slow: final func_on slow outputs setup: worst 51.4 ps
   func_on slow: final func_on slow clock latency flops: 10248 pins, min 303.4, 5% 320.7, mean 345.2, 95% 368.4, max 387.3 ps
   func_on slow: final utilization 53.7% (cells 66828, 9542 um2, macros 2127 um2, core 21715 um2)
   func_on fast: final func_on fast clk hold: worst 6.0 ps
   func_on fast: final func_on fast inputs hold: worst 6.5 ps
   scan_shift fast: final scan_shift fast clk hold: worst 7.0 ps

The own utilization check (``make check-utilization``) on its final database:

.. code-block:: text

   utilization ipr_pipe routed: 53.7% (66828 cells 9467 um2, 2553 taps 74 um2, 3 macros 2127 um2, core 21715 um2)
   PASS utilization: routed 53.7% in build/ipr_pipe/final.odb, placed 51.3% (target 54% within 1 point)

The cells of the routed partition are 56.9% RVT, 20.1% LVT and 22.9% SLVT at synthesis; the
routed SLVT share was not counted in this round, since the own SLVT check needs the routed top as
well. The picture ``runs/ipr_pipe_routed.png`` is of this run's final database.

Run ``pipe-be-6``
-----------------

The partition rebuilt from synthesis on the outline of 165.888 x 132.84 um (core 488 rows, commit
f56a80b, with the repair sessions reading the SDC after their parasitics from commit a837625), with
``make THREADS=8`` and detailed routing at 8 threads. It was sized so that the routed area of
``pipe-be-5`` gives 54% utilization.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
global route (flow view, SS and  -1.5 ps clk,     +6.0 ps FF   overflow 0, usage 38.2%
FF)                              -24.5 ps inputs               (``pipe-be-5``: -1.6 and -32.7 ps)
                                 (11 endpoints)
detailed route                   not timed        not timed    0 violations after 5 passes (18,127,
                                                               2,151, 1,314, 34, 0), 2 h 53 min
================================ ================ ============ ====================================

The router reported ``Design area 11669 um^2 54% utilization``. The ECO stage ran; the run stopped
in the finish stage when the machine it ran on was shut down, so its ECO figures were not read, it
has no final report, GDS, views or sign-off, and its databases are gone. It is rebuilt from the same commit's content as
``pipe-be-7``.

Run ``pipe-be-5``
-----------------

The routed database of ``pipe-be-4`` (``9_route.odb``, unchanged) through the new ECO stage, then
finish, GDS, final report and abstract (``make ipr_pipe-final ipr_pipe-final_report
ipr_pipe-abstract THREADS=4``, commits 68bf8a6 and e3c6475). The ECO now runs in two
sessions. The first finds the swaps and writes them to ``eco_swaps.txt``; the second makes them with
odb's ``swapMaster`` on the routed database, with no global router open, and stops if any net's pins
or wire differ afterwards.

The first session still needs the router's incremental mode for the resizer, and there the same
check fails, as it should on that session's database, which is never written:

.. code-block:: text

   eco: as expected in the plan session, which writes no database: flow check: 73 nets lost their wires (net9654 {ref_left\[6\]} net9767 net9791 net9795) and 0 changed theirs ()
   eco_apply: 70 swaps made

Hold is now mended by Vt as well. On each endpoint under the 6 ps hold margin at FF, the cell of its
worst hold path with the most setup slack moves one step to a slower Vt, and the swap stays only if
that cell's paths keep 5 ps of setup at SS. The first try repaired setup to 0 ps in the ECO's view,
and the final report then read -3.2 ps on ``edge_in_data[44]``. With both corners loaded the port
budgets count from another reference register than in a one-corner session (the launch was 3.8 ps
earlier), so setup is now repaired to a 5 ps margin.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
ECO, before repair (extracted)   -54.1 ps on      -4.0 ps FF
                                 inputs, -2.2 ps
                                 between
                                 registers
ECO, after 39 setup swaps        +5.0 ps on       -4.0 ps FF   35 RVT to SLVT, 4 LVT to SLVT
                                 inputs, +9.0 ps
                                 between
                                 registers
ECO, after 31 hold swaps         unchanged        +5.7 ps FF   31 LVT to RVT, every net's wire kept
final report (one session a      +1.2 ps on       +5.7 ps FF   utilization 51.6%
mode and corner)                 inputs, +9.0 ps
                                 between
                                 registers
================================ ================ ============ ====================================

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst 9.0 ps
   func_on slow: final func_on slow inputs setup: worst 1.2 ps
   func_on slow: final func_on slow outputs setup: worst 31.3 ps
   func_on fast: final func_on fast clk hold: worst 5.7 ps
   func_on fast: final func_on fast inputs hold: worst 12.6 ps
   scan_shift fast: final scan_shift fast clk hold: worst 6.4 ps


Run ``pipe-be-4``
-----------------

The partition rebuilt from synthesis at commit 3877244 and the flow commits after it (the array
mapping in synthesis, the pin map, port buffers on every input, one fast view a group, the routed ECO
stage), with ``make ipr_pipe-final ipr_pipe-final_report ipr_pipe-abstract THREADS=8
ROUTE_THREADS=10``, and this time the detailed router ran to its end. Timing is at SS and FF with 5%
OCV, 30 ps setup and 10 ps hold uncertainty; the rows up to global route use estimated parasitics, the
later ones the extracted ones.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
synthesis                        ..               ..           61,724 cells, 8,766 um2, 10,248 scan
                                                               flops, SLVT 22.9%
global placement                 ..               ..           280 input port buffers
detailed placement               -34.1 ps         -13.9 ps FF  
clock tree, after repair         +1.3 ps          +2.1 ps FF   1,539 hold buffers, 52%
global route, after repair       -1.6 ps between  +6.0 ps FF   overflow 0 (M2 65%, M3 54%), 117
                                 registers,                    hold buffers
                                 -32.7 ps on
                                 inputs
detailed route, to its end       ..               ..           17,348, 2,019, 1,160, 12 and 0
                                                               violations after passes 0 to 4
                                                               (2 h 29 min at 10 threads)
ECO, before repair (extracted)   -54.1 ps on      -4.0 ps FF
                                 inputs, -2.2 ps
                                 between
                                 registers
ECO, after 25 Vt swaps           +0.5 ps on       -4.0 ps FF   no cell moved, no wire changed
                                 inputs, +9.0 ps
                                 between
                                 registers
================================ ================ ============ ====================================

The router's passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17348.
   [INFO DRT-0199]   Number of violations = 2019.
   [INFO DRT-0199]   Number of violations = 1160.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:17:48, elapsed time = 02:29:18, memory = 21051.19 (MB), peak = 24329.72 (MB)

The pin map keeps the pins of ``pipe-be-3``, which the top of run ``top-be-5`` was laid out against.

The ECO stage first repaired setup and hold with every kind of move (25 Vt swaps and 31 hold buffers,
109 nets to route again) and then ran the detailed router on the routed database. Its first pass
went through the whole die again and made violations instead of mending them, with memory rising past
28 GB, so it was stopped:

.. code-block:: text

   Completing 10% with 0 violations.
   Completing 40% with 832150 violations.
   elapsed time = 00:20:52, memory = 28712.67 (MB).

The ECO now swaps threshold voltages only (``repair_timing -sequence vt_swap``). A swap keeps the
cell's layout apart from its implant, so no pin or wire moves and nothing is routed again, and the
stage stops if any net's pins, places or cell sizes differ afterwards. That leaves the one hold miss of
-4.0 ps at FF in the flow's own view, which needs a buffer and so a route.

The first finish from this ECO was streamed without the router's patches, because the ECO had
extracted parasitics and then written its database, and extraction drops the patches (123,124 of
them in ``9_route.odb``, none in the ECO's output). Sign-off's LVS then found wires of the database
missing from the GDS. The extraction now runs in a session of its own (commit aefa745), and the
second finish keeps the patches (123,004 in ``final.def``).

That second finish still has 47 nets with no wire at all, each on a cell that the ECO swapped. The
resizer reports a swap to the global router, whose incremental mode (opened because the resizer
stops with a segmentation fault in ``GlobalRouter::addDirtyNet`` otherwise) takes up the wires of
the swapped cell's nets. The ECO never closes that mode with a reroute, so those nets leave it
unrouted:

.. code-block:: text

   - edge_in_data[102] ( PIN edge_in_data[102] ) ( hold11378 A ) + USE SIGNAL ;
   fail opens: 47 of 67223 nets open: edge_in_data[102] (hold11378/A on M1 at 48.205 0.738 um does not reach port edge_in_data[102]), ...

The ECO script now records every net that has a wire before the repair and stops if any has lost it.
A run of the new script on this routed partition had not reached its repair when this pass ended, so
that check has not yet been seen to fail. Still to be done are swaps that bypass the router's
callback, or a route of just those nets.

The final database, with the extracted parasitics, one session per mode and corner:

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst 9.0 ps
   func_on slow: final func_on slow inputs setup: worst 0.4 ps
   func_on slow: final func_on slow outputs setup: worst 35.7 ps
   func_on fast: final func_on fast clk hold: worst -4.1 ps
   func_on fast: final func_on fast inputs hold: worst -1.4 ps
   func_on slow: final func_on slow clock latency flops: 10248 pins, min 314.1, 5% 324.3, mean 346.7, 95% 366.9, max 379.0 ps
   func_on slow: final utilization 51.6% (cells 66667, 9634 um2, macros 2127 um2, core 22783 um2)

The abstract written from it has the same LEF as that of ``pipe-be-3``, byte for byte, since the pin
map fixes the pins and the cells fill the same core.

Run ``pipe-be-3``
-----------------

The partition rebuilt from synthesis in ``build/`` on a new machine, at commits 21ba94e (one free
site each side of every cell) and bf1eb29 (more of M2 and M3 held back in global route), with
``make ipr_pipe-route ROUTE_THREADS=10 ROUTE_END_ITERATION=1`` and then ``ipr_pipe-final``,
``ipr_pipe-final_report`` and ``ipr_pipe-abstract PIPE_ABSTRACT_SOURCE=final``. The router was
stopped after its second pass so that a routed database, GDS and sign-off run would exist in this
pass, so the layout still has the router's violations. Timing is at SS and FF with 5% OCV, 30 ps
setup and 10 ps hold uncertainty; the rows up to global route use estimated parasitics, the last
row the extracted ones.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
detailed placement               -1.4 ps          -13.8 ps     49% utilization, cells padded by
                                                               one site each side
scan stitch                      -9.1 ps          -13.3 ps     two chains of 5,131 flops
clock tree, after repair         -2.7 ps          +3.6 ps      1,978 hold buffers, 52%
global route, after repair       -12.3 ps         +6.0 ps      overflow 0 (M2 65%, M3 54% of what
                                                               is left to it), 50 hold buffers
detailed route, two passes       ..               ..           16,762 violations after the first
                                                               pass (38 min), 1,717 after the
                                                               second (59 min); no antenna
                                                               violation, no open net
final, extracted, func_on        +1.6 ps between  +19.1 ps SS, 65,996 cells, 51.6% utilization
                                 registers,       +2.0 ps FF
                                 -19.3 ps on
                                 inputs (SS)
================================ ================ ============ ====================================

The padding alone did little. With the old layer adjustments the first pass still left 20,697
violations (6,354 of them M2 end-of-line keep-outs), against 22,066 without padding. The keep-outs lie
between the M2 stubs that reach two pins of one cell, which a free site beside the cell does not
separate. Global route had used M5 and M6 for only 11% and 5% of their tracks while M2 and M3 carried
the load, so the next run held back 65% of M2, 50% of M3 and 30% of M4. Global route then moved
29% of the M2 demand and 16% of the M3 demand upwards with no overflow, and cost 10 ps of setup on
estimated parasitics:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              221528        143648           64.84%             0 /  0 /  0
   M3              480333        260974           54.33%             0 /  0 /  0
   M4              496710        223792           45.05%             0 /  0 /  0
   M5              622932        122044           19.59%             0 /  0 /  0
   M6              426590         58198           13.64%             0 /  0 /  0

The first pass then left 16,762 violations and the second 1,717, half of ``pipe-be-2``'s 3,703 after
its second pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1717.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     65      0     24      0      2      0
   EOL                  0     87     11      0     21      0      0      0      0
   Metal Spacing        8     36    199      0     29      0     14      0      2
   Recheck              2    240    173      0     17      0      0      0      0
   Short                0     46     28      1     11      0      1      0      0
   eolKeepOut           0    567     58      0     72      0      3      0      0
   [INFO DRT-0267] cpu time = 08:55:07, elapsed time = 00:58:32, memory = 22062.25 (MB), peak = 24606.27 (MB)

Of the 1,717 markers, 278 touch a supply net. They are spread over the whole logic area, densest along
the spine-facing pin edge (106 in the square x 60 to 80 um, y 0 to 20 um). Each pass still takes 40 to
60 minutes at 10 threads and 22 to 25 GB, so a clean route needs several more passes in a run of its
own. The routed timing of the final database, one session per mode and corner with the extracted
parasitics:

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst 1.6 ps
   func_on slow: final func_on slow clk hold: worst 19.1 ps
   func_on slow: final func_on slow inputs setup: worst -19.3 ps
   func_on fast: final func_on fast clk hold: worst 2.0 ps
   func_on slow: final func_on slow clock latency flops: 10262 pins, min 295.1, 5% 318.8, mean 340.3, 95% 360.0, max 372.5 ps
   func_on slow: final utilization 51.6% (cells 65996, 9628 um2, macros 2127 um2, core 22783 um2)
   scan_shift slow: final scan_shift slow clk hold: worst 24.8 ps
   scan_shift fast: final scan_shift fast clk hold: worst 4.0 ps

These figures rest on a layout with shorts and spacing faults left in it, and the SRAM timing on
typical-only models derated by 10%, so they are estimates. The picture of the routed partition is
``ipr_pipe_routed.png``.

Run ``pipe-be-2``
-----------------

The partition on its new outline (165.888 x 139.32 um, commit 86f6ac2) with the clock-tree and
routing changes of commit f670ab5, built with ``make ipr_pipe-groute ipr_pipe-route`` in ``build/``
at commit f670ab5. Timing is at SS and FF with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on
placement or global-route parasitics.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
detailed placement               +14.4 ps         -14.1 ps     49.0% utilization (cells, taps and
                                                               SRAMs over the core)
scan stitch                      +0.7 ps          -13.3 ps     two chains of 5,131 flops
clock tree, before repair        -78.9 ps         -69.8 ps     chains reordered over 619 and 652
                                                               clock leaves
clock tree, after repair         +1.2 ps          -3.3 ps      2,301 hold buffers, 51% utilization
global route, before repair      -42.1 ps         -5.6 ps
global route, after repair       -1.7 ps          +6.0 ps      overflow 0 (M2 51% with half held
                                                               back, M3 42%), 66,092 cells, 52%
detailed route, 8 threads        not reached      not reached  22,066 violations after the first
                                                               pass (58 min), 3,703 after the
                                                               second, 2,620 after the third;
                                                               killed in the fourth (memory)
================================ ================ ============ ====================================

Three causes of ``pipe-be-1``'s slow detailed route were removed before this run.

* Each SRAM's clock gate sat among the logic and drove the macro's clock pin through a long wire, so
  the SRAMs were clocked 70 to 130 ps after their flops and every SRAM input needed about 150 ps of
  hold. The gate is now an ``ICGx3`` placed beside the clock pin before the tree is built. At SS the
  flops are clocked 360 to 500 ps after the root (most between 400 and 460 ps) and the three SRAMs
  at 436 ps.
* Chains were stitched by placement only, so neighbouring flops often hung on different clock leaves.
  After the tree each chain now visits one leaf's flops together (``flow/scan_order.tcl``), keeping
  its flops and its ends. With ``-balance_levels`` on the tree, the hold buffers fell from 7,825 to
  2,301.
* Global route now keeps half of M2 free for pin access (adjustment 0.5 on M2, 0.3 on M3, 0.15 above).

The detailed route fell from 22,066 violations after its first pass to 3,703 after its second, and
this time it was falling steadily, unlike ``pipe-be-1``. Most of the first pass's markers were
end-of-line keep-outs and rechecks on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22066.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    303      0    198      0      9      0
   EOL                  0      0   1082      0    210      0    126      0     17      0      1
   Metal Spacing      104      0    506      0   1482      0    573      0    100      0      3
   Recheck              7      0   3798      0   2325      0    556      0     69      0      4
   Short                0      1   1376     37    495     13    441     14     82      2     13
   eolKeepOut           0      0   6609      0    705      0    732      0     70      0      3
   [INFO DRT-0267] cpu time = 05:29:04, elapsed time = 00:58:23, memory = 19654.37 (MB), peak = 21264.11 (MB)

The third pass brought the count only to 2,620, mostly end-of-line keep-outs on M2 and spacing on M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2620.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     55      0     38      0      5      0
   EOL                  0    182      0     25      0     41      0      3      0      2
   Metal Spacing       29     49      0    448      0     63      0     11      0      2
   Recheck              5    180      0    115      0      9      0      0      0      0
   Short                0     92      1     90      0     35      1      8      0      0
   eolKeepOut           0    855      0     91      0    155      0     24      0      6
   [INFO DRT-0267] cpu time = 07:10:13, elapsed time = 01:00:05, memory = 20129.16 (MB), peak = 23742.58 (MB)

Each pass took about an hour at 8 threads on a machine shared with the top's runs and CI, at 20 to
24 GB, which is several times what a block of this size takes on this kit. The kernel's out-of-memory
killer ended the run 8 minutes into its fourth pass, while the IR estimate below, the top's detailed
route and a CI run shared the machine's 47 GB. No routed database, fill, GDS, extraction or routed
timing of it exists. A run stopped after its first pass (``ROUTE_END_ITERATION=0``, 11 threads, in its
own folder, run ``pipe-be-2-drc0``) was then made from the same database to keep the router's marker
report and a database with its violations for the next run. Its first pass gave the same 22,066
violations in 32 minutes at 11 threads on a quieter machine. The markers are spread over the whole
logic area, 600 to 970 in every 20 um square, a little denser along the spine-facing pin edge, and
the SRAM corner holds only its share of the area (2,224 within 50 um of it):

.. code-block:: text

   markers 22066
   within 50 um of the SRAM corner (x<50, y>50): 2224
     x 100-120 y  80-100: 967
     x 100-120 y   0- 20: 889
     x  80-100 y   0- 20: 825
     x  60- 80 y   0- 20: 756

So the router is short of room everywhere rather than at one spot, which points at the layers and the
grid more than at the floorplan.

Two causes were suspected at the time. The first, that the partition's M5 and M6 straps stood at
half the platform's pitch, was a misreading: the platform's own grid for a block without macros
(``grid_strategy-M1-M2-M5-M6.tcl``) also puts both at 5.4 um, and its grid for blocks with macros at
2.16 and 4.32 um, so the via stacks are no denser than a stock block's. The second is that the
partition routes on M2 to M6 only, one layer fewer than the platform's default. Run ``pipe-be-3``
below takes up the even spread of M2 keep-outs instead.

Partition grid, a first IR estimate
-----------------------------------

Run ``pipe-ir-est-1`` (commit f670ab5's placed partition, ``analyze_power_grid -source_type FULL``,
every M6 shape a source as sign-off feeds a block) gives the drop of the partition grid with
vectorless power: 0.125 input activity, the clock toggling at every flop, placement parasitics, TT
Liberty, and the SRAMs at 1.25 times their 3.0 and 1.5 mW. ``report_power`` then gives 103 mW for one
partition, about three times the plan's 1.1 to 1.8 W/mm2, because every flop is clocked as if no
gate were closed. The figures are estimates and only the comparison between grids holds.

==================== ============== ============== ====================================
M5 and M6 pitch      VDD_PIPE worst VSS worst      Where
==================== ============== ============== ====================================
5.4 um (the flow's)  2.35%          2.48%          ``u_core.u_filter`` cells, 80 to
                                                   140 um across, 20 to 80 um up
10.8 um              6.79%          6.28%          same region
==================== ============== ============== ====================================

Both are far over the partition's 0.3% share, and the worst cells sit in the filter datapath rather
than at the SRAMs, so the drop is in the rails and the via stacks down to them. Doubling the strap
pitch would triple the drop. The partition's real figure needs the workload's
activity (sign-off's power and ir checks on the routed partition), and the grid has to be decided
together with the detailed route's congestion.

Run ``pipe-be-1``
-----------------

Run ``pipe-be-1``: the stages past placement (``make BUILD=build/be ipr_pipe-scan ipr_pipe-cts
ipr_pipe-groute ipr_pipe-route``), added at commits e57b747 to f18ccf2, on a partition rebuilt from
commit 385dc9f's RTL in its own build folder. Timing is at SS and FF with 5% OCV, 30 ps setup and
10 ps hold uncertainty, on placement or global-route parasitics.

================================ ================ ============ ====================================
Stage                            Setup WNS        Hold         Other
================================ ================ ============ ====================================
detailed placement               -6.8 ps          -13.6 ps     60,969 cells, 44% utilization
scan stitch                      -13.1 ps         -13.3 ps     two chains of 5,131 flops
clock tree, before repair        -51.1 ps         -118.1 ps
clock tree, after repair         +1.2 ps          +3.0 ps      7,825 hold buffers, 71,296 cells,
                                                               12,086 um2, 48% utilization
global route, before repair      -55.6 ps         -4.4 ps
global route, after repair       -4.9 ps (3       +6.0 ps FF   overflow 0 (M2 40%, M3 35%),
                                 input paths),                 no antenna violation
                                 +0.1 ps between
                                 registers
detailed route                   not reached      not reached  stopped: 26,518 violations after
                                                               the first pass (43 minutes)
================================ ================ ============ ====================================

The clock tree is a ``BUFx12`` tree with the clock wire RC of M5. The SRAM clock pins were held off the
tree and joined to their gates after it, as the platform's macro tree would otherwise clock them far
ahead of the flops. Flops are clocked 312 to 409 ps after the root (mean 379 ps, 90% between 359 and
399 ps), and the three SRAMs at 444, 464 and 498 ps, each behind its own ``ICGx1`` gate of about
80 ps. The tree builder stopped with CTS-0118 until its balancing loads were turned off.

Detailed routing did not converge in the time it was given. Most of the first pass's markers are on
M2, and the 7,825 hold buffers added 10,000 cells to route. Most of those buffers sit on scan shift
paths and on paths into the late-clocked SRAMs. The next run should order the chains by clock leaf
after the tree, put each SRAM's clock gate beside its clock pin with a stronger gate, and move routing
load off M2, and be judged at global route before detailed routing starts again.

Fill, the final views, the GDS stream and the routed-timing report were tried only on the globally
routed database. No routed timing, DRC count, final utilization, GDS or sign-off run exists yet.
