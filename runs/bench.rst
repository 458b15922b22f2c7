Testbench, mutants and coverage
===============================

Run ``bench-verif-1``: ``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage`` at
both levels, with ``faults`` added at the top, at commit 6884530. These are the sign-off lines of
``tests/ci.sh``. The run was made with ``-j 2`` (top) and ``-j 1`` (partition) side by side, on a
machine that other jobs kept at a load of about 20 on 15 cores, so its wall times are upper bounds.
The partition is tested where it stands, as ``u_pipe0`` to ``u_pipe5`` of the top's testbench. The
earlier runs ``bench-ci-1`` and ``bench-ci-2`` (commits 02908fc and ea40044) are the "before" column
below.

Bench
-----

All twelve runs pass at both levels (top: 16 of 16 items, partition: 15 of 15). Twelve is the most
that ``signoff`` allows. The runs took 25.1 s of simulation together at the top (23.4 s in the
partition's run), against the 40 s that gate-level runs and mutants can afford. ``offsets`` adds 2.2 s.

================= ========== ===========================================================
Run               Wall time  Figures and what it adds
================= ========== ===========================================================
``workload``      0.54 s     ``FIGURE samples_per_cycle 3.484`` (5,976 cycles for the 192x64
                             picture of 8x8 TUs over two CTU rows)
``modes``         9.38 s     all 67 modes at every TU size, every CU's Y3, every CTU's first TU
``random``        1.44 s     random quadtrees, CTU 64
``ctu128``        3.50 s     CTU 128 with 32x32 TUs
``line``          2.74 s     line buffer over several CTU rows at CTU 32, 64 and 128
``dependency``    0.41 s     above-only dependencies, a fetch command during a running fetch
``loop``          0.05 s     ``FIGURE loop_cycles 6``, ``FIGURE loop_residual_cycles 36``
``reset_core``    0.32 s     ``rst_n`` in mid-picture, retry during reset, access in the
                             first cycle after
``reset_ring``    0.48 s     ``ring_rst_n`` with frames for other nodes passing through
``power``         0.42 s     off request mid-TU and mid-picture, restore, state read back
``backpressure``  3.72 s     ``lf_ready`` low for up to 600 cycles, input gaps mid-TU
``offsets``       2.23 s     ``line128``, then ``column``, with every descriptor held back one
                             cycle longer than the one before, up to 39 and 36 cycles
================= ========== ===========================================================

The loop figure counts from the last output beat of TU A to the first output beat of TU B, which
depends on A, at the loop-filter port. The plan's count (8 cycles from A's add to B's predictor) is
inside the pipes and cannot be seen at the ports. ``loop_residual_cycles`` is the whole latency from
A's last residual accepted to B's first sample out.

Every run also fails if ``scan_en`` or ``test_mode`` moves, because the constraints take both as
static in each mode (a multicycle path in the partition, a maximum delay at the top). The fault
``tests/faults/scan_en_toggled.patch`` raises ``scan_en`` for one cycle in the workload run, and the
top's ``faults`` check sees that run fail::

    scan_en_toggled  caught by bench:run/test=workload: BENCH FAIL scan_en 1 test_mode 0 changed
                     during a functional run (cycle 626, 626000)

The ``offsets`` run
-------------------

Two timing cases were reachable but no run reached them. Both depend on when a broadcast beat arrives
relative to other work, so the new run varies that time. Each descriptor waits one cycle longer than
the one before it, up to a period, and then the wait starts again at zero. Over a picture the edge
beats of every TU then meet their consumers and the line buffer at many different offsets.

* In ``line128`` the last CTU column is 32 luma samples wide and owned by ``u_pipe1``. Its Cb stream
  ends inside the full words, so the final Cb beat writes a word and leaves a partial word to flush.
  With a period of 40 another store beat of the same column reaches the store in the very next
  cycle, and the flush has to wait with its address held.
* In ``column`` a horizon read can now return for a segment whose broadcast beat was captured after the
  read was issued. With a period of 37 this happens for segment 3 of a TU's above reference (samples
  12 to 15 from its left edge), and the read must be dropped.

Both periods were chosen by running a copy of the RTL with the mutant against a range of periods
(20 to 90 in steps of two for the store, which 40, 48, 60, 68 and 80 caught; 27, 31 and 37 for the
gather, which 31 and 37 caught) and taking one that caught it. The result depends on the pipeline's
timing, so a change to the RTL's latency can lose the case again, and the mutant run is the check
that shows it.

Mutants
-------

============ =============== =============== ================ ===============
Level        All, before     All, after      Control, before  Control, after
============ =============== =============== ================ ===============
``ipr_top``  27 of 30        27 of 30        17 of 20         18 of 20
``ipr_pipe`` 26 of 30        26 of 30        18 of 20         19 of 20
============ =============== =============== ================ ===============

The bars are 26 of 30 and 14 of 20. The top's draw now holds two mutants of the power controller,
one of them in its new picture tracking (``ipr_power.sv:81``), and both are caught. ``offsets``
catches the Cb flush address (``pipe_line_store.sv:347``, top, control) and the captured-segment read
(``edge_gather.sv:308``, partition, control). Ten survivors are left, five at each level.

