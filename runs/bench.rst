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
``dependency``    0.41 s     above-only dependencies, a fetch command during a running fetch,
                             five descriptors queued in one pipe (``queue``)
``loop``          0.05 s     ``FIGURE loop_cycles 6``, ``FIGURE loop_residual_cycles 36``
``reset_core``    0.32 s     ``rst_n`` in mid-picture, retry during reset, access in the
                             first cycle after
``reset_ring``    0.48 s     ``ring_rst_n`` with frames for other nodes passing through
``power``         0.42 s     off request mid-TU and mid-picture, restore, state read back
``backpressure``  3.72 s     ``lf_ready`` low for up to 600 cycles, input gaps mid-TU
``offsets``       2.23 s     ``line128``, then ``column``, with every descriptor held back one
                             cycle longer than the one before, up to 39 and 36 cycles
================= ========== ===========================================================

The ``queue`` picture came later (``bench-verif-3``). It adds about 950 cycles to ``dependency``,
which took 0.81 s instead of 0.73 s when both versions ran on the same machine.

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
(``edge_gather.sv:308``, partition, control). Ten survivors were left, five at each level.

Survivors
~~~~~~~~~

Runs ``bench-verif-2`` (commit 60f5fc7, before) and ``bench-verif-3`` (commit ce9134f, after):
``signoff run signoff/NAME.toml --only bench,mutants -j 4``, one level after the other.
``bench-verif-2`` repeats the after column above with the same draw. ``bench-verif-3`` adds the
``queue`` picture to ``dependency``, which catches the one survivor that we had listed as a weakness
of the testbench. The draw does not move, because it comes from the RTL's text.

============ =============== =============== ================ ===============
Level        All, before     All, after      Control, before  Control, after
============ =============== =============== ================ ===============
``ipr_top``  27 of 30        27 of 30        18 of 20         18 of 20
``ipr_pipe`` 26 of 30        27 of 30        19 of 20         19 of 20
============ =============== =============== ================ ===============

================================== ============ ===================================================
Mutant                             Level        Outcome
================================== ============ ===================================================
``pipe_ingress.sv:189``, bit 2 of  partition    caught by ``dependency`` on ``queue``: BENCH FAIL
the queued descriptor count stuck               queue stalled: 483 of 483 input beats taken, 350
at 0                                            of 384 output beats received
``ipr_sram_line.sv:38`` and        both         no difference at the ports
``:39``, read register loaded
in more cycles
``pipe_line_store.sv``, staging    partition    no difference at the ports
slots 10 and 11 (three mutants)
``pipe_egress.sv:162``, lane 1     top,         no difference at the ports
against position 31 inverted       control
``pipe_egress.sv:107``, every      top          one cycle more on a beat that finds the output
rec beat through the queue                      idle, and no stated latency to hold it to
``ipr_dispatch.sv:250``, a fetch   top,         an extra fetch that only costs time
pair at the last CTU column        control
``ipr_clock_gate.sv:9``, test      top          no difference at the ports
enable of pipe 5's gate inverted
``ipr_input_stage.sv:108``, the    top          no difference at the ports from any stream that
head register's term of ``empty``               keeps the interface's beat rules
stuck at 1
================================== ============ ===================================================

The reasons follow, one survivor at a time. Each is argued from the specification's rules for the
matrix, the horizons and the line buffer, and from legal input as *Siberut-IPR interface* defines
it.

**Queued descriptor count.** The queue forgets four descriptors when its count reaches four, so a
test needs one pipe with four descriptors queued behind the one in its descriptor register and the
TU held by the gather. ``queue`` builds that state (see "The queue picture" below). A copy of the
RTL with the bit stuck fails ``dependency`` with the line in the table, because the Cr TUs whose
descriptors were forgotten never leave. The same copy passes the other runs.

