Hand-off views and their read-back
==================================

``make handoff`` writes the views that an integrator takes of the unit into ``build/handoff``, from
the final databases of both levels. The final targets are its prerequisites, so make rebuilds them
first when their inputs have changed.

=================================== ===============================================================
File                                Content
=================================== ===============================================================
``ipr_top.gds``                     layout of the unit, with the six partitions in it
``ipr_pipe.gds``                    layout of the partition
``ipr_top.lef``                     abstract: signal pins on the edges, M1 to M7 obstructed, supply
                                    pins on M8 and M9 at the bumps
``ipr_top_SS.lib``, TT, FF          timing views, one session a corner
``ipr_top.v``, ``ipr_pipe.v``       final netlists
``ipr_top.spef``, ``ipr_pipe.spef`` extracted parasitics of both levels
``ipr_top_func_on.sdc``             constraints of ``func_on``, likewise ``func_off`` and
                                    ``scan_shift``
``ipr_top.upf``, ``ipr_pipe.upf``   power intent of VDD, VDD_PIPE and VSS
``manifest.txt``                    size, SHA-256, commit and run of every file above
=================================== ===============================================================

The top's stream merges the partition's GDS only if that exists when the top is streamed. The GDS
step compares the ``ipr_pipe`` cell of both files (instances, shapes and outline) and copies a
merged top unchanged. An empty ``ipr_pipe`` is filled from the partition's GDS in KLayout, and any
other ``ipr_pipe`` stops the step.

The abstract starts from ``write_abstract_lef -bloat_occupied_layers``. Its supply pins, all the M9
straps, are replaced by one port a bump. The bumps come from the feed points that the finish stage
writes (``power_sources.toml``, the same list as the ``[power]`` table of the top's sign-off
configuration). Feed points closer than a pad (16 um) form one bump. Its port is each M9 strap
under it, cut to the pad, and each M8 strap of the net that crosses below within the pad. M8 and M9
are obstructed along their straps between the bumps, so that nothing is routed over the grid.

The timing views are written by ``write_timing_model`` as the partition's abstract is: ``func_on``
with the test controls free and without driving cells, the pipes as their abstract Liberty, and
the top's SPEF. Their arcs count from the clock ports and hold the tree's latency. Each view also
carries clock tree path arcs (``clk`` at SS: 309.9 ps minimum, 716.0 ps maximum on ``top-be-24``), which an STA with
ideal clocks takes as latency and adds to every check, so the views must be timed with propagated
clocks.

Each SDC is read as sign-off reads it, with the test controls held and the inputs driven, on the
routed top with SS and FF loaded, and written by OpenSTA's ``write_sdc``. The port budgets then
name the register nearest the mean clock arrival at both corners as their reference pin, for
example ``dispatch_in_data[5]$_DFFE_PP_/CLK`` for ``clk`` in ``func_on``. These names belong to
the hand-off netlist.

Every file records the commit, the state of the work tree and the run name when it is written, and
the manifest lists them. ``HANDOFF_RUN`` names the run and defaults to ``unnamed run``.

Read-back
---------

``make handoff-readback`` reads the views back. OpenROAD reads the abstract with the platform's
technology LEF and checks it against the routed DEF, the netlist and the feed points. OpenSTA
links each Liberty file into a wrapper of the netlist's ports and times it with propagated clocks
and zero port delays. The routed design is timed flat in ``sta`` from the handed-off netlists and
parasitics, every ``u_pipeN`` linked to the partition's netlist, with the same constraints as the
views. The ports compared stay inside the top, but flat timing is the project's reference, and it
also covers the partition abstract's part in the views. One flat session a corner holds about
6.5 GB, so the FF session waits for the SS one.

Both views are measured by one loop. The setup arc of an input is the latest arrival after the
launching edge at the port that still meets the next edge, the hold arc the earliest arrival that
the same edge allows, and a clock-to-output arc the arrival at the port after the launching edge.
Derating and clock uncertainty are left out of the routed side, because ``write_timing_model``
leaves them out. Outputs are judged with no external load, where ``write_timing_model`` anchors its
load table.