Nine of them cannot be seen at the ports or change only timing, as the earlier runs found:

* ``ipr_sram_line.sv`` read register loading on every request (both levels): it differs only if a
  store write lands while a fetch still uses a read word, and CTUs run strictly one after another.
* staging slots 10 and 11 of the line buffer (``pipe_line_store.sv``, three mutants in the
  partition): they never hold a sample inside the picture.
* ``pipe_egress.sv:162``: the lane-3 write in the same cycle always wins.
* ``pipe_egress.sv:107``: adds one cycle to an output beat.
* ``ipr_dispatch.sv:250``: adds a fetch beyond the right edge, which touches no position any TU reads.
* ``ipr_clock_gate.sv`` test enable inverted: the SRAM clock runs while idle.

The tenth stays as a weakness of the testbench. ``pipe_ingress.sv:189`` (bit 2 of the count of
queued descriptors stuck at 0) shows only when one pipe holds four descriptors in its queue behind
the one waiting for the gather and the TU being gathered, six TUs in all. A pipe keeps ``tu_ready``
high while it holds at most 17 beats, so six 4x4 TUs fit. But TUs go to the pipes in turn, so one pipe
gets six only while the other five are not ready, each holding 18 beats of TUs that cannot start,
and all of them need matrix entries out of 16. We tried about 200 generated pictures of 8x8 and
split 8x8 CUs at CTU 32 and 64, with output stalls, input gaps and held-back descriptors. The deepest
queue seen was three descriptors, in one 192x128 picture at CTU 64, which was not added because it
would take the cases over the model's input budget. We found no picture that reaches four, and we
have no proof that none exists.

Coverage
--------

============ ====================== ========================= =====================================
Level        Lines                  Branches                  Not reached
============ ====================== ========================= =====================================
``ipr_top``  1,653 of 1,653 (100%)  807 of 808 (99.88%)       the else arm of the tap clamp in
                                                              ``edge_select.sv`` (line 49)
``ipr_pipe`` 1,200 of 1,200 (100%)  618 of 619 (99.84%)       the same arm
============ ====================== ========================= =====================================

Coverage is counted over all runs together, with each module's instances counted as one, and the
bar is 90% of lines and of branches. Seven points at the top and six in the partition sit in
constant functions or in code that constants switch off and are not counted. The clamp's else arm
would take a tap past the end of the window, which only a tap of weight zero could ask for, and those
are not read. No exclusion is configured.

CI time
-------

``tests/ci.sh`` now runs ``coverage`` at both levels and ``faults`` at the top, in the same two
background ``signoff`` runs as before, beside the flow steps. The first two rows are
``bench-verif-1``, with the thread counts above:

========================= ============ ============================================
Run (threads)             Wall time    Checks inside it
========================= ============ ============================================
top (``-j 2``)            42 min 55 s  mutants 37.1 min, bench 12.3 min, coverage
                                       12.5 min, faults 5.7 min
partition (``-j 1``)      27 min 50 s  mutants 27.8 min, bench 11.3 min, coverage
                                       11.3 min
top mutants (``-j 2``)    32 min 36 s  ``bench-verif-0``: mutants alone at commit
                                       0dfb5c4, before ``offsets``
========================= ============ ============================================

The checks of one run overlap, so their times do not add up to the run's. Against the top's mutants
alone at the same thread count, the new steps add about 10 minutes to the longer of the two runs.
The coverage check alone took 3 min 39 s at the top (``-j 2``) and 4 min 14 s in the partition
(``-j 1``), and the faults check alone 8 min 21 s (``-j 1``). CI itself passes no ``-j``, so
``signoff`` takes every core there and these times should shrink. We did not run the whole of
``tests/ci.sh``, because its flow steps write outside this task's build folder, so the CI's total was
not measured. Its sign-off part ends with the longer of the two runs, 43 minutes here, which is well
within 180 minutes but twice the 20 minutes that CI aims at. The top's mutant check is most of it.

Power controller input tracking
-------------------------------

The power controller now counts residual beats from the input skid buffer's register instead of
decoding ``itx_data`` at the pin (commit 0dfb5c4), so every bit of ``itx_data`` reaches only flops. The
count is one beat late, and the controller allows for that when it finds the last residual of an
end-of-picture TU, so ``itx_ready`` falls in the same cycle as before. We checked this by running
the old and the new controller with their skid buffers side by side, from the same legal random
stream with random gaps, power requests, resets and drain conditions, and comparing ``itx_ready``,
the power state, the descriptor gate and every pipe control in every cycle: 8 seeds of 400,000
cycles, with about 400 pictures closed in ``DRAIN`` each, and no difference. That comparison bench is
not part of the repository. The bench runs at both levels, ``make power-sim`` and
``make power-sim-selftest`` pass. The top has not been placed and timed again since the change, so the
-18.3 ps input path of ``top-place-4`` is gone by construction but not yet by measurement.