**Read register of the line buffer.** In the partition's draw ``u_line``'s read register follows the
macro's output in every cycle, one cycle late, and in the top's draw in every cycle after one
without a write. A read's word reaches the register in the same cycle as before. The macro's output
changes only at an access, so the register differs only after a store write, and only matters if
that write lands while a fetch still spends a word it has read. A fetch is entered with the mask of
every entry in use, and every TU entered after it waits for it: the CTU's top-row TUs through their
mask, every other TU of the CTU through a chain to one of them, and the next CTU's fetches through
their own mask. Before its first read the fetch also waits until the store has written every beat it
snooped. So while a fetch reads, the only other work is the second fetch of its pair, in another
pipe, and fetch beats are never stored.

**Staging slots 10 and 11.** The three partition mutants corrupt slot 10 or 11 of a plane's staging
word: one data bit of Cr's slot 10, and loads of luma's and Cb's slot 11 from beats of other planes.
Slots 9 to 11 of a full word always come from the beat that completes it, and the shared words take
slots 0 to 8 at most, so staging slots 10 and 11 reach ``u_line`` only in the word that a part
column flushes when its plane ends inside the full words. The beat that ends such a column leaves at
most five samples in that word (slots 0 to 4), so slots 10 and 11 stand for positions past the
picture's right edge. A fetch sends them as samples beyond the edge, and no TU reads there, since
availability only ever covers samples inside the picture.

**Lane 1 and position 31.** The drawn compare is lane 1 against position 31 in ``u_pipe1``.
Inverted, lane 1 writes position 31 of the bottom-row store in every bottom-row chunk, since a chunk
starts at a multiple of four and so never at 30. Only a TU of side 32 reads position 31. Its chunk
at column 28 writes that position from lane 3 as well, and the loop gives lane 3 the last word,
while the row's chunks arrive in column order and none follows. The partition's draw of the same
line was proved equivalent.

**Rec beat through the queue.** With ``rec_load_beat`` never set, a rec beat that finds the output
register free and the queue empty is queued and loaded one cycle later. Beats that wait anyway are
loaded from the queue as before, so the hold-until-taken rule of the partition ports still holds and
the pipe still hands over at most one beat every three cycles. The specification states the
throughput (3.0 samples a cycle) and that interval, but no latency. A cycle-exact check could only
take its number from the RTL itself, which our rule excludes. With the change in all six pipes of a
copy of the RTL, which is more than the drawn one in ``u_pipe4``, every run still passes,
``workload`` gives 3.364 samples a cycle instead of 3.484, and ``loop`` gives 7 and 38 cycles
instead of 6 and 36.

**Fetch pair at the last column.** With the pair flag stuck at 1, the first descriptor of a CTU in
the last column of a CTU row of 1 or more also enters a fetch of the column to its right, which the
picture does not have. Its owner reads words that hold no column of this picture and sends luma, Cb
and Cr beats for that column, without corners (at CTU 64 and a width of 8192 their x wraps to column
0). The above horizon repeats every two CTU columns, so they land in the slots of the column before
the last one, which has finished. The last column's TUs reach those slots only through above-right
groups past the edge, which are never available, and the next CTU row's two fetches write them again
before any TU of that row reads them. The extra matrix entry only holds the column's top-row TUs
back until the fetch ends. In a copy of the RTL with the change every run still passes and only
takes a few cycles longer, for example ``line`` 31,870 cycles instead of 31,729 and ``workload``
5,988 instead of 5,976 (3.476 samples a cycle).

**Test enable of pipe 5's gate.** The drawn pin is ``SE`` of ``u_pipe_clock_gate5``, the gate in the
spine that feeds ``u_pipe5``, and not an SRAM's gate as we first wrote. Inverted, it keeps pipe 5's
clock running in ``OFF``. The gate stops the clock only in ``OFF``, where the power controller also
asserts the pipe reset and engages the clamps, so pipe 5 is reset two cycles after ``OFF`` begins
instead of in ``RESTORE``, and ``RESTORE`` resets it again before any clamp opens. In the up to
three cycles before its clamp engages, its ``tu_ready`` and ``edge_in_ready`` read 0 instead of 1,
while the matrix, the spine and the input are empty and idle by the drain condition. Nothing differs
at the ports. The sign-off's bench rules keep the testbench outside the design, so an assertion on
the gate's output would have to go into the RTL, which is frozen. The partition's draw of a gate pin
(``SE`` stuck at 0) is set aside by the sign-off's clock-gate rule.

