RTL repairs after release 1.0
=============================

Four faults in the released RTL were mended together: a core-register write answered with status 1
and lost when a reset of either side landed next to it, beats of one picture leaving after beats of
the next, an input beat taken in the cycle in which the core's reset is asserted, and a TU-bus beat
lost by the partition when six beats arrive after ``tu_ready`` falls. Each mend has a test that
fails on the released RTL (3021060) and passes after the mend. This record gives those runs and the
layouts built from the mended RTL.

Tests before and after (``bench-fix-1``)
----------------------------------------

The bench was built with Verilator from each tree and run with ``+period_ns=1.0``. "Before" is the
new bench with the released file of the mended unit put back.

The first lines that each run printed on the released file:

.. code-block:: text

   reset_ring    BENCH FAIL power state still ON after 200 reads after POWER=0 answered with status 1,
                 ring_rst_n falling 1.1 ns after the edge 2 before its claim
   reset_core    BENCH FAIL power state still OFF after 100 reads after POWER=1 answered with status 1,
                 registered 5.2 ns after rst_n fell
   dependency    BENCH FAIL lf beat of picture 1 (tiny16_b) left with 3 of 48 beats of picture 0
                 (tiny16_a) still to come
   reset_core    BENCH FAIL itx_ready 1 lf_valid 0 at clk edge 2 of a core reset
                 BENCH FAIL itx beat 6 of loop taken at clk edge 3 after rst_n fell, with the core in reset
   pipe-margin   PIPE-MARGIN FAIL: 20 errors (wrong output beats from TU 69 on)

======================== ==========================================================================
Test                     After the mend
======================== ==========================================================================
``test=reset_ring``      ring reset 1.1 and 3.9 ns after each of five edges before the claim: claims
                         at the first three edges act (the pipes drain to ``OFF``), the last two
                         leave with status 3 and change nothing
``test=reset_core``      writes 5.2 to 10.2 ns after ``rst_n`` fell get status 1 and act after the
                         reset, from 11.7 ns on they get status 2 and change nothing
``test=dependency``      12, 12, 8 and 8 pictures of 16x16, 8x8, 8x16 and 16x8 back to back under
                         output stalls of 100 to 600 cycles, every beat in its picture's turn
``test=backpressure``    three more core resets, 0.1, 0.5 and 0.9 ns into a cycle with a beat
                         offered, and no beat taken from the third edge on
``pipe-margin-sim``      400 TUs, 800 output beats right, ``tu_ready`` fell 102 times, at most six
                         beats after a fall
======================== ==========================================================================

``make pipe-margin-sim-selftest`` puts the released ready threshold back into a copy of the RTL and
passes only if that copy fails. The twelve bench runs take 17.5 s together, the workload gives 3.484
samples a cycle (3.483 before) and a picture boundary now costs 21.2 cycles from a picture's last
output beat to the next one's first, against 8.7 before, with ``lf_ready`` high.

Sign-off function groups (``func-fix-1``)
-----------------------------------------

``signoff run --only lock,design,bench,mutants,coverage`` (and ``faults`` at the top) at f6c4086:
the partition passed (mutants 90% and 95% in control logic), the top failed its mutants item, with
25 of 30 caught (at least 85% needed):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2050 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

One survivor moved the left-edge index of the DC sum in ``u_pipe4`` alone. The mutation in every pipe
fails ``test=modes`` at once, but in ``modes`` no DC TU of 16 or 32 reached pipe 4. The case ``dc``
(every TU in DC, CUs of 32 and 16) now runs after ``modes`` in the same run, and a bench built with
that mutation in ``u_pipe4`` alone passes ``modes`` and fails on ``dc`` (``BENCH FAIL lf beat 332 of dc
differs``). The other survivors are a one-cycle later load of the output register in ``u_pipe4``
(no rule fixes that latency), the line SRAM's read-return flag in ``u_pipe1``, the input stage's
empty flag, and a clock gate's test input. In the top's sign-off run ``signoff-top-9`` below, at
bf00154, the mutants item passed: 26 of 30 caught (86.7%), 18 of 20 in control logic, with the DC
mutant caught by ``test=modes``.

