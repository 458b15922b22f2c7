Top back end: scan, clock trees, routing and views
==================================================

Run ``top-be-12``
-----------------

A look-ahead run of the top on the new partition outline before the partition was routed: the top
from synthesis at commit 82c470f (``make BUILD=<scratch> PIPE_ABSTRACT_SOURCE=8_groute
THREADS=3 ipr_top-groute``) on views written from the global-routed database of ``pipe-be-7``. Those
views give the pipe 373.6 ps of internal clock latency, against 345.2 ps (mean) in the routed
partition, so its figures are not sign-off figures; the run looked for faults of the floorplan and
the flow. It placed and routed globally with no overflow on the 69.525 um spine.

=============================== ============== ============== ===============================================
Flow view                       after the tree global route   Note
=============================== ============== ============== ===============================================
clk setup, SS                   +7.1 ps        -51.2 ps       pipe 5's clock gate enable, see below
input setup, SS                 -0.4 ps        -6.1 ps        ``lf_ready`` into the output skid's clock gate
output setup, SS                +3.0 ps        +7.0 ps
clk hold, FF                    +4.3 ps        +5.0 ps
input hold, FF                  -16.2 ps       -21.7 ps       ``rst_n`` into its synchronizer's first stage
overflow                        ..             0
cells                           ..             16,430
=============================== ============== ============== ===============================================

.. code-block:: text

   cts_hold: round 1, 828 hold endpoints under the margin, 827 buffers
   cts_hold: round 6, 123 hold endpoints under the margin, 0 buffers
   groute_branch: round 1, 161 hold endpoints under the margin, 46 buffers
       0 |       0 |       0 |            0 |    +0.0% | -23.301 | -56.025 | u_core_reset_sync.stage1$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Two causes were read from its paths:

* ``rst_n`` into ``u_core_reset_sync.stage1``: generic hold repair added no buffer. The flow's
  constraints time this input from the reference register, whose clock latency (810.5 ps at SS) the
  arrival then holds, while its 1 ns bound ignored the capture clock's latency. That left 35.9 ps of
  setup, and each hold buffer costs about 29 ps at SS. The flow's bound now keeps the capture clock's
  latency (commit 35fce74), which leaves 726.5 ps on the same database; sign-off's own constraints,
  which time ``rst_n`` from the clock edge alone, are unchanged.
* ``u_pipe_clock_gate5.u_icg/ENA``: synthesis merges the power controller's six equal clock-enable
  bits into one flop, which stands beside pipe 0's gate and drives all six gates along the spine.
  The gates are clocked about 600 ps before the registers, so the enable has about 350 ps, and the
  wire to pipe 5 took 230 ps. With the routed partition's lower latency this path gains about 30 ps.
  Keeping the six bits apart in synthesis was tried: a keep on the word does not stop the bits from
  merging after the word is sliced, and mapping the word to single-bit flops first stops Yosys's
  ``keep_hierarchy -min_cost`` with an uncaught exception. It is left open.

Run ``top-be-11``
-----------------

The top rebuilt from synthesis on the partition of ``pipe-be-5`` (commits a837625, c6d9e36, the
branch-hold commit after them and the north-net rule in the commit of this record), with ``make
THREADS=5 -o build/ipr_pipe/abstract/...`` so that the partition was not rebuilt under the changed
shared scripts. It was judged at global route and not routed further in this round.

The main finding came from the inputs of ``top-be-10``. The SDC takes the register nearest the mean
clock arrival as the reference of every port budget. The flow's repair sessions read the SDC before
any parasitics existed, so they took another reference register than sign-off, which reads its SPEF
first. Two sessions on the final database of ``top-be-10`` with both corners loaded show it:

==================================== ============ ============ ============
Session                              Input setup  Input hold   Input hold
                                     SS           FF           SS
==================================== ============ ============ ============
SDC read, then SPEF (as the ECO did) +5.1 ps      -39.6 ps     -24.0 ps
SPEF read, then SDC                  -13.7 ps     -27.1 ps     -4.1 ps
sign-off (``signoff-top-4``)         -13.5 ps     -28.0 ps     -3.3 ps
==================================== ============ ============ ============

