Release candidate: ``make signoff`` from a clean checkout
=========================================================

``make signoff`` rebuilds both levels to GDS at the thread counts pinned in the Makefile
(``SIGNOFF_PIPE_STEPS``, ``SIGNOFF_TOP_STEPS``), runs ``signoff run`` on each level (the partition at
``-j 4`` beside the top's build, the top at ``-j 8``), and every own script (``scan-sim-ipr_pipe`` and
``power-sim`` beside the top's build; ``own-checks``, ``scan-sim-ipr_top``, ``power-sim-netlist`` and
``handoff-readback`` beside the top's sign-off run). It writes one line a step to
``build/signoff/summary.txt``, 14 in all, and fails unless every line passes.

Run ``rc-1``
------------

A fresh clone of commit fea243d, with ``build/`` a link to an empty folder, ``make signoff`` started
at 22:44 UTC. It ran in two passes in the same folder at the same commit; the second rebuilt nothing,
since no stage's inputs had changed.

Pass 1 built the partition in 1 h 19 min and its abstract by 1 h 26 min, and the top from synthesis to its final
report in 53 min (levels built at 01:03). The partition's sign-off run ended SIGNOFF PASS beside the
top's build. The top's sign-off run was then killed by the kernel's out-of-memory killer 60 s in
(its own process at 11.6 GB), while a ``signoff run --release`` of the partition, started outside ``make signoff``
beside it at ``-j 3``, and the flat timing sessions of ``own-checks`` shared the 47 GB of the
machine. Pass 1 was stopped in ``own-checks``.

Pass 2 (``make signoff`` again, with nothing else running beside it) rebuilt no stage, passed the
partition again, and the top's sign-off run failed its ``clocks`` check. It was stopped after that
failure and the layout checks up to ``routing`` had been read (1,100 s), together with the own
scripts that were then running:

.. code-block:: text

   pass THREADS=8 ROUTE_THREADS=12 ipr_pipe-final ipr_pipe-final_report
   pass THREADS=4 ipr_pipe-abstract
   pass THREADS=4 ipr_top-pdn
   pass THREADS=8 ipr_top-groute
   pass THREADS=4 ROUTE_THREADS=11 ipr_top-route
   pass THREADS=6 ROUTE_THREADS=6 ipr_top-final ipr_top-final_report
   SIGNOFF PASS ipr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults signoff ipr_pipe
   pass scan-sim-ipr_pipe
   pass power-sim

   FAIL  clocks       21 of 24 items passed, 670 s
           fail slew/func_on/TT: 65.66 ps (at most 60), pipe_reset_n[5]$_DFF_P_/CLK; 2 of 2428 pins over
           fail slew/func_off/TT: 65.66 ps (at most 60), pipe_reset_n[5]$_DFF_P_/CLK; 2 of 2173 pins over
           fail slew/scan_shift/TT: 65.66 ps (at most 60), pipe_reset_n[5]$_DFF_P_/CLK; 2 of 2428 pins over

Verdicts of ``rc-1``:

=========================== ====================================================================
Step                        Result
=========================== ====================================================================
partition to GDS, abstract  pass (``pipe-be-10``)
top to GDS                  pass (``top-be-19``)
``signoff run`` ipr_pipe    SIGNOFF PASS, 29 checks with drc and record (both passes)
``signoff run`` ipr_top     not finished: FAIL in ``clocks`` (clock-pin slew); every other check
                            read before the stop passed (lock, size, structure, equiv, design,
                            bench, placement, gatesim, rtl, coverage, grid, crossings, parasitics,
                            electrical, slack, corners, macros, power, constrained, exceptions,
                            sdc, lvs, ir, routing); mutants, drc, levels, faults, goals and
                            record were not reached
``scan-sim-ipr_pipe``       pass (2 chains flushed)
``power-sim``               pass (four-state reset run, power-off and restore run)
``own-checks``              not finished: flat timing had passed in ``func_on`` and ``func_off``
                            at SS and FF; ``scan_shift``, skew, SLVT, utilization and channels not
                            reached
``scan-sim-ipr_top``        not run
``power-sim-netlist``       not run
``handoff-readback``        not run
=========================== ====================================================================

The partition, ``pipe-be-10``, came out as ``pipe-be-9`` in every figure at the same thread counts:
global route at -18.3 ps on the inputs and +6.0 ps of hold, seven detailed-route passes to 0, 32 ECO
swaps, setup +6.8 ps at SS and hold +6.0 ps at FF, 66,679 cells, and the abstract's register means
323.3 / 245.8 / 201.7 ps. Its sign-off figures equal those of ``signoff-pipe-8``, and the record check
passed on them.

The top, ``top-be-19``, did not come out as ``top-be-18`` at the same thread counts. The tree was the
same (10 trunk stages of 22.3 ps), but at global route the pipes' clock pins stood up to 0.7 ps off
``top-be-18``'s (``u_pipe1`` 254.5 ps at SS against 254.3) and the registers' mean read 593.0 ps at SS
against 592.3. The cause was not found: ``top-be-18``'s stages before the ECO had been built at an
earlier commit, and every stage input of the stamp lists is unchanged since, but the run record does
not pin which thread count each of those stages had. From there the layouts part: eight detailed-route
passes to 0 violations (5,584 to 0) against seven, 53 ECO swaps, 27 feed swaps. On the flow's final
report the top read setup +10.8 ps between registers and +1.8 ps at the inputs (``itx_data[18]``) at
SS, and hold +7.8 ps at FF. The own flat timing read setup +4.5 ps (``func_on``, ``u_pipe2`` into
``merge_data[70]``) and +2.0 ps (``func_off``) at SS, and hold +6.0 ps at FF.

The failing clock pins hang on ``clkbuf_leaf_29_clk_regs``, a leaf of seven flops that the tree's
clustering spread over 115 um; ``pipe_reset_n[5]`` stood 89.7 um from the leaf buffer. The ECO's
skew step moved the leaf buffer to SLVT, which took the slew at SS from 75.2 to 72.4 ps, still over
its 64 ps guard. In ``top-be-18`` the same leaf had read 58.9 ps at TT. The fix is at the tree
(commits f916aef and dd465de): once a leaf buffer stands at its flops' centre, every flop but the
nearest that stands further than the leaf distance (30 um) from it takes a leaf buffer of its own,
driven from the leaf buffer's input net.

Run ``rc-2``
------------

``make signoff`` resumed in the same build folder at later commits, each step from its stamps: the
partition, its abstract and the top up to scan stitching were not rebuilt, since their inputs are
unchanged since fea243d. The top was rebuilt from its clock tree (``top-be-20``).

* At commit dd465de the tree gave 13 flops a leaf buffer of their own, seven of them from
  ``clkbuf_leaf_29_clk_regs`` (``pipe_reset_n[5]`` at 89.7 um, ``u_pipe_clock_gate5.enable`` at 84.3
  um, the rest at 34 to 38 um), and six from other leaves at 31.6 to 58.4 um. At global route the
  pipe clock balance added one head stage to ``u_pipe1``'s feed in its first round, and
  ``repair_design`` then stopped with ``EST-0104`` (inconsistent parasitics state). The three top
  steps failed, and the run was stopped before its sign-off step, which would have read the final
  database left by ``top-be-19``. In ``top-be-18`` and ``top-be-19`` the balance had changed no stage,
  so this path had not run before repair.
* At commit 7d03b4e a fresh global route after the balance, in the same session, stopped the same
  way (``make THREADS=8 ipr_top-groute`` alone).
* At commit 2ee9823 the stage runs in two sessions: the first routes, balances and writes
  ``8_balance.odb``, the second reads it, routes again and repairs. ``make THREADS=8 ipr_top-groute``
  alone, at the count that ``make signoff`` pins, then passed: no overflow, setup +6.6 ps between
  registers and -21.1 ps on four inverse-transform inputs at SS (``top-be-18``: +5.0 and -27.3 ps),
  hold +8.0 ps at FF, the pipes' flops within 15.3 ps of the registers' mean (591.3 ps at SS, 364.6 ps
  at FF). ``make signoff`` was then started again at that commit.

The third pass of ``make signoff`` at 2ee9823 passed the stamps of the partition and of the top up to
global route, and started the partition's sign-off run beside the top's detailed route. A CI run of
the repository was started on the same machine at the same time, and at 03:11 the three together
reached the 47 GB of the machine: the kernel's out-of-memory killer stopped the detailed router (10 GB).
``make signoff`` then went on with its next step, whose recipe routes again when the routed database
is missing, at that step's 6 threads; it was stopped there, since a route at another thread count is
not the pinned one. The top's detailed route was started again alone at 11 threads (``make THREADS=4
ROUTE_THREADS=11 ipr_top-route``, 03:24). It ended with no violation after seven passes (5,497, 913, 583,
14, 2, 2 and 0) in 27 min (peak 13.8 GB), and the ECO and finish followed at ``THREADS=6
ROUTE_THREADS=6`` (``make ipr_top-final ipr_top-final_report``), outside ``make signoff``.

