Power sequence on the top's netlist
===================================

The clamps become gates only in synthesis, so ``make power-sim-netlist`` runs the power-off and
restore sequence in Icarus on the final netlist of ``ipr_top`` as well as on the RTL. The top's cells
are simulated with the models that Yosys writes from the platform's Liberty for the scan flush, with
the same latch model for the clock gates. The six pipes are one stub module, ``ipr_pipe`` in
``tests/power``, with the partition's ports. The testbench models ``VDD_PIPE`` and drives every stub
output unknown while the rail is off. The netlist defaults to ``build/ipr_top/final.v`` (the target
then depends on ``ipr_top-final``) and can be given as ``POWER_NETLIST``. Output goes to
``build/power-netlist``.

The stub is an idle pipe that runs no TUs. It takes TU bus and broadcast beats and logs them, and it
never sends an edge or reconstructed beat. This run therefore checks the clamps, the ring and the
power sequence on the top's gates, not prediction. Like the partition, the stub registers ``rst_n``
before it resets its output registers, so its outputs are unknown from power-up until two clock edges
with ``rst_n`` low. Out of reset it drives the following:

======================================== ==================================================
Output                                   Value
======================================== ==================================================
``tu_ready``, ``edge_in_ready``          1
``edge_out_valid``, ``rec_valid``        0
``edge_out_data``, ``rec_data``          0
``idle``                                 1, or 0 while the testbench holds the pipe busy
``scan_out``                             0
======================================== ==================================================

This is enough for the clamps because every bit they pass is either defined (rail on, pipe reset) or
unknown (rail off, or powered but not yet reset), and the spine acts on exactly the readies, valids
and idle that the stub drives. The power controller needs every pipe's idle through its clamp to
leave ``DRAIN``, so a clamp that never released would also stop the run.

Sequence and checks
-------------------

Both resets are held for eight ``ring_clk`` cycles. With only eight ``clk`` cycles, as in the RTL run,
the core leaves reset before the ring's reset has crossed into it, and in the netlist the ring
bridge's unknown write toggle then reaches ``power_on`` and the power state. The RTL hides this,
because an unknown ``if`` condition takes the else branch.

=============================== =====================================================================
Step                            What is done
=============================== =====================================================================
``OFF`` after reset             ``CTU_SIZE`` 0, ``PIC_WIDTH`` 8 and ``PIC_HEIGHT`` 8 are written and
                                every register is read back. The pipes are powered but not reset.
first ``RESTORE``, ``ON``       ``POWER`` is written to 1. Every pipe must see at least 16 clock
                                edges with ``rst_n`` low and be out of reset in ``ON``.
``DRAIN``                       Pipe 3 shows ``idle`` low and ``POWER`` is written to 0. ``STATUS``
                                must read ``DRAIN`` ten more times, and ``OFF`` once pipe 3 is idle.
``VDD_PIPE`` off                20 cycles after ``OFF``, for 450 cycles. Every stub output bit must
                                be unknown. An 8x8 picture (15 beats) is offered at ``itx``,
                                ``STATUS`` is read 20 times and every register is read back.
second ``RESTORE``, ``ON``      The rail returns, and 20 cycles later ``POWER`` is written to 1.
                                The picture's beats are then taken, and each TU must reach one
                                pipe's TU bus once, with its descriptor fields and residuals.
=============================== =====================================================================

The checks run throughout:

* ``itx_ready`` and ``lf_valid`` are known at every falling ``clk`` edge from the end of reset, and
  ``lf_valid`` stays low.
* A bit of ``lf_data`` or ``scan_out`` may be unknown until its flop first loads, but is never unknown
  again once it has been known.
* All 40 bits of ``ring_out`` are known at every falling ``ring_clk`` edge. Frames for other nodes
  leave with their hop count decremented and nothing else changed. Every read is answered with
  status 1, and each register reads back the value written.
* ``STATUS`` is read back to back in every wait, so that the 17 cycles of ``RESTORE`` are seen. The
  states read must be ``OFF RESTORE ON DRAIN OFF RESTORE ON``.
* ``itx`` is driven by the handshake alone. A beat is offered until a rising edge finds ``itx_ready``
  high, so the run does not depend on the cycle in which ready rises. No beat may be taken from the
  time ``OFF`` is read until ``POWER`` is written to 1.
* Every control input of a powered pipe out of reset is known at each of its clock edges, as are
  ``tu_data`` and ``edge_in_data`` with their valid. No broadcast beat reaches any pipe.

The testbench counts unknown outputs and ring bits for each step and prints the counts of the steps
that have any. ``make power-sim-netlist-selftest`` runs the same testbench on a copy of the netlist in
which every pin driven by a clamp-release register (``u_clamp0.release_clamp`` to ``u_clamp5``, or
``u_power.release_q``) takes the released value as a constant. It must fail with unknown outputs while
``VDD_PIPE`` is off.