The check judges the 340 bits of ``itx_valid``, ``itx_data``, ``itx_ready``, ``lf_valid``,
``lf_data``, ``lf_ready``, ``ring_in`` and ``ring_out``, each with setup and hold or clock-to-output
on both edges, 1,020 arcs a corner. It fails on any arc at SS or FF more than 3 ps from the routed
design, which is a tenth of the setup uncertainty. It also fails on any arc missing from either
view, on any path from these ports to the other clock, on a TT view with an arc missing, and on any
LEF finding. ``make test-handoff-readback`` shows it rejecting four bad copies made by
``tests/handoff/spoil.py``.

Run on ``top-be-26`` (``rc-5``)
-------------------------------

The read-back ran inside ``make signoff`` of run ``rc-5`` (commit 9773ff8, a clean clone whose build
folder held the layouts; ``runs/rtl_repairs.rst``), on the final databases of ``top-be-26`` and
``pipe-be-12``, and passed. It wrote the Liberty views, the LEF, the netlists and the parasitics,
whose manifest lines name ``unnamed run``, since ``make signoff`` sets no ``HANDOFF_RUN``. ``make
THREADS=2 HANDOFF_RUN=rc-5 handoff`` then wrote the GDS, SDC and UPF files in the same clone at
06:47 UTC without writing the others again. Every file records 9773ff8 with a clean work tree.

.. code-block:: text

   lef check: ipr_top is a BLOCK of 517.664 by 345.205 um, the die of build/ipr_top/final.def
   lef check: 378 signal pins, one for each port bit of build/handoff/ipr_top.v
   lef check: every signal pin shape touches the edge, on M4 and M7
   lef check: M1 to M7 each obstructed over at least 99% of the macro
   lef check: VDD has 6 bump ports, 32 feed points on 8 M9 shapes
   lef check: VDD_PIPE has 34 bump ports, 200 feed points on 50 M9 shapes
   lef check: VSS has 37 bump ports, 428 feed points on 107 M9 shapes
   PASS handoff_readback: 2040 arcs at SS and FF within 3 ps of the routed design (largest difference 0.002 ps)

=========================== ============
File                        Bytes
=========================== ============
``ipr_top.gds``             218,888,452
``ipr_pipe.gds``            118,953,864
``ipr_top.lef``             123,741
``ipr_top_SS.lib``          331,916
``ipr_top_TT.lib``          331,308
``ipr_top_FF.lib``          330,877
``ipr_top.v``               2,612,134
``ipr_pipe.v``              12,779,560
``ipr_top.spef``            53,258,357
``ipr_pipe.spef``           120,941,390
``ipr_top_func_on.sdc``     163,588
``ipr_top_func_off.sdc``    173,937
``ipr_top_scan_shift.sdc``  162,380
``ipr_top.upf``             2,205
``ipr_pipe.upf``            559
``ipr_top_netlist.upf``     2,745
=========================== ============

Run on ``top-be-24`` (``rc-3``)
-------------------------------

The read-back ran inside ``make signoff`` of run ``rc-3`` (commit 7727dfd, a clean clone with an empty
build folder; ``runs/release_candidate.rst``), on the final databases of ``top-be-24`` and
``pipe-be-11``, and passed. ``make THREADS=2 handoff`` then wrote the rest of the views in the same
clone at 09:37 UTC. The manifest records 7727dfd "with uncommitted" changes: the only change in the
clone's work tree was an untracked file named ``\002``, a congestion report that the top's global
route wrote into the working folder (see below); no tracked file differed from the commit.

.. code-block:: text

   lef check: ipr_top is a BLOCK of 517.664 by 345.205 um, the die of build/ipr_top/final.def
   lef check: 378 signal pins, one for each port bit of build/handoff/ipr_top.v
   lef check: every signal pin shape touches the edge, on M4 and M7
   lef check: M1 to M7 each obstructed over at least 99% of the macro
   lef check: VDD has 6 bump ports, 32 feed points on 8 M9 shapes
   PASS handoff_readback: 2040 arcs at SS and FF within 3 ps of the routed design (largest difference 0.002 ps)