On ``top-be-20`` the tree's split did what it was for: the ECO's skew step found no clock leaf over
its 64 ps guard at SS (``top-be-19``: one, at 72.4 ps after its swap). The Vt balance of the feeds
made 35 swaps and left the pipes' flops within 33.4 ps of the registers' mean (562.2 ps at SS, 346.7 ps
at FF); the timing ECO made 93 swaps. But one inverse-transform input stayed under setup:
``itx_data[9]`` into ``input_captured_data[9]``, which the skew step took from -11.9 to -3.9 ps by an
SLVT capture register, with every cell of its path already SLVT. Its path runs through the input
buffer and six SLVT hold buffers from the tree stage (about 200 ps), which the hold at FF of the same
input (+8.0 ps, the margin) needs. The flow's final report reads:

.. code-block:: text

   final func_on slow clk setup: worst 8.6 ps
   final func_on slow inputs setup: worst -3.3 ps
   final func_off slow inputs setup: worst -3.8 ps
   final func_on fast clk hold: worst 6.6 ps
   final func_on fast inputs hold: worst 8.0 ps

So ``top-be-20`` would fail sign-off's ``slack`` check at SS by about 3 ps, and ``make signoff`` was not
run on it. A ``signoff run --only clocks,slack,electrical`` on it is recorded below.