Layouts
-------

The partition ``pipe-be-12`` was built in a clone of edd6287 (the mended ``pipe_ingress``) with the
thread counts of ``make signoff``. No partition file changed after that commit. ``make signoff`` run
``rc-4`` then started at 4e5857e in a fresh clone whose ``build/`` held ``pipe-be-12``. Its stamps
matched, so it reused the partition, and it built the top ``top-be-25`` from the mended top RTL in
62 min (22:45 to 23:47 UTC). Its partition sign-off failed only ``record``: the bench's new picture
figures were not yet in ``runs/signoff.csv``, and the power at the workload read 15.834 mW against the
recorded 16.562 mW. ``rc-4`` was stopped after the top's build, because the top's final report
showed a setup miss and the bench still lacked the ``dc`` case.

=========================== ===================================================================
Figure                      Result
=========================== ===================================================================
``pipe-be-12``              setup +5.0 ps at SS, hold +5.1 ps at FF, 66,822 cells (61,880
                            synthesized), 54.4% utilization, 0 router violations, IR 0.276%
``top-be-25``, final report setup -1.0 ps at SS in ``func_on`` (one endpoint), hold +2.6 ps at
                            FF, inputs +40.7 ps setup and +8.4 ps hold; ``func_off`` +40.6 ps
=========================== ===================================================================

The top's sign-off run ``signoff-top-9`` (bf00154, on ``top-be-25``, ``-j 6``) was killed by the
kernel's out-of-memory killer in ``drc``, after 235 windows, while a local CI run and a sign-off
run of the partition were started beside it. So ``drc``, ``faults``, ``levels``, ``goals`` and
``record`` gave no verdict. Every other item finished, and all passed but three:

.. code-block:: text

   fail setup/func_on/SS: -0.001011 ns (at least 0), u_pipe5/edge_out_valid to broadcast_data[3]$_DFFE_PP_/D
   fail hold/scan_shift/SS: -0.088526 ns (at least 0), ring_rst_n to u_ring_reset_sync.stage1$_DFF_P_/D
   fail port_skew/func_on/SS/clk: 0.079622 ns (at most 0.05), u_clamp0.release_clamp$_SDFF_PN0_/CLK at 0.6256, mean 0.546

* The setup path runs from pipe 5's edge output through the crossbar's merge into the broadcast
  register, with an ``OR4x1`` of 132.8 ps near its end and a hold buffer (21.0 ps) at the register.
  Every cell on it is already SLVT, so the Vt-swap ECO could not mend it (it left -14.0 ps on its own
  estimate).
* The hold miss at ``scan_shift`` is the ring reset's path from its pin to the first synchronizer
  stage, which sees 0 ps outside the unit in that mode. The flow repairs hold in ``func_on``, where the
  reset pins have no hold check, and in ``top-be-24`` the wire to that flop was long enough.
* The clamp-release register of pipe 0 is a port register of the spine and sits 79.6 ps after the
  registers' mean at SS.

The netlist power-off run (``make power-sim-netlist``) passed on ``top-be-25``, and the RTL runs
(``make power-sim``) passed at bf00154.

After ``signoff-pipe-9`` renewed the partition's bench and power figures in ``runs/signoff.csv``
(``--only bench,power,record --record``), a full sign-off run of the partition at 55fa115 passed its
first 17 items and was then stopped to leave the machine to CI, so the partition has no SIGNOFF
PASS on ``pipe-be-12`` with the renewed record. The hand-off views were not rebuilt.

Closing the top (``top-be-26``)
-------------------------------

The top's three misses in ``signoff-top-9`` had three causes in the flow, and each was mended there:

* ``ring_rst_n`` had no timing into its synchronizer in the flow, whose single constraint set times
  it only as a bounded crossing in ``func_on``, so hold repair never saw the path that scan shift
  times at sign-off. The flow's constraint set now times it as data from the ring registers' mean
  arrival, as it already did ``rst_n`` (1cc2904, ``constraints/ipr_top.sdc``); sign-off's
  constraints are unchanged.
* The tree stage moves a leaf buffer that stands far from its flops to their centre, which leaves
  the wire from its parent long, and such a leaf can come far from the mean. After the tree,
  ``flow/port_registers.tcl`` finds the registers on port paths (273 on ``clk`` and 58 on
  ``ring_clk``, the count that sign-off gives), and one further than 5% of the period less 20 ps
  from its clock's mean at SS gets a feed of its own from the tap of its gate domain that brings it
  nearest the mean (1cc2904). ``u_clamp0.release_clamp`` moved from +67.9 to +16.9 ps on the tree's
  estimate. The final report now gives each clock's worst port register.
* The crossbar path (a pipe's edge output into ``broadcast_data[3]``) stood at -32.8 ps on the
  global-route estimate and -15.0 ps routed; the Vt steps of the routed ECO took it to -2.0 ps with
  the capture register SLVT and its leaf buffer RVT, where they stopped. The skew step now goes on
  to the clock cells above the leaf, up to the domain's clock gate, under the same trial rule
  (5791891): ``clkbuf_0__4165_``, which clocks the 144 broadcast registers, went from LVT to RVT and
  the endpoint to +8.9 ps, every register below keeping 5 ps of hold at FF and the setup margin on
  what it launches.

``top-be-26`` was built in a clone of 1cc2904 whose ``build/`` was a copy of ``rc-4``'s (``pipe-be-12``
and ``top-be-25``), with the thread counts of ``make signoff``. Synthesis, floorplan and grid were
reused by their stamps; the changed constraints made global placement and every stage after it run
again, from 02:04 to 03:09 UTC. The ECO and the stages after it ran again at 5791891 (03:10 to 03:23).
A routed ECO that takes a hold buffer out of such a path and routes its net again was tried on
``top-be-25`` in a scratch folder: it chose ``cts_hold_66513753`` (hold 31.0 ps at FF, less its
9.3 ps), but its detailed route had not left the guide stage after 40 minutes and was stopped. It is
not in the flow.

=========================== ===================================================================
Figure (final report)       ``top-be-26``
=========================== ===================================================================
Setup at SS                 ``func_on`` +8.9 ps, ``func_off`` +41.1 ps, ``scan_shift`` +576.6 ps
Hold at FF                  +4.8 ps in every mode; inputs +9.7 ps (``func_on``), +16.1 ps
                            (``scan_shift``, -88.8 ps in ``top-be-25``)
Port registers, ``clk``     worst +33.9 ps at SS (``u_output_skid.skid_valid_q``), +27.4 ps at FF
Cells, routing              18,079 cells, 0 router violations, 0 antenna violations
=========================== ===================================================================

Sign-off runs on the rebuilt layouts
------------------------------------

``signoff-pipe-10`` (``signoff run signoff/ipr_pipe.toml -j 4`` in the clone of 1cc2904, on
``pipe-be-12``, 02:05 to 03:00 UTC): **SIGNOFF PASS ipr_pipe**, 29 checks with drc and record (the
record as renewed by ``signoff-pipe-9``). Mutants 27 of 30 (90%), 19 of 20 in control logic. The
survivors: the line SRAM's read-return flag stuck at 1 (``rtl/ipr_sram_line.sv``, line 38), bit 106
of the line store's write data stuck at 0, and the chroma store enable of the line store
(``plane_store[1]``) stuck at 1 in ``rtl/pipe_line_store.sv``, line 257, which also survived in
control logic. No test has been added for them.