=========================== ============
File                        Bytes
=========================== ============
``ipr_top.gds``             219,792,824
``ipr_pipe.gds``            118,371,112
``ipr_top.lef``             123,742
``ipr_top_SS.lib``          331,665
``ipr_top_TT.lib``          330,911
``ipr_top_FF.lib``          330,427
``ipr_top.v``               2,756,249
``ipr_pipe.v``              12,734,217
``ipr_top.spef``            55,456,544
``ipr_pipe.spef``           119,831,081
``ipr_top_func_on.sdc``     169,940
``ipr_top_func_off.sdc``    169,777
``ipr_top_scan_shift.sdc``  163,718
``ipr_top.upf``             2,205
``ipr_pipe.upf``            559
``ipr_top_netlist.upf``     2,745
=========================== ============

The unbuffer session of the top's global route (commit 7727dfd) calls ``global_route`` without
``-congestion_report_file``, and the router then wrote its congestion report to a file named
``\002`` in the folder it was started from. The views are not affected; the name is a defect of the
flow, fixed after the release by naming the report.

Run on ``top-be-18``
--------------------

Taken on the final databases of ``top-be-18`` and ``pipe-be-9`` in the build folder itself, with
``make THREADS=2 handoff`` and then ``make THREADS=2 handoff-readback`` at commit b34719c. The run
name was left unset, so the manifest says ``unnamed run``, and it records b34719c with uncommitted
changes in the work tree, which were run records only. The views hold the netlist UPF
(``ipr_top_netlist.upf``) as well. The abstract read back clean, with the same pins, obstructions
and bumps as before, and every one of the 2,040 port arcs at SS and FF matches flat timing of the
routed design:

.. code-block:: text

   lef check: 378 signal pins, one for each port bit of build/handoff/ipr_top.v
   lef check: VDD has 6 bump ports, 32 feed points on 8 M9 shapes
   FF     itx_data   setup                    256 itx_data[18] fall      -229.2     -229.2     +0.0            0.001
   FF     itx_data   hold                     256 itx_data[76] fall       285.7      285.7     +0.0            0.001
   PASS handoff_readback: 2040 arcs at SS and FF within 3 ps of the routed design (largest difference 0.002 ps)

The check's failing cases (``make test-handoff-readback``) were run again on these views and each was
rejected: the late hold arc, the missing setup arc, the arc to the other clock and the pin off the
edge.

Run on ``top-be-16``
--------------------

Taken on the final databases of ``top-be-16`` and its partition ``pipe-be-8`` (layouts of commits
3d9b5f8 and d21ecfd), through a folder of links with the final targets named as up to date:

.. code-block:: text

   make BUILD=<links> -o <final targets of both levels and the partition's Liberty> \
     HANDOFF_RUN=top-be-16 handoff handoff-readback test-handoff-readback

The manifest gives the commit at which each file was written, which is not the commit of the
layout. It moved during the run, so the manifest gives 9759aae for the copies, 561bf61 for the SDC
files and 8861b74 for the GDS, the abstract and the timing views, each with uncommitted changes in
the work tree. Two runs from an empty ``build/handoff`` gave byte-identical files, and the abstract
and the timing views were then written once more with a header line. The GDS step found the
partition in the top's stream and copied it:

.. code-block:: text

   handoff gds: .../ipr_top/final.gds already holds the partition's layout (1175989 instances, 701363 shapes in ipr_pipe), copied
   handoff lef: VDD 6 bumps, 32 feed points
   handoff lef: VDD_PIPE 34 bumps, 200 feed points
   handoff lef: VSS 37 bumps, 428 feed points