``signoff run signoff/ipr_top.toml --only clocks,slack,electrical -j 8`` on ``top-be-20`` (commit
2ee9823, 4 min 44 s), so no sign-off:

.. code-block:: text

   FAIL  slack        43 of 45 items passed, 218 s
           fail setup/func_on/SS: -0.003329 ns (at least 0), itx_data[9] to input_captured_data[9]$_DFFE_PP_/D; 1 of 6536 endpoints miss, by 0.003329 ns in all
           fail setup/func_off/SS: -0.003843 ns (at least 0), itx_data[9] to input_captured_data[9]$_DFFE_PP_/D; 1 of 5092 endpoints miss, by 0.003843 ns in all
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  clocks       24 of 24 items passed, 283 s
   figures: period_ns=1 setup_slack_ns=-0.003843 hold_slack_ns=0.00664
   SIGNOFF FAIL ipr_top (not signed off): 2 passed; failed: slack; not run: ...

The clock-pin slew is now 36.78 ps at TT at worst (``u_dispatch/u_matrix/plane_q[10][0]``; 65.66 ps
in ``top-be-19``, 58.9 ps in ``top-be-18``), and hold at FF +6.64 ps. The input window is the item
that ``top-be-18`` met by 8.1 ps and its rebuilds miss: in ``top-be-19`` ``itx_data[18]`` kept only
+1.8 ps, in ``top-be-20`` ``itx_data[9]`` misses by 3.8 ps. Each time one or two inputs carry six
hold buffers from the tree stage, sized for a hold window that the routed ECO then finds wider than
needed, and the Vt-only ECO cannot take a buffer out.

What ``rc-2`` leaves open:

* ``make signoff`` has not run through with every line passing at one commit; a run from an empty
  folder at the latest commit is still to be made, with nothing else on the machine (the partition
  alone took 1 h 26 min, the top about 55 min, the top's sign-off run about 66 min).
* The top's layout is not repeated exactly at the pinned thread counts (``top-be-19`` against
  ``top-be-18``), so a clean run can land on figures other than those recorded.
* Memory: the top's sign-off run (11.6 GB in its own process), its detailed route (up to 13.7 GB), the
  partition's sign-off run and the flat timing sessions do not all fit beside one another with a
  further run; ``make signoff`` runs only its own steps side by side, and nothing else should run
  beside it.

The input window at global route (``top-be-21`` to ``top-be-23``)
-----------------------------------------------------------------