``signoff-top-10`` (``signoff run signoff/ipr_top.toml -j 6 --record`` in the same clone at 5791891,
on ``top-be-26``, 03:24 to 04:43 UTC): **SIGNOFF PASS ipr_top**, 30 checks with drc (on 364 of the
1,820 windows, no marker in a judged rule), levels, faults and goals; ``record`` wrote its figures
to ``runs/signoff.csv`` and compared none (committed at 9773ff8). Mutants 26 of 30 (86.7%), 18 of 20
in control logic, with the same survivors as ``signoff-top-9``.

=========================== ===================================================================
Figure (sign-off)           ``signoff-top-10``
=========================== ===================================================================
Setup                       +8.9 ps at SS in ``func_on``, +41.1 ps in ``func_off``
Hold                        +4.8 ps at FF, +12.5 ps at TT, +19.8 ps at SS
Registers' mean latency     ``clk`` 546.3 ps at SS, 410.7 ps at TT, 334.9 ps at FF; ``ring_clk``
                            183.8, 138.6 and 113.7 ps
Port registers from mean    ``clk`` 33.9 ps at SS (limit 50, ``u_output_skid.skid_valid_q``),
                            29.2 ps at TT, 27.4 ps at FF; ``ring_clk`` 75.9 ps at SS (limit 250)
Clock-pin slew              35.7 ps at TT (limit 60)
IR                          ``VDD`` 1.111%, ``VDD_PIPE`` 0.488%, ``VSS`` 0.953% (limit 2.1%)
Power at the workload       103.18 mW
=========================== ===================================================================

One ``make signoff`` of the mended RTL (``rc-5``)
-------------------------------------------------

``rc-5`` ran ``make signoff`` at 9773ff8 in a fresh clone whose ``build/`` was a copy of the folder
that held ``pipe-be-12`` and ``top-be-26``. Every stage's stamp matched, so the six build steps
passed without rebuilding, and the run judged those two layouts; it did not start from an empty
folder as ``rc-3`` did. It started at 04:54 UTC, the partition was signed by 05:41, and the top's
sign-off run ended at 06:44 UTC (1 h 50 min in all). All 14 lines passed:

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

* ``ipr_pipe``: 29 checks passed with drc and record (not applicable: frozen, antenna, rebuilt,
  levels, faults). Setup +5.0 ps at SS, hold +5.1 ps at FF, IR ``VDD_PIPE`` 0.276% and ``VSS``
  0.271%, 15.83 mW, mutants 27 of 30 and 19 of 20, lines 100% and branches 99.84%.
* ``ipr_top``: 31 checks passed with drc (364 of 1,820 windows), levels, faults, goals and record
  (every figure equal to ``signoff-top-10``'s). Mutants 26 of 30 and 18 of 20, lines 100% and
  branches 99.88%.
* Own checks: flat timing setup +5.0 ps at SS (``func_on`` and ``func_off``, the crossbar path from
  ``u_pipe5`` into ``broadcast_data[3]``), hold +4.8 ps at FF in every mode; partition flops against
  the top's +15.7 ps at SS and +39.8 ps at FF (limit 50); SLVT 16.8% in the partition, 23.2% at the
  top, 17.1% in the unit; partition utilization 54.4% routed; widest plain channel 5.02 um.
* Scan flush: all 16 top chains (12 of 5,124 flops through the pipes, spine chains of 777, 777 and
  778, the ring chain of 97) and the partition's two chains, with 0 mismatched cycles. Chain 14 now
  holds an even count of flops, so it no longer inverts.
* Power: ``RESET-X PASS``, ``POWER-OFF PASS`` (RTL) and ``POWER-NETLIST PASS`` on ``top-be-26``.
* Hand-off views and read-back: ``make handoff-readback`` built the Liberty views and the LEF from
  ``top-be-26`` and passed: 2,040 arcs at SS and FF within 3 ps of the routed design (largest
  difference 0.002 ps). ``make THREADS=2 HANDOFF_RUN=rc-5 handoff`` then wrote the full set of views
  in the same clone at 06:47 UTC
  (``runs/handoff_readback.rst``).