=========================== ============ ==============================
File                        Bytes        Step and time at 4 threads
=========================== ============ ==============================
``ipr_top.gds``             217,910,718  copied after the check, 22 s
``ipr_pipe.gds``            118,353,316  copied, under 1 s
``ipr_top.lef``             123,737      OpenROAD, 21 s
``ipr_top_SS.lib``          331,700      OpenROAD, 41 s
``ipr_top_TT.lib``          330,406      OpenROAD, 45 s
``ipr_top_FF.lib``          329,931      OpenROAD, 40 s
``ipr_top.v``               2,581,286    copied
``ipr_pipe.v``              12,734,282   copied
``ipr_top.spef``            52,089,030   copied
``ipr_pipe.spef``           119,855,367  copied
``ipr_top_func_on.sdc``     165,668      OpenROAD, 53 s
``ipr_top_func_off.sdc``    167,257      OpenROAD, 60 s
``ipr_top_scan_shift.sdc``  165,428      OpenROAD, 45 s
``ipr_top.upf``             2,205        copied
``ipr_pipe.upf``            559          copied
=========================== ============ ==============================

``make handoff`` took 330 s in all. ``make handoff-readback`` took 765 s, of which the flat sessions
took 382 s at SS and 378 s at FF (about 170 s to read the design and 160 s to read the SDC each).
The Liberty and LEF sessions and the verdict took under 5 s, and so did the four bad inputs.

The abstract read back clean:

.. code-block:: text

   lef check: ipr_top is a BLOCK of 517.664 by 345.205 um, the die of .../ipr_top/final.def
   lef check: 378 signal pins, one for each port bit of .../handoff/ipr_top.v
   lef check: every signal pin shape touches the edge, on M4 and M7
   lef check: M1 to M7 each obstructed over at least 99% of the macro
   lef check: VDD has 6 bump ports, 32 feed points on 8 M9 shapes
   lef check: VDD_PIPE has 34 bump ports, 200 feed points on 50 M9 shapes
   lef check: VSS has 37 bump ports, 428 feed points on 107 M9 shapes
   lef check: no supply pin shape overlaps an M8 or M9 obstruction

Every arc at SS and FF equals the routed design's within 0.002 ps, no path crosses to the other
clock, and the TT view is complete. Each row gives the group's latest arc, the one that an
integrator meets first, and the largest difference in the group:

====== ============ ================ ===== ================== ========== ========== ======= ========
Corner Ports        Arc              Arcs  Latest bit         Liberty ps Routed ps  Diff ps Max diff
====== ============ ================ ===== ================== ========== ========== ======= ========
SS     itx_valid    setup            2     rise               -433.0     -433.0     0.0     0.000
SS     itx_valid    hold             2     rise               545.8      545.8      0.0     0.000
SS     itx_data     setup            256   [107] fall         -428.4     -428.4     0.0     0.001
SS     itx_data     hold             256   [41] rise          516.2      516.2      0.0     0.001
SS     lf_ready     setup            2     fall               -299.8     -299.8     0.0     0.000
SS     lf_ready     hold             2     rise               418.5      418.5      0.0     0.000
SS     ring_in      setup            80    [35] fall          492.0      492.0      0.0     0.002
SS     ring_in      hold             80    [32] fall          67.6       67.6       0.0     0.000
SS     itx_ready    clock-to-output  2     rise               822.6      822.6      0.0     0.000
SS     lf_valid     clock-to-output  2     fall               975.3      975.3      0.0     0.000
SS     lf_data      clock-to-output  256   [43] fall          1025.4     1025.4     0.0     0.001
SS     ring_out     clock-to-output  80    [30] rise          549.4      549.4      0.0     0.001
FF     itx_valid    setup            2     fall               -304.9     -304.9     0.0     0.000
FF     itx_valid    hold             2     rise               366.2      366.2      0.0     0.000
FF     itx_data     setup            256   [122] fall         -302.6     -302.6     0.0     0.001
FF     itx_data     hold             256   [33] fall          349.5      349.5      0.0     0.001
FF     lf_ready     setup            2     fall               -184.1     -184.1     0.0     0.000
FF     lf_ready     hold             2     rise               255.3      255.3      0.0     0.001
FF     ring_in      setup            80    [35] fall          248.6      248.6      0.0     0.001
FF     ring_in      hold             80    [32] fall          55.4       55.4       0.0     0.000
FF     itx_ready    clock-to-output  2     rise               512.2      512.2      0.0     0.000
FF     lf_valid     clock-to-output  2     rise               594.9      594.9      0.0     0.000
FF     lf_data      clock-to-output  256   [41] fall          649.9      649.9      0.0     0.001
FF     ring_out     clock-to-output  80    [30] fall          350.5      350.5      0.0     0.000
====== ============ ================ ===== ================== ========== ========== ======= ========