Per-bit figures of ``top-be-20`` (one session with SS and FF loaded, the flow's own estimate at each
stage; the worst path from each of the 129 inverse-transform inputs) show what moved its window.
Setup at SS plus hold at FF, the width of a bit's window, was 37 to 58 ps routed and extracted; the
centre moved. ``itx_data[9]`` had +28.2 ps of setup and +10.0 ps of hold after the tree, -5.7 and
+42.8 ps at global route, and -3.9 and +48.9 ps on the final database: six hold buffers that the tree
had sized for a window the route then moved by about 33 ps. No stage after the tree takes a hold buffer
out, and the routed ECO changes only threshold voltages.

Commit 7727dfd adds that step at global route (``flow/hold_unbuffer.tcl``): after repair, a path with
less than 20 ps of setup at SS gives up one of its hold buffers (the tree's ``cts_hold_*``, global
route's ``groute_*`` and the resizer's ``hold*``) where every path through the buffer keeps the hold
margin (8 ps), the buffer's own delay at FF and a guard of 12 ps of hold at FF. The guard covers what
extraction took from hold at FF on these inputs in ``top-be-20`` (up to 6.7 ps against global route)
and the change in wire load. Each was tried from ``top-be-20``'s balanced global route
(``8_balance.odb``), with the pipes' clocks as balanced there:

* ``top-be-21`` (working tree): ``remove_buffers`` refused every chosen buffer (``RSZ-0097``, "not a
  buffer, functions as a feedthrough port buffer, or is constrained"), which the count check after it
  caught; the buffers are now taken out on the database, each load moved to the buffer's input net.
  In the same session ``insert_buffer`` then stopped with ``EST-0104``, so the step runs in a session
  of its own that makes no resizer call, and routes the design again from the start after each
  round. There, three rounds took out 20, 4 and 1 buffers: setup at SS went from -25.3 ps to +5.6 ps
  between registers, +9.7 ps at the inputs and +3.9 ps at the outputs, but hold at FF stood at +4.5
  ps, under the margin, since a fresh global route reads hold about 4 ps lower than the incremental
  route that repair had left.
* ``top-be-22`` (working tree): the same step ahead of repair took out 48 buffers, none on an
  inverse-transform input, since there the inputs still had setup; repair's own hold buffers then
  moved them, and global route ended at -18.5 ps at the inputs (two endpoints).
* ``top-be-23`` (commit 7727dfd, the stage as committed: balance, repair, unbuffer, then a last
  session that mends hold under the margin on the branch and by the resizer): from ``top-be-21``'s
  unbuffered database, 17 hold buffers in one round. Global route: setup at SS +5.6 ps between
  registers, +10.1 ps at the inputs, +3.5 ps at the outputs; hold at FF +8.2 ps (registers and
  inputs); no overflow. ``top-be-20`` had read +6.6, -21.1 and +8.0 ps there.

``top-be-21`` was routed (7 passes, 0 violations) and extracted, before its ECO, to see how the
window moves from global route to the route. The inverse-transform inputs read -4.0 ps of setup at SS
at worst (``itx_data[18]``, +10.7 ps at global route) and +11.3 ps of hold at FF (``top-be-20`` before
its ECO: -24.2 and +6.6 ps). On ``itx_data[18]`` the two clock arrivals moved together (the reference
register 35.2 ps earlier, the capture register 33.9 ps earlier); the data path from the pin to the
register, the input buffer and seven hold buffers, took 15.5 ps longer, since every net on it carries
about a fifth more capacitance routed than the global route's estimate. That part of the window
moves the same way on every buffered input, and the routed ECO (Vt swaps, then the capture side's
skew step) took ``top-be-20``'s inputs from -24.2 to -3.3 ps (its final report, ``func_on``). ``top-be-23`` was not routed: its
detailed route was stopped at its first pass, to keep memory free for the clean run below.

Run ``rc-3``
------------

A fresh clone of commit 7727dfd, with ``build/`` a link to an empty folder, ``make signoff`` started
at 05:49:26 UTC and ended at 09:23:34 UTC (3 h 34 min) in one pass, with exit status 0: both levels
built to GDS and signed off at 08:19:44, the rest by the end. The partition's stages shared the
machine for their first 80 minutes with the look-ahead runs above (their detailed route at 6 and 4
threads, and the analysis sessions); the top's build and both sign-off runs had the machine to
themselves. Its summary:

.. code-block:: text

   pass THREADS=8 ROUTE_THREADS=12 ipr_pipe-final ipr_pipe-final_report
   pass THREADS=4 ipr_pipe-abstract
   pass THREADS=4 ipr_top-pdn
   pass THREADS=8 ipr_top-groute
   pass THREADS=4 ROUTE_THREADS=11 ipr_top-route
   pass THREADS=6 ROUTE_THREADS=6 TOP_ROUTE_BUILT=1 ipr_top-final ipr_top-final_report
   SIGNOFF PASS ipr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults signoff ipr_pipe
   SIGNOFF PASS ipr_top: 31 passed; not applicable: frozen, antenna, rebuilt signoff ipr_top
   pass scan-sim-ipr_pipe
   pass power-sim
   pass own-checks
   pass scan-sim-ipr_top
   pass power-sim-netlist
   pass handoff-readback

=========================== ====================================================================
Step                        Result
=========================== ====================================================================
partition to GDS, abstract  pass (``pipe-be-11``)
top to GDS                  pass (``top-be-24``)
``signoff run`` ipr_pipe    SIGNOFF PASS, 29 checks with drc and record
``signoff run`` ipr_top     SIGNOFF PASS, 31 checks with drc, levels, faults, goals and record
``scan-sim-ipr_pipe``       pass (2 chains flushed)
``power-sim``               pass (four-state reset run, power-off and restore run)
``own-checks``              pass: flat timing, clock skew between levels, SLVT share,
                            utilization, channel widths
``scan-sim-ipr_top``        pass (16 chains flushed, longest 5,124 flops, 15,548 cycles)
``power-sim-netlist``       pass (OFF, RESTORE, ON, DRAIN, OFF, RESTORE, ON on the netlist;
                            no unknown at the ports or on the ring)
``handoff-readback``        pass (2,040 arcs at SS and FF within 3 ps, largest difference 0.002 ps)
=========================== ====================================================================

The partition, ``pipe-be-11``, did not come out as ``pipe-be-9`` and ``pipe-be-10``. Its stages up to scan
stitching wrote the same databases byte for byte; the first difference is in the clock-tree stage,
where ``optimize_mirroring`` mirrored 21,743 instances against 21,742 (``DPL-0020``), and the HPWL after
it read 391,410.7 um against 391,410.9. Every line of that stage's log before it is the same. So at
least this step does not repeat at a pinned thread count; whether the load of the other runs on the
machine played a part was not tested. The top's differences between ``top-be-18`` and ``top-be-19``
may have the same source, since its tree stage runs the same step; that was not checked either. The
partition's figures moved little: setup +6.9 ps at SS, hold +6.0 ps at FF, 66,676 cells (66,679), the
abstract's register means 324.2 / 246.5 / 202.3 ps at SS / TT / FF (323.3 / 245.8 / 201.7), nine
detailed-route passes to 0 violations (seven), 36 ECO swaps (32). Its sign-off record check passed
against ``runs/signoff.csv``, which still holds ``signoff-pipe-8``'s figures, within the check's
tolerance (setup 6.92 against 6.81 ps, wire length 473,528 against 474,020 um).

The top, ``top-be-24``:

* Tree: ten trunk stages of 22.3 ps and a registers' mean of 592.5 ps at SS on the tree's estimate; the
  inverse-transform inputs read +135.0 ps of setup at SS and -53.0 ps of hold at FF before repair,
  +17.3 and +6.4 ps after it.
* Global route (four sessions): the repair session's hold mends, then 15 hold buffers taken out in
  two rounds (the inputs ``itx_data[79]``, ``[50]``, ``[49]`` and ``[124]`` at +0.5 to +9.1 ps of setup, the rest
  on ``merge_data`` and ``broadcast_data``), then 10 hold buffers in the last session. It ended with
  setup at SS -9.0 ps between registers (24 endpoints, -86.0 ps in all), +9.9 ps at the inputs and
  +1.8 ps at the outputs, hold at FF +8.0 ps, and no overflow.
* Detailed route: five passes to 0 violations (3,790, 791, 518, 5, 0).
* ECO: 53 swaps on the pipes' clock feeds (the pipes' flops then within 33.1 ps of the registers'
  mean, 582.8 ps at SS and 358.6 ps at FF); the timing ECO left 127 cells on another Vt (its plan made
  setup swaps and then 163 hold swaps in four rounds, and a cell swapped more than once counts
  once); the skew step made no swap and found no clock leaf over its slew guard.