Runs
----

The latest run took the final netlist of ``top-be-18`` (commit b34719c, ``make power-sim-netlist
power-sim-netlist-selftest``). It covers 1,161 ``clk`` cycles and passes, and its self-test with the
clamps opened fails as it must:

.. code-block:: text

   power_netlist_tb: power states read OFF RESTORE ON DRAIN OFF RESTORE ON
   POWER-NETLIST PASS: OFF RESTORE ON DRAIN OFF RESTORE ON on the netlist, pipe outputs unknown with VDD_PIPE off, no unknown at the ports or on the ring
   power-sim-netlist-selftest: the open clamps were caught with VDD_PIPE off

The first run took the final netlist of ``top-be-16`` (17,918 instances, 2,169 flops, 36 clock gates)
on the working tree of commit 517e24a, whose RTL already holds a changed input stage that this
netlist does not. The run covers 1,161 ``clk`` cycles. Building the cell models took 3 s, compiling
3 s and the run 6 s:

.. code-block:: text

   power_netlist_tb: VDD_PIPE off at cycle 501
   power_netlist_tb: VDD_PIPE on at cycle 951
   power_netlist_tb: plane 0 TU of side 8 on the TU bus of pipe 0
   power_netlist_tb: plane 1 TU of side 4 on the TU bus of pipe 1
   power_netlist_tb: plane 2 TU of side 4 on the TU bus of pipe 2
   power_netlist_tb: lf_data bits ever known 0 of 128, scan_out bits ever known 1111111111111111
   power_netlist_tb: power states read OFF RESTORE ON DRAIN OFF RESTORE ON
   POWER-NETLIST PASS: OFF RESTORE ON DRAIN OFF RESTORE ON on the netlist, pipe outputs unknown with VDD_PIPE off, no unknown at the ports or on the ring

The self-test found the six release registers, whose outputs drive 19 pins between them, and failed
as it must (compile 3 s, run 6 s):

.. code-block:: text

   power_netlist_tb: unknown outputs or ring bits in OFF after reset: 137
   power_netlist_tb: unknown outputs or ring bits in first RESTORE: 15
   power_netlist_tb: unknown outputs or ring bits in OFF: 40
   power_netlist_tb: unknown outputs or ring bits in VDD_PIPE off: 897
   power_netlist_tb: unknown outputs or ring bits in second RESTORE: 20
   POWER-NETLIST FAIL: 1740 errors
   power-sim-netlist-selftest: the open clamps were caught with VDD_PIPE off

With the error print limit lifted, the open clamps showed as ``lf_valid`` unknown in 631 cycles and
``scan_out`` bits 13 to 0 unknown in 478. ``itx_ready`` and ``ring_out`` stayed known, because the
input is disabled in ``OFF`` and the power controller's next state in ``OFF`` reads no pipe output.
The unknowns end in ``ON``, once the stubs are reset. Four more copies of the netlist were run by hand
and each failed on its own check: the clamp of pipe 5 alone held open (the same counts, through the
merge chain), ``rec_ready`` of pipe 0 tied unknown (unknown inputs at pipe 0), bit 127 of pipe 0's
``tu_data`` tied to 1 (TU bus residuals differ) and pipe 3's ``idle`` tied to 1 (``DRAIN`` never read).

On the same working tree the RTL runs still pass: ``make power-sim`` in 51 s and ``make
power-sim-selftest`` in 57 s.

Not covered
-----------

The simulation has zero delay, so glitches at the clamps while the release register switches are
left to static timing. The stub sends no beat, and the merge register loads only a granted beat, so
``lf_data`` is never known in this run and its check has nothing to judge. Only ``lf_valid`` shows
an open clamp on that path. ``scan_out`` bits 12 to 15 come from the top's own chains and become
known only once their last flops load. ``test_mode``, which holds the clamps open, a reset while the
rail is off and a rail that drops outside ``OFF`` are not run. The testbench reaches the stubs and
their ports by the instance names ``u_pipe0`` to ``u_pipe5``. The self-test finds the release
registers by name and stops if it finds other than six.

Icarus 13 reports ``$isunknown`` of a concatenation of a few narrow operands (such as
``{a, b}`` of single bits) as 1 even when every bit is known, and the result changed between two
builds of one testbench that differed only in a display. The netlist testbench and the stub therefore test single signals
or whole vectors, and the stub tests its inputs by their reduction XOR. The reset run still tests ring
valid and status as ``$isunknown({ring_out[39], ring_out[34:33]})``, which is such a concatenation.