Every repair session now reads the SDC once its parasitics are in (clock tree, global route, ECO,
and the partition's global route). With the correct view, generic hold repair was then seen to
buffer each inverse-transform bit ahead of the fork into its two skid flops and to leave the early
one -18.5 ps of setup after the tree. Hold is now mended first on the branch with setup to spare
(``flow/hold_branch.tcl``), then by generic repair:

.. code-block:: text

   cts_hold: round 1, 989 hold endpoints under the margin, 988 buffers
   cts_hold: round 6, 93 hold endpoints under the margin, 3 buffers
   groute_branch: round 1, 359 hold endpoints under the margin, 296 buffers
   groute_branch: round 5, 64 hold endpoints under the margin, 0 buffers

The other changes: every input but the clocks gets a buffer beside its pin (173 ports,
``itx_valid`` met logic directly before), five clock leaf buffers further than 30 um from their
flops' centre moved there, synthesis keeps ``current_pipe_q`` and ``above_last_q`` on flops of their
own, and below M7 the pipe rows are closed from edge to edge. With the channels between pipes open,
``ring_in[15]`` had run 154 um of M3 and 74 um of M4 down a channel (611 ps of slew at SS in
``signoff-top-4``). The ring port nets' guides are now 11,772 um of M7 against 408 um of M3. A first
attempt with the rows closed stopped in the reroute after ``repair_design`` with GRT-0232, and the
north port nets are now left whole by repair (``set_dont_touch``). A scratch run that closed the north
edge channel as well overflowed by 14,476, since M7 over the pipes has no horizontal tracks.

=============================== ============== ============== ===============================================
Global route, flow view         ``top-be-10``  ``top-be-11``  Note
=============================== ============== ============== ===============================================
clk setup, SS                   +21.6 ps       +3.6 ps
input setup, SS                 +1.8 ps        +5.7 ps        ``top-be-10`` read 19 ps too well
output setup, SS                +5.5 ps        +1.2 ps
clk hold, FF                    +5.0 ps        +5.0 ps
input hold, FF                  -45.4 ps       -14.4 ps       2 endpoints, against 228
overflow                        0              0
cells                           not read       17,284
=============================== ============== ============== ===============================================

What failed or was not checked
------------------------------

* Two hold endpoints are left at global route: ``itx_data[105]`` into ``input_taken_data[105]``
  (-14.4 ps at FF) and ``itx_valid`` into ``itx_ready`` (-3.0 ps). No pin of either path had setup
  to spare for a buffer.
* The run was not routed, so there is no extracted timing, slew or sign-off figure for it. Whether
  the ring inputs now meet the slew limit, whether the moved leaves meet the clock slew limit and
  whether sign-off's RTL check pairs the dispatcher's registers are open until the top is routed on
  the partition of the new outline (165.888 x 132.84 um).
* The 2,103 branch buffers at the tree are more than generic repair would have added, since each
  goes on one endpoint's own path.

Runs ``top-be-7`` to ``top-be-10``
----------------------------------

Four rebuilds of the top from its floorplan, each judged at global route, on the partition of
``pipe-be-5``. They carry the grid fix of commit f213148 (0.544 um M7 stubs over the pipes) and
the causes found in ``signoff-top-3``:

* Setup repair removed buffers (``UnbufferMove``, 124 in ``top-be-6``), among them the port buffers
  of ``itx_valid``, ``ring_in[23]`` and ``rst_n`` and slew buffers on long spine nets. It now runs
  with ``-skip_buffer_removal``.
* The worst slews (0.81 ns at SS) sat on the output merge's inputs for record bits 109 to 127,
  which every pipe ties low. The SDC holds those pipe pins at 0 by case analysis, and the resizer
  skips every net behind a constant, although the wires still run along the spine. A scratch session
  on the routed estimate of ``top-be-7`` showed it: ``repair_design`` left ``_5427_/C`` at 513 ps
  even with ``-max_wire_length 80``, and after ``unset_case_analysis`` on those pins it buffered the
  net to 51 ps and left no violator. The flow now leaves the pins free; sign-off keeps the case
  analysis.
* Repair aims at half the slew limit (margin 50%, 20% before), since a spine net at 403 ps at
  global route read 580 ps after extraction.
* ``rst_n`` into its synchronizer missed hold in scan_shift by 120 ps once it entered on the west
  edge with a short wire, because the flow's constraint set took the functional false path. The
  flow now times it from the registers' mean arrival, as scan shift does.
* Clock-tree leaves are smaller (10 sinks, 25 um): behind the output merge's clock gate 128 flops
  lie in a strip 88 um long, and the stock leaves of 15 sinks had 70 um of wire and 84 ps of slew
  at TT against 60.

The scan pins moved off the north edge, where their wires cross a pipe row unbuffered
(``scan_out[6]`` -26.9 ps in ``top-be-6``). Where they went took three runs:

================== ============================================== ============================================
Run                Scan pins of the spine's ``clk`` chains        Worst at global route, after repair
================== ============================================== ============================================
``top-be-7``       west and east edges by thirds of the die       ``scan_out[13]`` -47.7 ps, 17 spine buffers
``top-be-8``       north, above the ends of the die's thirds      ``scan_out[14]`` -122.7 ps, 16 spine buffers
``top-be-9``       north, placed from the flops' positions at     ``scan_out[13]`` -155.9 ps
                   the first placement pass
``top-be-10``      chains 12 and 13 and ``scan_in[14]`` west,     setup met, worst +1.8 ps (inputs)
                   ``scan_out[14]`` east
================== ============================================== ============================================

The spine's ``clk`` flops are not spread evenly. Split into thirds by count, they spanned 1 to
52 um, 52 to 88 um and 88 to 344 um from the west edge (``top-be-9``), because the skid buffer and
the dispatcher stand beside the inverse-transform pins. Pins at fixed thirds of the die therefore
left some 400 um of spine wire between a chain's end and its pin, and pins placed from the first
placement pass (run without the pins) moved with the cells. The pins of the pipe chains take the
edge nearer that pipe's own scan pins, and ``scan_en`` and ``test_mode`` the west edge.
``top-be-9`` also showed that a pin constrained at the floorplan keeps its region in the database,
so the second pass stopped with ODB-0239 until the script cleared the regions first.

``top-be-10`` (commit fb18365, ``make THREADS=6 ipr_top-groute``) is the one routed:

.. code-block:: text

   cts: registers' mean clk latency 716.4 ps, pipe clk pin target 399.2 ps
   global route: before repair
   worst slack max -228.85
   worst slack min -75.65
   (after repair)
   worst slack max 1.84
   worst slack min -45.44
   Total          5970425        875382           14.66%             0 /  0 /  0

Setup is met in every group at global route (+1.8 ps on the inverse-transform inputs, +5.5 ps on
the scan outputs). Eleven pins are over the slew limit on the estimate, all on north ring inputs
whose wire crosses a pipe row (433 ps at worst), against 93 pins at sign-off before. Hold misses
by 45.4 ps at FF on the inverse-transform inputs: each ``itx_data`` bit feeds a flop of the input
skid buffer that is clocked 80 ps after the registers' mean at FF and a flop clocked before it,
and the hold buffers that the clock-tree stage put ahead of the fork leave the early branch no
setup for more. Hold repair then stopped with RSZ-0064 after seven buffers. The fix, buffers on the
late flop's own input pin only, was written after this run was routed and is not in it.

``top-be-10`` was then routed, repaired and finished at the same commit (``make THREADS=4
ROUTE_THREADS=12 ipr_top-route``, then ``make THREADS=4 ROUTE_THREADS=10 ipr_top-final
ipr_top-final_report ipr_top-power-sources``). Detailed route ended clean after seven passes (6,320,
962, 678, 26, 1, 1 and 0 violations, 1 h 6 min at 12 threads). The ECO made 84 swaps, 54 for setup
and 30 for hold, with every wire kept; its plan session lost 143 nets' wires as expected. Its own
two-corner session then read setup as met everywhere (inputs +5.1 ps), but the final report, one
session a mode and corner, reads the inputs 19 ps worse:

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst 9.5 ps
   func_on slow: final func_on slow inputs setup: worst -13.5 ps
   func_on slow: final func_on slow outputs setup: worst 38.1 ps
   func_on fast: final func_on fast clk hold: worst 5.1 ps
   func_on fast: final func_on fast inputs hold: worst -28.0 ps
   scan_shift fast: final scan_shift fast inputs hold: worst -18.7 ps
   func_on slow: final cells 17462, 2521 um2 of cells, 138669 um2 of pipes, core 177688 um2

The input budgets count from the mean register arrival, and a session with two corners loaded
takes its reference register from one of them, so the flow's repair and ECO judge the inputs
against another reference than sign-off does. This has not yet been corrected in the flow.

=============================== ============== ============== ===============================================
Stage                           ``top-be-6``   ``top-be-10``  Note
=============================== ============== ============== ===============================================
clk setup, SS                   -4.9 ps        +9.5 ps        final report, extracted
output setup, SS                -26.9 ps       +38.1 ps       scan ports off the north edge
input setup, SS                 +0.7 ps        -13.5 ps       skid flops on two clock branches
input hold, FF                  -2.2 ps        -28.0 ps
``rst_n`` hold, scan_shift      -120.3 ps SS   met            flow times it as scan shift does
cells                           15,075         17,462         slew buffers kept, 50% margin
router violations at the end    0              0
=============================== ============== ============== ===============================================

Run ``top-be-6``
----------------

The top rebuilt from its floorplan at commit f549100 (the pin move below), with the ECO of commits
68bf8a6 and e3c6475, by ``make THREADS=4 ROUTE_THREADS=8 ipr_top-groute``, then ``make -o
build/ipr_top/8_groute.odb THREADS=4 ROUTE_THREADS=10 ipr_top-route`` and ``make -o
build/ipr_top/8_groute.odb ipr_top-final ipr_top-final_report ipr_top-power-sources``. It was placed on
the abstract of the partition's first ECO of run ``pipe-be-5`` and routed, repaired and timed on
that of its second, whose Liberty differs by a few ps on the partition's input arcs. The ``-o`` kept
that make from placing the top again, so the stamps of the stages up to global route do not match the
abstract in ``build/ipr_pipe/abstract``, and the next make rebuilds the top from global placement.
The grid is still the one with 1.088 um M7 stubs over the pipes (the fix of commit f213148 came after
this placement).

The clocks and resets now enter on the west edge at the spine's height. The clock's first buffer is
at the pin, with no unbuffered crossing of a pipe row, and the latest pipe pin before the trunk
delay is 383 ps (422 ps in ``top-be-5``):

.. code-block:: text

   cts: pipe clock tree paths min 272.44183 max 361.88901, internal latency taken as 317.2 ps
   cts: u_pipe5 clk pin 383.4 ps through a feed of 6 buffers
   cts: registers' mean clk latency 373.8 ps, latest pipe pin 383.4 ps, so the registers are 326.9 ps early
   cts: 15 trunk stages in all, 22.5 ps each, registers now -20.8 ps early
   cts: u_pipe3 clk pin 413.5 ps, with its own 317.2 ps against the registers' mean 715.7 ps

=============================== ============== ============== ===============================================
Stage                           Setup WNS      Hold WNS       Other
=============================== ============== ============== ===============================================
clock tree, after repair        +3.6 ps clk,   +1.8 ps clk,   15 trunk stages, registers' mean 716 ps
                                -10.7 ps in,   +0.1 ps in FF
                                -68.8 ps out
global route, after repair      -1.2 ps clk,   +3.4 ps clk,   overflow 0 (M2 26%, M4 26%)
                                -66.6 ps in,   -4.6 ps in FF
                                -109.2 ps out
detailed route, to its end      ..             ..             5,879, 1,034, 675, 36 and 0 violations after
                                                              passes 0 to 4 (1 h 19 min at 10 threads)
=============================== ============== ============== ===============================================

The worst input and output paths at global route are scan ports on the north edge: ``scan_in[13]``
reaches its first flop through 180 ps of wire at 541 ps of slew, and ``scan_out[11]`` and
``scan_out[14]`` are driven across a row of pipes (863 ps of slew at the pin). These pins cross a
partition row on M7, where no buffer can stand, as the ring's pins do. Global route was judged not
met by these ports alone, and the layout was routed to give the first clean route of the top.

The ECO swapped 132 cells for setup and 35 for hold, 165 cells in all, and made the swaps with every
wire kept. Its plan
session lost 267 nets' wires to the router's incremental mode, as the partition's did, and its
database was thrown away:

.. code-block:: text

   eco: before repair
   setup slow clk: worst -79.6 ps, total -1803.0 ps over 65 endpoints
   hold fast inputs: worst -4.1 ps, total -28.3 ps over 19 endpoints
   eco: as expected in the plan session, which writes no database: flow check: 267 nets lost their wires (_0035_ _0040_ _1114_ _1386_ _1387_) and 0 changed theirs ()
   eco_apply: 165 swaps made
   setup slow clk: worst -4.9 ps, total -4.9 ps over 1 endpoints
   setup slow outputs: worst -28.3 ps, total -28.3 ps over 1 endpoints
   hold fast clk: worst 4.0 ps, total 0.0 ps over 0 endpoints

The routed top (``runs/ipr_top_routed.png``, from this run's finish stage) shows the clock and reset
pins beside the inverse-transform pins on the west edge.

The final report, one session a mode and corner on the final SPEF:

.. code-block:: text

   func_on slow: final func_on slow clk setup: worst -4.9 ps
   func_on slow: final func_on slow inputs setup: worst 0.7 ps
   func_on slow: final func_on slow outputs setup: worst -26.9 ps
   func_on fast: final func_on fast clk hold: worst 4.0 ps
   func_on fast: final func_on fast inputs hold: worst -2.2 ps
   func_on slow: final cells 15075, 2205 um2 of cells, 138669 um2 of pipes, core 177688 um2

The inverse-transform inputs, which missed setup by 26.4 ps and hold by 31.1 ps in ``top-be-5``, now
meet setup and miss hold by 2.2 ps. The clock tree is 22 ps shorter at SS (the registers' mean 716
ps against 738 ps), which cuts the OCV on the reference register's path, but the gain at these ports
is larger than that alone explains and has not been traced path by path.


Run ``top-be-5``
----------------

The top rebuilt from synthesis at commits 804fb62 to 5d26058 on the abstract of the routed partition
of run ``pipe-be-3`` (``build/ipr_pipe/abstract``), whose pin positions the partition's pin map now
holds, while the partition itself was rebuilt as run ``pipe-be-4``. The make targets took ``-o`` on
the four abstract files, so that this make would not start the partition's own stages. Timing is at
SS and FF with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on placement or global-route
parasitics.

Three changes came from ``top-be-4``. The pipes' clocks are fed through the spine by chains of tree
buffers (one every 60 um) from the trunk, with the clock gate beside each pipe's ``clk`` pin, in place
of the gate at its tap and one long unbuffered wire to the pin. Every scan input gets a buffer in the
spine's top row, and repair keeps 20% slew and capacitance margin. M9 repeats its four nets every
12.8 um.

The first placement left the scan pins where the pin placer put them before the chains existed. At
the tree the worst output path then ended on ``scan_out[7]``, 300 um of unbuffered wire from its
driver, and after global route on ``scan_out[14]``:

.. code-block:: text

   1  103.0   36.1   35.7 1127.8 ^ scan_out_buffer_7/Y (BUFx24_ASAP7_75t_SL)
                2174.0  720.3 1848.2 ^ scan_out[7] (out)
                              -483.8   slack (VIOLATED)

The pipe chains' pins were then put above their pipe's own scan pins, which cleared them, and the
spine's ``clk`` chains' pins at the ends of their third of the die. The spine's clocked flops sit
mostly in its west half, though, so those chains still ended 90 to 400 um from their ``scan_out`` pins
(-495 ps at the tree). The third placement put each spine chain's ``scan_out`` buffer in the spine's
top row below its pin, so that repair can put repeaters along the spine, and the worst output path
at the tree came to -58.3 ps.

The clock stage of the third placement:

.. code-block:: text

   cts: pipe clock tree paths min 266.14548 max 355.77448, internal latency taken as 311.0 ps
   cts: u_pipe3 clk pin 421.7 ps through a feed of 5 buffers
   cts: registers' mean clk latency 464.9 ps, latest pipe pin 421.7 ps, so the registers are 267.8 ps early
   cts: 12 trunk stages in all, 22.4 ps each, registers now -5.6 ps early
   cts: registers' mean clk latency 738.3 ps, pipe clk pin target 427.4 ps
   cts: u_pipe0 clk pin 429.4 ps, with its own 311.0 ps against the registers' mean 737.6 ps
   cts: u_pipe3 clk pin 417.9 ps, with its own 311.0 ps against the registers' mean 737.6 ps
   cts: u_pipe4 clk pin 437.0 ps, with its own 311.0 ps against the registers' mean 737.6 ps

After repair every pipe pin lies within 11 ps of its target, so the pipes' flops sit within the
abstract's spread of the registers' mean (738 ps, against 898 ps in ``top-be-4``).

=============================== ============== ============== ===============================================
Stage                           Setup WNS      Hold WNS       Other
=============================== ============== ============== ===============================================
clock tree, after repair        +8.3 ps clk,   +3.7 ps clk,   12 trunk stages, registers' mean 738 ps
                                -55.3 ps in,   -13.5 ps in FF
                                -58.3 ps out
global route, after repair      +5.3 ps clk,   +4.0 ps clk,   overflow 0 (M2 31%, M4 26%)
                                -15.1 ps in,   -52.4 ps in FF
                                -121.8 ps out  (261 ends)
=============================== ============== ============== ===============================================

The hold misses after global route are all on the inverse-transform inputs (256 of ``itx_data``, 5 of
``itx_valid``). Their input delay counts from a register at the mean arrival, and OpenSTA credits no
common clock path to that reference, so 5% OCV acts on the whole tree latency of both the reference
and the capturing flop. On ``itx_data[39]`` at FF the reference pin arrives at 527 ps and the skid
buffer's flop at 624 ps, and six hold buffers still leave -34.8 ps, while on ``itx_data[40]`` at SS
seven of them leave +3.9 ps of setup. The window between setup and hold on these inputs is then only
a few picoseconds wide, and shrinks with the trunk stages that the pipes' latency asks for.

The detailed router was stopped after its second pass (``ROUTE_END_ITERATION=1``, 5 threads), as in
``top-be-4``, so that the top could be finished in this pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5283.
   [INFO DRT-0199]   Number of violations = 772.
   [INFO DRT-0267] cpu time = 08:54:20, elapsed time = 01:57:10, memory = 8498.70 (MB), peak = 10166.96 (MB)

The ECO stage stopped on its own check: with only Vt swaps asked for, the resizer's last step still
upsized two cells on the three failing setup endpoints, which would move their pins.

.. code-block:: text

   [INFO RSZ-0051] Resized 5 instances: 2 up, 2 up match, 0 down, 1 VT
   Error: eco.tcl, 75 eco: the repair changed more than threshold voltages

The top was then finished with ``ECO_SKIP=1``, that is, from the routed database unrepaired. The
finish stage wrote the bump feed points for every net this time (32 on ``VDD``, 200 on ``VDD_PIPE``
and 428 on ``VSS``), and ``make ipr_top-power-sources`` put them into ``signoff/ipr_top.toml``. The
GDS was streamed with the partition's layout of ``pipe-be-4`` merged. The routed timing report
(``ipr_top-final_report``) was not run in this pass, so the table of runs gives this run's figures
from global route, and the routed figures are those of run ``signoff-top-2``.

Run ``top-be-4``
----------------

The top rebuilt from synthesis in ``build/`` on a new machine, at commit 21ba94e, on the partition
abstract written from the partition's clock-tree database of run ``pipe-be-3``
(``PIPE_ABSTRACT_SOURCE=7_cts``), so that the top could be routed while the partition was. Its
detailed route was stopped after the second pass (``ROUTE_END_ITERATION=1``, 4 threads), and the
final views, the extraction and the routed timing then used the abstract written from the routed
partition. Timing is at SS and FF with 5% OCV, 30 ps setup and 10 ps hold uncertainty.

=============================== ============== ============== ===============================================
Stage                           Setup WNS      Hold WNS       Other
=============================== ============== ============== ===============================================
scan stitch                     ..             ..             16 chains, no lockup latch
clock tree, after repair        -37.6 ps clk   -19.8 ps FF    17 trunk stages (22.2 ps each), registers'
                                                              mean 898 ps, 1,530 hold buffers
global route, after repair      -71.1 ps clk   -46.0 ps FF    overflow 0 (M2 26%, M4 27%)
detailed route, two passes      ..             ..             5,827 violations after the first pass
                                                              (49 min), 790 after the second (63 min)
final, extracted, func_on       -36.6 ps clk   -108.1 ps SS,  13,929 cells, 2,071 um2 of cells
                                               -68.3 ps FF
=============================== ============== ============== ===============================================

The tree stage read an internal pipe latency of 372.7 ps from the abstract (clock tree paths 326 to
419 ps), and joined the six pipe clock gates where the pins arrive near 499 ps. The abstract of the
routed partition gives a shorter latency (its flops at 295 to 373 ps at SS), and after routing the pipe
clock pins arrive at 403 ps (``u_pipe3``) and 531 to 570 ps (the others), against a register mean of
914 ps at SS:

.. code-block:: text

   func_on slow: final func_on slow clock latency clk: 2061 registers, min 890.1, 5% 894.1, mean 914.2, 95% 937.8, max 944.5 ps
   func_on slow: final func_on slow clock pin u_pipe0/clk: 536.5 ps
   func_on slow: final func_on slow clock pin u_pipe3/clk: 403.3 ps
   func_on slow: final func_on slow clk hold: worst -108.1 ps
   func_on fast: final func_on fast clk hold: worst -68.3 ps
   func_on slow: final func_on slow inputs setup: worst -163.2 ps
   func_on slow: final func_on slow outputs setup: worst -182.5 ps

So the pipes' flops are clocked well before the spine's registers, and the hold misses between
registers are on paths into the pipes. ``u_pipe3``'s gate was tapped ahead of a trunk wire and moved
60 ps earlier through repair and routing. The next top run must take the abstract of the routed
partition and check each pipe pin's arrival after repair.

The finish stage wrote the final database, DEF, netlist and SPEF, and then stopped while placing the
bump feed points for sign-off:

.. code-block:: text

   Error: top_finish.tcl, 125 finish: the bump of VDD at 408.832 172.6025 covers none of its M9 straps

Each six-strap set of M9 (19.2 um) holds one ``VDD`` strap, so ``VDD`` straps stand 16.8 um apart,
and a 16 um bump pad can fall between two of them. On this die the spine bump at 408.8 um misses its
straps by 0.03 um. The M9 pattern has to follow the bump columns. Until it does, the ``[power]``
sources in ``signoff/ipr_top.toml`` are those of the earlier die and do not match this layout. The GDS
was then streamed from the written DEF by its own make target (``make -o build/ipr_top/final.def
-o build/ipr_pipe/final.def -o build/ipr_pipe/final.gds build/ipr_top/final.gds``), with the
partition's layout merged.

Two runs took the top past placement in their own build folder (``BUILD=build/top_be``), with the
stages of ``mk/top_backend.mk`` (``ipr_top-scan``, ``ipr_top-cts``, ``ipr_top-groute``,
``ipr_top-route``, then ``ipr_top-final`` and ``ipr_top-final_report``). Run ``top-be-1`` started from the
placed top of run ``top-place-4``, on the partition abstract of 172.8 x 147.96 um. Run ``top-be-2``
started again from synthesis at commit afeba1f on the partition's next abstract (165.888 x 139.32 um),
which appeared while ``top-be-1`` was routing. Timing is at SS and FF with 5% OCV, 30 ps setup and 10 ps
hold uncertainty, on placement or global-route parasitics.

Run ``top-be-1``:

=============================== ============== ============== ===============================================
Stage                           Setup WNS      Hold WNS       Other
=============================== ============== ============== ===============================================
placement (top-place-4)         -18.3 ps       -11.1 ps FF    1,838 um2 of cells and taps
scan stitch                     -938.6 ps      -11.1 ps FF    16 chains, scan ports not yet buffered
clock tree, before repair       -1,065.1 ps    -178.5 ps
clock tree, after repair        -850.0 ps      -66.3 ps FF    2,282 hold buffers, 2,257 um2
global route, before repair     -850.4 ps      -78.2 ps
global route, after repair      -837.1 ps      -79.5 ps FF    overflow 0 (M2 29%, M4 31%), no antenna
                                                              violation, 2,312 um2
detailed route, first pass      ..             ..             5,560 violations after 33 minutes
=============================== ============== ============== ===============================================

Setup WNS is over all groups. Between registers it was -71.4 ps after the tree and -107.1 ps after
global route, both on the gating checks of the pipes' clock gates. The worst setup path is the ring
chain's ``scan_in[15]``, and the worst hold paths are ``itx_valid`` and ``itx_data`` into their
registers at FF.

Run ``top-be-2``:

=============================== ============== ============== ===============================================
Stage                           Setup WNS      Hold WNS       Other
=============================== ============== ============== ===============================================
placement                       -22.1 ps       -11.3 ps FF    1,820 um2 of cells and taps, pipes 138,671 um2
scan stitch                     -898.9 ps      -11.3 ps FF    16 chains
clock tree, before repair       -1,163.9 ps    -150.8 ps      27 trunk stages
clock tree, after repair        -946.8 ps      -123.0 ps SS   3,074 hold buffers, 2,149 um2
global route, before repair     -1,096.7 ps    -146.7 ps
global route, after repair      -1,101.6 ps    -147.3 ps SS   overflow 0 (M2 29%, M4 27%), 784 hold
                                                              buffers, 2,218 um2
=============================== ============== ============== ===============================================

The first try of its clock tree stage stopped in hold repair (``RSZ-0060 Max buffer count reached``
after 2,847 buffers). Its 22 trunk stages, sized from one measured stage, had left the registers 94 ps
before the latest pipe, so that pipe's inputs all needed hold buffers. The stage now adds stages until
the mean meets the latest pipe (27 stages, 22.2 ps each), and hold repair may add buffers up to 40% of
the cells.

Run ``top-be-3`` is the top in ``build/`` at commit feed14f, from synthesis with the frozen RTL, on an
abstract written from the globally routed partition of ``pipe-be-2`` (``PIPE_ABSTRACT_SOURCE=8_groute``),
so that the abstract carries the partition's own tree. Its clock pin then has a clock tree path of
377.5 ps at SS instead of a 1.17 pF load. The tree stage joined the six pipe clock gates where the
pins arrive at 436 to 471 ps, and 16 trunk stages took the spine's registers to a mean of 828 ps at
first and 853 ps after repair, so that each pipe's flops meet the spine's registers within
40 ps at SS. Hold repair placed 1,621 buffers after the tree and 126 after global route, with no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              768905        208811           27.16%             0 /  0 /  0
   M3             1283929        120618            9.39%             0 /  0 /  0
   M4             1185635        325428           27.45%             0 /  0 /  0
   M5             1156519        106910            9.24%             0 /  0 /  0
   M6              777544        125709           16.17%             0 /  0 /  0
   M7              803315          1097            0.14%             0 /  0 /  0

   setup slow clk: worst -63.5 ps, total -126.8 ps over 2 endpoints
   hold fast clk: worst 4.0 ps, total 0.0 ps over 0 endpoints
   hold fast inputs: worst -52.2 ps, total -8697.7 ps over 261 endpoints

The remaining setup misses in the flow's own report are the scan ports and ``rst_n`` under their
``set_max_delay`` bounds, whose input delays count from the registers' late mean, and
``scan_in[15]``, which was timed against ``clk`` until commit 8f09fcd. The hold misses are the ``itx``
inputs at FF. Its detailed route (4 threads) was stopped once by the same memory guard at 70% of its
first pass and started again; its state at the end of this record's commit is in the table of runs.

Scan
----

The top has 16 chains. Chains 0 to 11 pass through the pipes, two a pipe: ``scan_in[2p+k]`` reaches
``u_pipe<p>`` chain ``k`` as the RTL ties it, and each pipe ``scan_out`` now goes through a clamp of its
own (an ``OA21x2`` on the pipe's clamp release or ``test_mode``) and a ``BUFx4`` to its port, which was
tied low. The spine's own 2,157 flops form chains 12 to 14 on ``clk`` (686, 687 and 687 flops, split by
x in the order of their ``scan_in`` pins) and chain 15 on ``ring_clk`` (97 flops). Every spine flop is a
rising-edge ``SDFHx1``, so no chain needs a lockup latch, and no chain ends on a synchronizer's first
stage. The chain list (``scan_chains.txt``) names a pipe's ``scan_in`` and ``scan_out`` pins where the
pipe's own chain stands.

Clock trees
-----------

``clk`` and ``ring_clk`` get ``BUFx12`` trees with the clock wire RC of M5. The pipes' clock gates
(``u_pipe_clock_gate0`` to ``5``) and the pipes' clock pins are held off the tree. After it each gate,
upsized to ``ICGx5`` with a ``BUFx24`` after it at the pin, joins the tree where the pin's arrival equals
the registers' mean latency less the pipe's own latency, which the stage reads from the abstract's
clock tree paths.

This abstract was written from the placed partition with an ideal clock. Its clock pin carries every
flop's clock input (1,168 fF at SS), its minimum clock tree path is zero and its maximum 1,704 ps, so the
pipe's own latency is taken as zero. No cell drives 1.17 pF quickly. Joined at the trunk, the earliest
point in the spine, the pins were clocked at up to 1,062 ps while the registers' mean was 511 ps. The
stage then put 20 ``BUFx12`` stages (28 ps each) on the trunk after the gates' tap, which brought the
registers to 961 ps, and moved each gate to the trunk or tree net that met the target.

After repair the pipes' clock pins arrive at 944 to 989 ps at SS against the registers' mean of 990 ps.
The registers spread from 924 to 1,033 ps (5% to 95%: 957 to 1,008 ps). ``ring_clk`` has its own tree,
with its 97 registers at 335 to 360 ps.

The late registers cost three things that a tree-built abstract would not. Paths from ``rst_n`` and the
``scan_in`` ports are bounded by ``set_max_delay -ignore_clock_latency``, but their input delays count
from a register at the mean arrival, so the bound now includes about 1 ns of latency. The gating checks
on the pipes' clock gates see the enable registers at the mean and the gates at the trunk. And the
hold repair placed 2,282 buffers.

Routing
-------

Global route kept M1 to M6 blocked over the whole outline of every pipe. The abstract blocks them only
over the pipe's core and leaves its 0.54 um margin open, where a top wire could run beside the pipe's
own edge wiring. M7 is vertical on this kit, so top wires cross the upper pipes only north to south,
and the north pins reach the spine mostly through the channel between ``u_pipe1`` and ``u_pipe2``.
There was no overflow, and no antenna violation (ASAP7's technology LEF has no antenna rules, so
``check_antennas`` can find none and ``repair_antennas`` has nothing to insert).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              767568        224596           29.26%             0 /  0 /  0
   M3             1281000        134904           10.53%             0 /  0 /  0
   M4             1180155        359934           30.50%             0 /  0 /  0
   M5             1155246        111413            9.64%             0 /  0 /  0
   M6              778796        106980           13.74%             0 /  0 /  0
   M7              812398          1623            0.20%             0 /  0 /  0

The congestion map of ``top-be-2`` is ``ipr_top_groute_congestion.png``. No routed layout exists for a
picture. Detailed routing (8 threads) finished its first
pass in 33 minutes with 5,560 violations, most of them end-of-line keep-outs and rechecks on M2 at the
pins of the spine's cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5560.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    276      9     63     10    230     30    195      4    114      2     36
   eolKeepOut           0   1161      0    131      0    301      0    102      0     18      0    105

The process was then ended in its first repair iteration, before it wrote a database, by a memory
guard that kept the partition's detailed route alive while the machine's memory ran short. Two later
starts with the router stopped after its first pass (``ROUTE_END_ITERATION=0``) were ended the same way
at 20% and 50% of that pass, while the partition's own detailed route held 21 to 24 GB of the
machine's 47 GB. No routed database of the top exists.

Views and timing
----------------

With no routed database, fill, the final views, extraction, the GDS and the routed timing report were not
run. In their place the timing report of the final stage was run on the globally routed database, one
session per mode and corner, with global-route parasitics instead of the extracted ones. Worst slack
(ps) over the groups, with the total of the failing endpoints:

============ ====== ============= ============= ====================== ======================
Mode         Corner Setup, clk    Setup, all    Setup total            Hold, all (total)
============ ====== ============= ============= ====================== ======================
func_on      SS     -107.1        -851.8        -11,025 (178 ends)     -54.6 (-374, 18 ends)
func_on      FF     +232.8        -387.8        -1,327 (7 ends)        -68.0 (-2,651, 142)
func_off     SS     -107.1        -852.7        -10,079 (176 ends)     -57.2 (-438, 30 ends)
func_off     FF     +318.2        -386.6        -769 (3 ends)          -69.0 (-2,800, 142)
scan_shift   SS     +8,892.9      -5,346.6      -9,594 (2 ends)        -58.6 (-403, 13 ends)
scan_shift   FF     +9,318.2      -4,894.9      -9,061 (2 ends)        -61.3 (-555, 13 ends)
============ ====== ============= ============= ====================== ======================

.. code-block:: text

   func_on slow: final func_on slow clock latency clk: 2060 registers, min 924.1, 5% 957.4, mean 986.8, 95% 1008.1, max 1032.7 ps
   func_on slow: final func_on slow clock pin u_pipe0/clk: 910.3 ps
   func_on slow: final func_on slow clock pin u_pipe3/clk: 1007.7 ps
   func_on fast: final func_on fast clock latency clk: 2060 registers, min 562.4, 5% 583.7, mean 609.3, 95% 628.7, max 665.5 ps
   func_on fast: final func_on fast clock pin u_pipe2/clk: 779.3 ps
   func_on slow: final cells 16763, 2312 um2 of cells, 153405 um2 of pipes, core 192364 um2

The pipes were balanced at SS only. At FF their pins come 95 to 180 ps after the registers' mean,
because a ``BUFx24`` into 1.17 pF scales differently from the tree's buffer chain, and the hold buffers
on the pipes' inputs pay for it. The hold misses left are on the input ports (``itx_valid``,
``itx_data``), whose registers are clocked up to 110 ps after the mean at FF, while the 650 ps budget
leaves no setup room for the delay that hold repair would add (RSZ-0064). In scan shift ``test_mode`` holds the pipes' clock gates open,
which OpenSTA passes no edge through, so the pipes are not timed in that mode by this report.

The same report on ``top-be-2`` ran for ``func_on`` only:

============ ====== ============= ============= ====================== ======================
Mode         Corner Setup, clk    Setup, all    Setup total            Hold, all (total)
============ ====== ============= ============= ====================== ======================
func_on      SS     -266.3        -1,112.5      -4,307 (20 ends)       -140.1 (-22,967, 261)
func_on      FF     +214.7        -583.0        -1,838 (10 ends)       -96.3 (-17,934, 269)
============ ====== ============= ============= ====================== ======================

There the registers sit at 1,183 to 1,230 ps at SS (mean 1,210 ps) and the pipes' pins at 1,083 to
1,235 ps. At FF the pins come 85 to 177 ps after the mean of 771 ps.

Sign-off
--------

The whole sign-off run needs the final database and GDS, which do not exist, so it was not run. The
early run (``signoff run`` on a run-time copy of the configuration that points at ``build/top_be``,
with ``--early build/top_be/ipr_top/8_groute.odb --out build/top_be/signoff_1``) judged the
constraints and taps of ``top-be-2``'s globally routed database:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    2 of 2 items passed, 13 s
   PASS  exceptions   3 of 3 items passed, 63 s
   FAIL  constrained  25 of 26 items passed, 64 s
           fail inputs: 6 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_in[10], scan_in[11], scan_in[6], scan_in[7], scan_in[8] and 1 more
           note: timed by set_max_delay alone, with no port budget: scan_in[15], scan_out[15]
   PASS  sdc          33 of 33 items passed, 64 s
   SIGNOFF FAIL ipr_top_signoff (not signed off): 4 passed; failed: constrained; not run: design, bench, ...

The six cut inputs are the lower pipes' ``scan_in`` ports, which now reach the pipes through repair
buffers. The abstract gives the pipe's ``scan_in`` pins no arcs and no capacitance, because the placed
partition it was written from had no chains yet, so nothing behind them is timed. The upper pipes'
``scan_in`` ports drive the pins directly and count as driving nothing. The note on ``scan_in[15]`` and
``scan_out[15]`` is the ring chain's port timing described below.

New partition abstract
----------------------

The partition's new abstract (165.888 x 139.32 um, again written from the placed partition
with the same 1,168 fF clock pin) appeared during the run, and the top was started again from synthesis
in the same folder with it. Its power grid stage stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_722_2054/VDD at location (75.438um, 195.750um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The spine's top row (y 195.48 to 195.75 um) ends 0.018 um below the halo of the upper pipes' grid
(the pipes stand at y 200.768 with a 5 um halo), and the 22 taps and end caps of that row are left off
``VDD``. The derived spine height (56.47 um) puts the row edge there, where the old outline's
(53.18 um) did not. Commit 593fb52 trims the spine so that the halo starts mid-row. Meanwhile
``top-be-1`` went on with the old abstract (its databases are in ``build/top_be/old``, the failed
attempt in ``build/top_be/ipr_top_new_pdnfail``), and ``top-be-2`` then started again from synthesis
with the new abstract and that fix. It reached global route without overflow. Its detailed route was
not started, as a first pass alone had taken 33 minutes and three attempts had been ended from
outside.

What failed or was not checked
------------------------------

* Detailed route did not finish (see above), so there is no final database, netlist, DEF, SPEF or GDS
  of the top, no DRC count, no routed timing, no scan shift flush of the top's netlist and no whole
  sign-off run. The GDS rule streams the pipes as an empty ``ipr_pipe`` cell until the partition's
  GDS exists, and was not exercised.
* The abstract is the placed partition with an ideal clock. Balancing the pipes to it needs the
  trunk delay, which makes ``rst_n`` miss its 1 ns bound (by 303 ps in ``top-be-1`` and 479 ps in
  ``top-be-2`` at global route) and the pipes' clock gates miss their gating checks (by 107 and
  266 ps). An abstract written from the routed partition with propagated
  clocks gives a small clock pin and its latency in the clock tree paths, which the stage reads, and
  the trunk delay is then not inserted.
