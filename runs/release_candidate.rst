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
(its own process at 11.6 GB), while a ``signoff run --release`` of the partition, started by hand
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

RC2_RESULTS