* Final report: setup at SS +7.5 ps between registers, +8.1 ps at the inputs (``func_on``) and +8.6
  ps (``func_off``); hold at FF +8.0 ps between registers and +8.4 ps at the inputs.

Sign-off figures of ``top-be-24`` (``build/signoff/ipr_top/report.json`` of ``rc-3``):

============ ====== ============= ============
Mode         Corner Setup (ps)    Hold (ps)
============ ====== ============= ============
func_on      SS     +7.5          +25.3
func_on      TT     +102.2        +14.4
func_on      FF     +152.9        +8.0
func_off     SS     +8.6          +25.3
func_off     TT     +102.6        +14.4
func_off     FF     +153.4        +8.0
scan_shift   SS     +598.8        +25.3
scan_shift   FF     +781.5        +8.0
============ ====== ============= ============

TNS is 0 in every mode and corner. The worst setup path at SS is ``u_pipe2/rec_valid`` into
``merge_data[60]`` (+7.5 ps) in ``func_on`` and ``itx_data[118]`` into ``input_captured_data[118]``
(+8.6 ps) in ``func_off``, so the inverse-transform window is now met by 8.6 ps at SS and by the
hold of the whole design at FF (+8.0 ps). Clock-pin slew 29.57 ps at TT at worst; port skew 19.4 ps
(``clk``, at most 50) at SS; the registers' mean latency 582.8 ps at SS, 438.9 ps at TT and 358.6 ps
at FF. IR: ``VDD`` 1.482%, ``VDD_PIPE`` 0.51%, ``VSS`` 1.143% (at most 2.1%) at 107.8 mW. DRC: 0
violations in the judged rules of the deck on 364 of the die's 1,820 windows (the rest not checked);
router 0. LVS (trace): 0 opens of 21,287 nets, 0 shorts, 0 unlabelled ports of 381. Cells: 19,519
placed at the top (10,415 synthesized), and 361,036 synthesized logic cells at both levels (9,952 at
the top and 58,514 in each of the six pipes). Mutants: 26 of 30
caught (18 of 20 in control logic). Both injected faults caught. The record check passed against
``signoff-top-8``'s figures (setup 7.46 against 5.50 ps, cell area 2,725.8 against 2,680.6 um2, within
2%).

Own checks of ``rc-3`` (``build/checks``): flat timing setup +1.9 ps at SS (``func_on``) and +7.2 ps
(``func_off``), hold +6.0 ps at FF in ``func_on`` and ``func_off`` and +1.7 ps in ``scan_shift``; the
partition's flops against the top's +14.5 ps at SS and +33.3 ps at FF (at most 50 ps); SLVT 24.9% at
the top (limit 25%), 18.5% in the partition, 18.8% for the unit; routed utilization 54.2%; widest
plain channel 5.02 um.

Thin spots left by ``rc-3``, each passing: flat setup in ``func_on`` (+1.9 ps, where the top alone reads
+7.5 ps), flat hold in ``scan_shift`` (+1.7 ps), the top's SLVT share (24.9% of 25%), and setup at SS
at the top (+7.5 ps, over the +5 ps aim). The top's layout does not repeat exactly from run to run,
so a rebuild can land on other figures.

Release runs on ``rc-3``
~~~~~~~~~~~~~~~~~~~~~~~~

With ``make signoff`` ended and nothing else of weight running, ``signoff run signoff/ipr_pipe.toml
--release -j 4 --out build/release/ipr_pipe`` and ``signoff run signoff/ipr_top.toml --release -j 8
--out build/release/ipr_top`` ran side by side in the same clone, on the same databases, from 09:24
UTC:

.. code-block:: text

   SIGNOFF PASS ipr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (ended 10:05:38)
   SIGNOFF PASS ipr_top: 31 passed; not applicable: frozen, antenna, rebuilt                    (ended 10:22:53)

Their figures equal those of ``rc-3``'s own sign-off runs (setup 6.92 / 7.46 ps and hold 6.03 / 7.97
ps for the partition / top), and each record check passed against ``runs/signoff.csv``. Release 1.0
is marked at commit 7727dfd on these runs.

``make THREADS=2 test-handoff-readback`` on ``rc-3``'s views rejected all four spoiled copies (the
late hold arc, the missing setup arc, the arc to the other clock and the pin off the edge).
