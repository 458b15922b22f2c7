Scan shift simulation
=====================

The shift run flushes every scan chain of a level's netlist in Verilator. The cells are simulated
with models that Yosys writes from the platform's Liberty at run time, and the clock gates, which
Liberty gives no function, get a latch model. The SRAMs use their models in ``rtl/models``. The
testbench holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks at the 10 ns shift period.
Both resets are synchronous and the scan input of ``SDFHx1`` bypasses them, so we hold them asserted
through the first pattern and release them for the second.

Each chain first gets ``0011`` repeated (a different phase on each chain) for its longest length
plus about 64 cycles, then zeros with a single walking 1 that enters each chain two cycles after the
previous one. From the chain's length onwards, every bit read at ``scan_out`` is compared with the
bit shifted in that many cycles before, inverted when the chain has an odd number of flops. The
cycle at which the walking 1 arrives gives the length found, and its value gives the inversion
found. A chain passes when both agree with the chain list and no bit differs. At the top, a chain
through a pipe is listed as that pipe's ``scan_in`` and ``scan_out`` pins, and its length is taken
from the partition's chain list.

=========================== ====================================================================
Target                      Run
=========================== ====================================================================
``scan-sim-ipr_pipe``       the partition, ``NETLIST`` and ``CHAINS`` default to
                            ``build/ipr_pipe/final.v`` and ``build/ipr_pipe/scan_chains.txt``
``scan-sim-ipr_top``        the top with the partition's netlist for its six pipes
                            (``PIPE_NETLIST``, ``PIPE_CHAINS``)
``test-scan-sim``           a copy of the partition's netlist in which flop 2,565 of chain 1 takes
                            the scan input of flop 2,564, which is left out. It must fail.
``scan-sim-netlist``        writes the netlist of a scanned database (``ODB``) ahead of its
                            ``final.v``
=========================== ====================================================================

Runs
----

Run ``scan-final-7`` flushed the partition's two chains through the final netlist of ``pipe-be-9``
(model built in 69 s, shift 1 s) and the top's sixteen chains through the final netlist of
``top-be-18`` with the partition's netlist in all six pipes (``make scan-sim-ipr_pipe
scan-sim-ipr_top``, commit b34719c). Every chain was found at its listed length and inversion with
no mismatched cycle:

.. code-block:: text

   scan shift: 16 chains, longest 5124 flops, 15548 cycles at 10 ns
      15           97            97             yes              yes                  0
   SCAN-SIM PASS: 16 chains flushed
   scan-sim: shift run took 9 s

Run ``scan-final-4`` flushed the partition's two chains through the final netlist of run
``pipe-be-8`` (``make scan-sim-ipr_pipe``, commit 3d9b5f8), 2 min 31 s in all:

.. code-block:: text

   scan shift: 2 chains, longest 5124 flops, 15520 cycles at 10 ns
   chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles
       0         5124          5124              no               no                  0
       1         5124          5124              no               no                  0
   SCAN-SIM PASS: 2 chains flushed

Run ``scan-final-5`` flushed the top's sixteen chains through the final netlist of the routed
``top-be-16`` (commit 3d9b5f8) with the partition's netlist of ``pipe-be-8`` in all six pipes
(``make scan-sim-ipr_top``). The model took 473 s to build and the shift 33 s:

.. code-block:: text

   scan shift: 16 chains, longest 5124 flops, 15548 cycles at 10 ns
   chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles
       0         5124          5124              no               no                  0
      11         5124          5124              no               no                  0
      12          690           690              no               no                  0
      13          691           691             yes              yes                  0
      14          691           691             yes              yes                  0
      15           97            97             yes              yes                  0
   SCAN-SIM PASS: 16 chains flushed

(Chains 1 to 10 are cut from the excerpt; each has 0 mismatched cycles.) With the flops that
synthesis now keeps apart, the top's clk chains hold 690 and 691 flops against 687 before.

Run ``scan-final-3`` flushed the top's sixteen chains through the final netlist of run ``top-be-10``
(commit fb18365, scan pins on the west and east edges) with the partition's netlist of ``pipe-be-5``
in all six pipes (``make scan-sim-ipr_top``). The model took 437 s to build and the shift 17 s:

.. code-block:: text

   scan shift: 16 chains, longest 5124 flops, 15548 cycles at 10 ns
   chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles
       0         5124          5124              no               no                  0
      11         5124          5124              no               no                  0
      12          687           687             yes              yes                  0
      13          687           687             yes              yes                  0
      14          687           687             yes              yes                  0
      15           97            97             yes              yes                  0
   SCAN-SIM PASS: 16 chains flushed

(Chains 1 to 10 are cut from the excerpt; each has 0 mismatched cycles.) The partition's own two
chains were not flushed again, since its netlist is that of ``scan-final-2``.

Run ``scan-final-2`` flushed every chain of both levels through their final netlists: the
partition's two chains through that of run ``pipe-be-5`` (``make scan-sim-ipr_pipe``), and the top's
sixteen through that of run ``top-be-6`` with the partition's netlist in all six pipes (``make
scan-sim-ipr_top``), at commit e3c6475. The top's model took 560 s to build and its shift 52 s:

.. code-block:: text

   scan shift: 16 chains, longest 5124 flops, 15548 cycles at 10 ns
   chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles
       0         5124          5124              no               no                  0
      11         5124          5124              no               no                  0
      12          687           687             yes              yes                  0
      15           97            97             yes              yes                  0
   SCAN-SIM PASS: 16 chains flushed
   SCAN-SIM PASS: 2 chains flushed

(Chains 1 to 10 and 13 to 14 of the top are cut from the excerpt; each has 0 mismatched cycles.)

Run ``scan-final-1`` flushed the partition's two chains through the final netlist of run ``pipe-be-4``
(``make scan-sim-ipr_pipe`` at commit aefa745). The model took 203 s to build:

.. code-block:: text

   scan shift: 2 chains, longest 5124 flops, 15520 cycles at 10 ns
   chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles
       0         5124          5124              no               no                  0
       1         5124          5124              no               no                  0
   SCAN-SIM PASS: 2 chains flushed

The top's sixteen chains were not run on the final netlist of ``top-be-5``.

No ``final.v`` existed yet at either level, so the runs ``scan-dev-1`` to ``scan-dev-4`` used
netlists written by ``make scan-sim-netlist`` from earlier databases, with the scripts of commit
ef097e1. The partition's netlist comes from the globally routed database of run ``pipe-be-1``
(``build/be/ipr_pipe/8_groute.odb``, with its clock tree and 7,825 hold buffers). The top's come
from its scan-stitched database before the clock tree (``build/top_be/ipr_top/6_scan.odb``, run
``scan-dev-2``) and from its globally routed one (``8_groute.odb``, run ``scan-dev-4``). Both took
the partition's netlist above for the six pipes.

============= ======= ======== =========== ============= ==================== =================
Run           Level   Chains   Length      Inverts       Result               Build and shift
============= ======= ======== =========== ============= ==================== =================
scan-dev-1    pipe    0 and 1  5,131 each  yes           pass, 0 mismatches   115 s and 2 s
scan-dev-2    top     0 to 11  5,131 each  yes           pass, 0 mismatches   415 s and 18 s
scan-dev-2    top     12, 13   687 each    yes           pass, 0 mismatches
scan-dev-2    top     14       686         no            pass, 0 mismatches
scan-dev-2    top     15       97          yes           pass, 0 mismatches
scan-dev-3    pipe    1        5,131       found 5,130,  fail as it must,     130 s and 3 s
                               listed      not inverted  7,811 mismatches
scan-dev-4    top     0 to 15  as in       as in         pass, 0 mismatches   397 s and 11 s
                               scan-dev-2  scan-dev-2
============= ======= ======== =========== ============= ==================== =================

Each run shifts for 15,542 cycles at the partition and 15,570 at the top. In every passing chain the
length found equalled the listed one. Chain 15 is the ``ring_clk`` chain. Chain 0 of the broken
netlist still passed in ``scan-dev-3``, as it should::

  chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles
      0         5131          5131             yes              yes                  0
      1         5131          5130             yes               no               7811
  SCAN-SIM FAIL: 1 of 2 chains

Model build time
----------------

The first top build took 26.5 minutes, nearly all of it in Verilator's conversion. Its statistics
showed the dataflow optimization as the cost, so the model is now built with ``-fno-dfg`` and
unoptimized C++. The shift itself takes seconds either way.

========== =============================== ===============================
Level      Before (``-Os``, dataflow pass) After (``-O0``, ``-fno-dfg``)
========== =============================== ===============================
partition  302 s (conversion 62 s)         115 s (conversion 57 s)
top        1,588 s (conversion 1,538 s)    415 s (conversion 291 s)
========== =============================== ===============================

Icarus was tried first on the partition with the same models. Its shift had not finished after five
minutes and was stopped, so Verilator stays.

The top's netlists do not compile as written
--------------------------------------------

Verilator rejected the top's netlist from ``6_scan.odb`` with 36 errors, all of this kind::

  %Error: build/scansim/netlists/ipr_top_6_scan.v:30663:20: Unsupported in C: Instance has the same name as variable: 'scan_clamp_release_0'
  %Error: build/scansim/netlists/ipr_top_6_scan.v:30676:8: Found definition of 'scan_clamp_release_4' as a CELL but expected a variable

The netlist from ``8_groute.odb`` stopped at the error limit with more of the same::

  %Error: build/scansim/netlists/ipr_top_8_groute_renamed.v:28670:8: Found definition of 'clk_trunk_delay_2' as a CELL but expected a variable

The top's scan stitching gives each clamp's inverter the name of the net it drives
(``scan_clamp_release_0`` to ``_11``), and its clock tree stage does the same with the trunk's delay
buffers (``clk_trunk_delay_*``, 20 of them). Verilog does not allow an instance and a net of one name
in one module. For ``scan-dev-2`` and ``scan-dev-4`` we renamed those 12 and 32 instances in copies
of the netlists under ``build/scansim/netlists``. ``scan-sim-ipr_top`` on the top's ``final.v`` will
fail in the same way until both stages name their instances apart from their nets. The partition's
netlist compiled as written.

Not covered
-----------

The runs rest on the partition at global route and on the top before its clock tree and at global
route, not on the routed ``final.v`` of either level, and need to be run again once those exist.
The simulation has zero delay, so shift timing and hold are left to the static timing of the
``scan_shift`` mode. Verilator is two-state, so an undriven scan net reads as 0 and not as unknown.
Such a net still fails the comparison, because no pattern passes it. Capture cycles are not
simulated.