* The ring chain enters at ``scan_in[15]`` and leaves at ``scan_out[15]``, but the constraints time
  every scan port against ``clk``, so its first flop sits behind the ``clk`` to ``ring_clk`` bound
  (-852 ps in the functional modes and -5,347 ps in scan shift in ``top-be-1``, -1,102 ps in
  ``top-be-2``). Those two ports need ``ring_clk``.
* The ``scan_out`` ports miss their 500 ps functional budget by up to 371 ps (``top-be-1``) and
  447 ps (``top-be-2``) at SS. They are on the
  north edge, and no row lies between the spine and that edge for a repeater.
* In ``top-be-1``, ``itx_data[122]`` into ``u_power.residuals_left_q`` misses by 152 ps at global
  route. That snapshot predates commit 0dfb5c4, which rebuilds the path, and ``top-be-2`` has no such
  miss.
* Hold on the ``itx`` inputs (-68 ps at FF in ``top-be-1``, -147 ps at SS over 261 endpoints in
  ``top-be-2``) and the port registers' spread around the mean, which sign-off's ``clocks`` check
  holds to 50 ps, are not met.
* The floorplan check counts a chain only where ``scan_in`` drives a scan input directly, so after
  repair buffered the scan ports it reports ``0 scan chains start at scan_in, expected 4`` on this
  database, although all 2,157 flops are chained.
* ASAP7's technology LEF has no antenna rules, so the antenna checks pass without judging anything.