.. code-block:: text

   PASS handoff_readback: 2040 arcs at SS and FF within 3 ps of the routed design (largest difference 0.002 ps)

Every arc is listed in ``readback/arcs.csv``.

Two properties of the timing views are recorded by the same sessions but not judged, because both
come from ``write_timing_model`` itself. A view gives one clock-to-output arc, the late one, which
also stands for the early arrival. It lies 11.2 to 32.9 ps after the routed design's earliest
arrival at SS and 6.3 to 19.1 ps at FF (``lf_data[43]`` at SS: 1025.4 against 992.4 ps), so hold at
a receiving register is that much optimistic when timed from the view. At the SDC's 10 fF the view's
load table, the driver's lumped one, reads 4.3 to 27.9 ps later than the routed design at SS and
2.2 to 13.0 ps at FF. In a session of the top with the partition's abstracts, the routed design gave
the same arrival at 0, 5 and 10 fF on ``itx_ready`` and ``lf_data[125]`` (822.6 and 966.8 ps at SS)
and changed only at 15 fF or more, so part of that difference lies with the routed side's delay
calculation.

Bad inputs
----------

``make test-handoff-readback`` passed. Each copy failed the check with the expected line:

====================================== ====================================================================
Bad copy                               Verdict
====================================== ====================================================================
FF view, itx_valid hold +20 ps         ``FAIL handoff_readback: 1 problem, first fast hold rise arc of
                                       itx_valid to clk: Liberty 386.2 ps, routed 366.2 ps, +20.0 ps``
FF view, lf_ready setup removed        ``FAIL handoff_readback: 4 problems, first liberty fast has no
                                       setup rise arc of lf_ready to clk``
FF view, itx_valid setup on ring_clk   ``FAIL handoff_readback: 2 problems, first liberty fast path from
                                       itx_valid to u_unit/itx_valid crosses to the other clock``
abstract, itx_valid pin 1 um in        ``FAIL handoff_readback: 2 problems, first LEF 1 signal pin shapes
                                       off the edge or on M8 and M9, for example {itx_valid on M4}``
====================================== ====================================================================

In the view related to ``ring_clk``, ``itx_valid``'s setup still read -304.9 ps against ``clk``,
because the wrapper's two clocks have equal periods and the port's slack is the worst of both. Only
the search for paths to the other clock caught it. That search at first read the paths of one
search after the next had freed them, and ``sta`` crashed. The session then failed for want of its
last line, and each search's paths are now read before the next.

Failures and what was not checked
---------------------------------

- The first ``handoff-readback`` passed the Liberty file with a leading space (``ARCS_LIB=
  .../ipr_top_SS.lib``), from a continuation line inside a make function call. The shell took the
  file for a command, and the session failed for want of its last line. The arguments no longer
  break across lines.
- The merge branch of the GDS step ran only on a copy of the top's GDS with ``ipr_pipe`` emptied in
  KLayout, where it gave an ``ipr_pipe`` equal to the partition's. It has not run inside make.
- The plain SDC files are not read back by the target. Read once outside it in ``sta`` on the
  hand-off netlist with the partition's abstracts and the top's SPEF at SS, all three read without
  an error, and ``func_on`` gave worst setup +4.8 ps and hold +9.1 ps (``func_off`` +4.9 and
  +9.5 ps). The flow's final report, whose session
  loads SS alone, gave +6.0 ps on the inputs. That difference was not investigated. ``scan_shift``
  names the reference pin ``u_dispatch/tu_ready_q[3]$_SDFF_PN0_/CLK``, an escaped instance name with
  a ``/`` in it, which OpenSTA finds but another tool may read as hierarchy.
- A bump's pad is taken to start 1 um below its lowest feed point, as the finish stage places them.
  If that stage changes its spacing, the pins move with it but are not checked against the pads.
- The TT view is linked and checked for completeness but not compared, since no TT reference was
  timed. The abstract was not read by a router or placer.
