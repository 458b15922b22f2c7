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