**Head register in the input stage's empty flag.** This one came with the input stage and is not in
the draws above. With the present testbench the top's draw at the RTL of ``signoff-top-6`` catches
26 of 30, which is the bar, and 18 of 20 in control logic. With the head register's term stuck at 1,
``empty`` is also high while the stage holds one beat in its head register alone, so the drain
condition could be met with that beat still waiting. That needs a cycle in which the port's picture
is closed, the dispatcher has no picture open, and the matrix, the pipes and the spine are empty. An
empty matrix means that the dispatcher's first stage took no beat at the edge before while it was
open to one, so the head was empty then. The beat in the head therefore left the capture register at
that edge, and the port's picture count already includes it. With the port's picture closed, that
beat is the last residual of the end-of-picture TU. The dispatcher has taken that TU's descriptor
but not this residual, so its picture is still open and the drain condition is false, in the mutant
as in the design. A probe in a copy of the RTL saw 38 cycles over the twelve runs in which the head
held the only beat with the port's picture closed, and none of them with the dispatcher's picture
closed as well. A copy of the RTL with the term stuck passes all twelve runs.

The argument needs the port and the dispatcher to count the same pictures, which the beat rules of
*Siberut-IPR interface* ensure (bit 127 marks a descriptor, and S*S/8 residual beats follow it). The
proof considers every input, so it cannot close. In a copy of the testbench we sent a 4x4
end-of-picture TU whose first residual beat had bit 127 set, so the dispatcher closed the picture
one beat before the port did, and held the beat after it until the unit stood idle in ``DRAIN``.
When that beat was taken, the mutant went ``OFF`` with the beat in the dispatcher as a new
descriptor, while the design stayed in ``DRAIN``. The interface allows no such stream, so no test of
the bench can catch the mutant.

The queue picture
-----------------

A pipe holds one TU in the gather, one descriptor in its descriptor register and up to eight queued
behind it, and no earlier picture was seen to queue more than three. TUs go to the pipes in turn, so
one pipe collects them only while its head waits longer than a round of the other five, with at most
16 TUs in the matrix. ``queue`` (64x32 at CTU 64) makes that happen in one CTU. A 32x32 CU comes
first, then its right neighbour in 8x8 CUs that each split their luma into four 4x4 TUs, so every CU
brings six TUs of three beats, one for each pipe. While all six pipes are ready, every Cr TU goes to
the pipe that holds the Cr 16x16 TU.

The Cr TUs keep the availability of the decoding order, so each waits for the Cr TUs before it,
which are in the same pipe. One step of that chain takes longer than the 18 cycles in which a CU's
six TUs arrive. The luma and Cb TUs after the 32x32 CU are sent with every availability flag clear,
which the interface allows, so they wait for nothing and leave the matrix quickly. The Cr pipe's
queue therefore grows by one descriptor every five or six CUs and reaches five. We saw this with a
probe in a copy of the testbench, which is not kept, and for five other seeds of the modes and
residuals as well. No luma or Cb TU after the 32x32 CU reads a sample, so no horizon write can
overtake a read, and in Cr the decoding order holds as in every other case. The picture is a single
CTU in CTU row 0, so no fetch and no CTU-start barrier rely on chains through those TUs.

The queue's depth depends on the pipeline's timing, like the offsets of the ``offsets`` run. A
change that made a Cr step shorter than a CU's arrival would empty the queue again, and the mutant
run is the check that shows it. We first tried an output stall timed against the Cr 16x16 TU, with
the Cr TUs also sent without neighbours. It filled the queue only for stall starts in a window of
about 70 input beats, and it left the Cr horizons to the timing, so the plain picture was kept.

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

In ``bench-verif-2`` and ``bench-verif-3`` (``-j 4``, one level at a time) the mutant check took
1,390 s and 1,472 s at the top and 706 s and 559 s in the partition. The spread comes from the
machine's load, since ``queue`` adds less than 0.1 s to a run of ``dependency``. The rest of this
section describes ``bench-verif-1``.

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
