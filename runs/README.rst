Runs
====

Each run that decided something has a record beside this table. Times are at SS (0.63 V, 100 C) with
5% OCV, 30 ps setup and 10 ps hold uncertainty. WNS and TNS are for paths between registers; hold is
with ideal clocks before the clock tree, and propagated after it. DRC counts are the router's. No
run before ``pipe-be-4`` (partition) or ``top-be-6`` (top) let detailed routing run to its end. For the top, WNS is between registers and hold is
the worst of all paths. For a sign-off run, WNS, TNS and hold are over all paths, as sign-off reports
them.

=================== ========== ========= ================= ========== ========== ========== ========= ===== ==================
Run                 Level      Commit    Stage reached     WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC   Area (um2)
=================== ========== ========= ================= ========== ========== ========== ========= ===== ==================
synth-1             ipr_pipe   44731fa   synthesis         not timed  not timed  not timed  not run   none  8,730 cells
synth-lanes8        ipr_pipe   44731fa   synthesis         not timed  not timed  not timed  not run   none  9,887 cells
pipe-place-1        ipr_pipe   working   detailed place    -47.2      -1,263     -12.9 FF   0         none  25,567 die
pipe-place-2        ipr_pipe   44731fa   detailed place    -6.8       -6.8       -13.6 FF   not run   none  25,567 die
pipe-place-3        ipr_pipe   385dc9f   global route      -6.3       -6.3       -13.3 FF   0         none  25,567 die
top-place-3         ipr_top    02908fc   global route      +152.1     0          +13.6 FF   0         none  193,339 die
top-ir-3            ipr_top    02908fc   IR estimate       ..         ..         ..         ..        ..    ..
top-place-4         ipr_top    ea40044   global route      +158.1     0          +13.1 FF   0         none  193,339 die
top-ir-4            ipr_top    ea40044   IR estimate       ..         ..         ..         ..        ..    ..
pipe-be-1           ipr_pipe   f18ccf2   global route      +0.1       0          +6.0 FF    0         none  12,112 cells
pipe-be-2           ipr_pipe   f670ab5   global route      -1.7       -1.7       +6.0 FF    0         none  23,112 die
pipe-ir-est-1       ipr_pipe   f670ab5   IR estimate       ..         ..         ..         ..        ..    ..
top-be-1            ipr_top    02e3230   global route      -107.1     ..         -79.5 FF   0         none  2,312 cells
top-be-2            ipr_top    afeba1f   global route      not read   not read   -147.3     0         none  2,218 cells
top-be-3            ipr_top    feed14f   global route      -63.5      -126.8     -52.2 FF   0         none  178,700 die
pipe-be-3           ipr_pipe   bf1eb29   routed, GDS       +1.6       0          +2.0 FF    0         1,230 23,112 die
top-be-4            ipr_top    21ba94e   routed, GDS       -36.6      ..         -108.1 SS  0         790   178,700 die
signoff-pipe-1      ipr_pipe   92e3296   sign-off          -19.3      -40.9      +2.0 FF    ..        1,230 23,112 die
signoff-top-1       ipr_top    44c397a   sign-off          -182.5     -636.2     -108.1 SS  ..        790   178,700 die
pipe-be-4           ipr_pipe   aefa745   routed, GDS       +9.0       0          -4.1 FF    0         0     23,112 die
top-be-5            ipr_top    aefa745   routed, GDS       +5.3       ..         -52.4 FF   0         772   178,700 die
top-layout-1        ipr_top    44c397a   lvs, routing      ..         ..         ..         ..        790   178,700 die
signoff-pipe-2      ipr_pipe   aefa745   sign-off, part    met        0          -4.1 FF    ..        0     23,112 die
signoff-top-2       ipr_top    aefa745   sign-off, part    -26.4      -621       -31.1 FF   ..        772   178,700 die
checks-final-2      both       aefa745   own checks        ..         ..         ..         ..        ..    ..
scan-final-1        ipr_pipe   aefa745   scan shift        ..         ..         ..         ..        ..    ..
pipe-be-5           ipr_pipe   e3c6475   routed, GDS       +9.0       0          +5.7 FF    0         0     23,112 die
top-be-6            ipr_top    e3c6475   routed, GDS       -4.9       -31.8      -2.2 FF    0         0     178,700 die
top-drc-1           ipr_top    9a1648e   drc of top-be-5   ..         ..         ..         ..        444   178,700 die
signoff-pipe-3      ipr_pipe   e3c6475   sign-off          +1.2       0          +5.7 FF    ..        0     23,112 die
signoff-pipe-4      ipr_pipe   e3c6475   sign-off, PASS    +1.2       0          +5.7 FF    ..        0     23,112 die
signoff-top-3       ipr_top    57d9bec   sign-off, part    -26.9      -31.8      -120.3 SS  ..        0     178,700 die
top-drc-2           ipr_top    57d9bec   drc of top-be-6   ..         ..         ..         ..        ..    178,700 die
scan-final-2        both       e3c6475   scan shift        ..         ..         ..         ..        ..    ..
top-be-7            ipr_top    working   global route      -47.7      ..         -11.9 FF   0         none  178,700 die
top-be-8            ipr_top    working   global route      -122.7     ..         -19.4 FF   0         none  178,700 die
top-be-9            ipr_top    working   global route      -155.9     ..         -17.2 FF   0         none  178,700 die
top-be-10           ipr_top    fb18365   global route      +1.8       0          -45.4 FF   0         none  178,700 die
top-be-10 routed    ipr_top    fb18365   routed, GDS       +9.5       ..         -28.0 FF   0         0     178,700 die
signoff-top-4       ipr_top    fb18365   sign-off, part    -17.1      -683.8     -28.0 FF   ..        0     178,700 die
checks-final-4      both       fb18365   own checks        ..         ..         ..         ..        ..    ..
scan-final-3        ipr_top    fb18365   scan shift        ..         ..         ..         ..        ..    ..
top-be-11           ipr_top    82c470f   global route      +1.2       0          -14.4 FF   0         none  178,700 die
signoff-top-4r      ipr_top    fb18365   sign-off, rtl     ..         ..         ..         ..        ..    178,700 die
pipe-be-6           ipr_pipe   f56a80b   detailed route    -24.5      -89.5      +6.0 FF    0         0     22,037 die
pipe-be-7           ipr_pipe   3071468   routed, GDS       +5.3       0          +6.0 FF    0         0     22,037 die
top-be-12           ipr_top    82c470f   global route      -51.2      -57.3      -21.7 FF   0         none  178,700 die
signoff-pipe-5      ipr_pipe   3071468   sign-off          +5.3       0          +6.0 FF    ..        0     22,037 die
pipe-be-8           ipr_pipe   d21ecfd   routed, GDS       +6.8       0          +6.0 FF    0         0     22,037 die
signoff-pipe-6      ipr_pipe   d21ecfd   sign-off, PASS    +6.8       0          +6.0 FF    ..        0     22,037 die
scan-final-4        ipr_pipe   3d9b5f8   scan shift        ..         ..         ..         ..        ..    ..
top-be-13           ipr_top    35fce74   stopped           not read   not read   not read   not run   none  178,700 die
top-be-14           ipr_top    d21ecfd   global route      -34.8      -92.1      -17.6 FF   0         none  178,700 die
top-be-15           ipr_top    9114523   global route      -5.8       -5.8       -42.4 FF   0         none  178,700 die
top-be-16           ipr_top    3d9b5f8   global route      +2.2       0          -17.1 FF   0         none  178,700 die
top-be-16 routed    ipr_top    3d9b5f8   routed, GDS       +7.1       0          -18.3 FF   0         0     178,700 die
signoff-top-5       ipr_top    3d9b5f8   sign-off, part    +4.8       0          -18.3 FF   ..        0     178,700 die
signoff-top-5r      ipr_top    3d9b5f8   sign-off, record  +4.8       0          -18.3 FF   ..        0     178,700 die
top-drc-3           ipr_top    3d9b5f8   drc of top-be-16  ..         ..         ..         ..        0     178,700 die
checks-final-5      both       3d9b5f8   own checks        ..         ..         ..         ..        ..    ..
scan-final-5        ipr_top    3d9b5f8   scan shift        ..         ..         ..         ..        ..    ..
top-be-17 tree      ipr_top    561bf61   clock tree        +8.7       0          +5.9 FF    ..        none  178,700 die
top-be-17           ipr_top    561bf61   global route      +9.3       0          +8.0 FF    0         none  178,700 die
top-be-17 routed    ipr_top    561bf61   routed, GDS       -5.5       -10.9      -14.1 FF   0         0     178,700 die
signoff-top-6       ipr_top    1ef4245   sign-off, no drc  -5.5       -10.9      -14.1 FF   ..        ..    178,700 die
checks-final-6      both       561bf61   own checks        ..         ..         ..         ..        ..    ..
scan-final-6        ipr_top    561bf61   scan shift        ..         ..         ..         ..        ..    ..
signoff-pipe-7      ipr_pipe   7dc25c4   sign-off, record  +6.8       0          +6.0 FF    ..        0     22,037 die
pipe-be-9           ipr_pipe   dd265ba   routed, GDS       +6.8       0          +6.0 FF    0         0     22,037 die
signoff-pipe-8      ipr_pipe   dd265ba   sign-off, PASS    +6.8       0          +6.0 FF    ..        0     22,037 die
top-be-18           ipr_top    b79a0e3   global route      +5.0       0          +8.0 FF    0         none  178,700 die
top-be-18 routed    ipr_top    b34719c   routed, GDS       +5.5       0          +7.4 FF    0         0     178,700 die
signoff-top-7       ipr_top    34fb3e4   sign-off, part    +5.5       0          +7.4 FF    ..        ..    178,700 die
signoff-top-8       ipr_top    b34719c   sign-off, PASS    +5.5       0          +7.4 FF    ..        0     178,700 die
checks-final-7      both       b34719c   own checks        ..         ..         ..         ..        ..    ..
scan-final-7        both       b34719c   scan shift        ..         ..         ..         ..        ..    ..
pipe-be-10          ipr_pipe   fea243d   routed, GDS       +6.8       0          +6.0 FF    0         0     22,037 die
top-be-19           ipr_top    fea243d   global route      -30.5      ..         +8.0 FF    0         none  178,700 die
top-be-19 routed    ipr_top    fea243d   routed, GDS       +10.8      0          +7.8 FF    0         0     178,700 die
rc-1 ipr_pipe       ipr_pipe   fea243d   sign-off, PASS    +6.8       0          +6.0 FF    ..        0     22,037 die
rc-1 ipr_top        ipr_top    fea243d   sign-off, FAIL    not read   not read   not read   ..        ..    178,700 die
rc-1 release pipe   ipr_pipe   fea243d   release, PASS     +6.8       0          +6.0 FF    ..        0     22,037 die
rc-1 checks         both       fea243d   own checks, part  ..         ..         ..         ..        ..    ..
top-be-20           ipr_top    2ee9823   global route      -21.1      ..         +8.0 FF    0         none  178,700 die
top-be-20 routed    ipr_top    2ee9823   routed, GDS       +8.6       0          +6.6 FF    0         0     178,700 die
top20-timing        ipr_top    2ee9823   sign-off, part    -3.8       -3.8       +6.6 FF    ..        ..    178,700 die
top-be-21           ipr_top    working   global route      +3.9       0          +4.5 FF    0         none  178,700 die
top-be-22           ipr_top    working   global route      -18.5      -18.7      +8.1 FF    0         none  178,700 die
top-be-23           ipr_top    7727dfd   global route      +3.5       0          +8.2 FF    0         none  178,700 die
pipe-be-11          ipr_pipe   7727dfd   routed, GDS       +6.9       0          +6.0 FF    0         0     22,037 die
top-be-24           ipr_top    7727dfd   global route      -9.0       -86.0      +8.0 FF    0         none  178,700 die
top-be-24 routed    ipr_top    7727dfd   routed, GDS       +7.5       0          +8.0 FF    0         0     178,700 die
rc-3 ipr_pipe       ipr_pipe   7727dfd   sign-off, PASS    +6.9       0          +6.0 FF    ..        0     22,037 die
rc-3 ipr_top        ipr_top    7727dfd   sign-off, PASS    +7.5       0          +8.0 FF    ..        0     178,700 die
rc-3 checks         both       7727dfd   own checks        ..         ..         ..         ..        ..    ..
rc-3 release pipe   ipr_pipe   7727dfd   release, PASS     +6.9       0          +6.0 FF    ..        0     22,037 die
rc-3 release top    ipr_top    7727dfd   release, PASS     +7.5       0          +8.0 FF    ..        0     178,700 die
bench-fix-1         both       bf00154   RTL simulation    ..         ..         ..         ..        ..    ..
func-fix-1          both       f6c4086   sign-off, part    ..         ..         ..         ..        ..    ..
pipe-be-12          ipr_pipe   edd6287   routed, GDS       +5.0       0          +5.1 FF    0         0     22,037 die
top-be-25           ipr_top    4e5857e   routed, GDS       -1.0       -1.0       +2.6 FF    0         0     178,700 die
rc-4 ipr_pipe       ipr_pipe   4e5857e   sign-off, FAIL    +5.0       0          +5.1 FF    ..        0     22,037 die
signoff-pipe-9      ipr_pipe   bf00154   record only       ..         ..         ..         ..        ..    ..
signoff-top-9       ipr_top    bf00154   sign-off, FAIL    -1.0       -1.0       -88.5 SS   ..        ..    178,700 die
signoff-pipe-10     ipr_pipe   1cc2904   sign-off, PASS    +5.0       0          +5.1 FF    ..        0     22,037 die
top-be-26           ipr_top    5791891   routed, GDS       +8.9       0          +4.8 FF    0         0     178,700 die
signoff-top-10      ipr_top    5791891   sign-off, PASS    +8.9       0          +4.8 FF    ..        0     178,700 die
rc-5 ipr_pipe       ipr_pipe   9773ff8   sign-off, PASS    +5.0       0          +5.1 FF    ..        0     22,037 die
rc-5 ipr_top        ipr_top    9773ff8   sign-off, PASS    +8.9       0          +4.8 FF    ..        0     178,700 die
regeq-1             ipr_top    d2c18d3   own check         ..         ..         ..         ..        ..    ..
bench-verif-2       both       60f5fc7   RTL simulation    ..         ..         ..         ..        ..    ..
bench-verif-3       both       ce9134f   RTL simulation    ..         ..         ..         ..        ..    ..
checks-final-3      both       e3c6475   own checks        ..         ..         ..         ..        ..    ..
bench-ci-1          both       02908fc   RTL simulation    ..         ..         ..         ..        ..    ..
bench-ci-2          both       ea40044   RTL simulation    ..         ..         ..         ..        ..    ..
bench-verif-1       both       6884530   RTL simulation    ..         ..         ..         ..        ..    ..
checks-trees-1      both       bd40d69   own checks        ..         ..         ..         ..        ..    ..
checks-placed-2     both       4f2a29a   own checks        ..         ..         ..         ..        ..    ..
scan-dev-1 to 4     both       ef097e1   scan shift        ..         ..         ..         ..        ..    ..
=================== ========== ========= ================= ========== ========== ========== ========= ===== ==================

For ``top-drc-1`` and ``top-drc-3`` the DRC column counts the deck's markers in judged rules in its sampled windows, not the router's.

``working`` is a copy of the working tree taken before the line buffer and the latest pipe datapath
were committed, and for ``top-be-7`` to ``top-be-9`` the working tree on the way to commit fb18365
(pin sides as in their record). For the top at global route, WNS is the worst of all setup paths. ``..`` marks a column that does not apply to the run.

Records
-------

* ``synthesis.rst``: cell counts at the first synthesis and the lane count.
* ``ipr_pipe_place.rst``: partition placement (``pipe-place-1`` to ``pipe-place-3``).
* ``ipr_top_place.rst``: top placement, global route, congestion map and the bump-fed IR estimate.
* ``ipr_pipe_backend.rst``: the partition's scan stitch, clock tree, global route, detailed route and
  ECO (``pipe-be-1`` to ``pipe-be-9``).
* ``ipr_top_backend.rst``: the top's scan stitch, clock trees, global and detailed route (``top-be-1`` to
  ``top-be-18``, the last three of them routed; ``top-be-14`` and ``top-be-15`` are look-ahead runs on the partition's global-routed
  views).
* ``own_checks.rst``: flat timing, skew, SLVT share, utilization and channel widths
  (``checks-trees-1``, ``checks-placed-2``, ``checks-final-1`` to ``checks-final-7``).
* ``scan_sim.rst``: the scan shift flush of every chain (``scan-dev-1`` to ``scan-dev-4``, ``scan-final-1`` to
  ``scan-final-7``).
* ``bench.rst``: testbench runs, mutants and coverage.
* ``signoff_runs.rst``: ``signoff run`` passes on the final databases (``signoff-pipe-1`` to
  ``signoff-pipe-8``, ``signoff-top-1`` to ``signoff-top-8``, ``top-layout-1`` and the drc runs
  ``top-drc-1`` to ``top-drc-3``).
* ``release_candidate.rst``: the ``make signoff`` runs from a clean checkout (``rc-1`` to ``rc-3``), with
  the partitions ``pipe-be-10`` and ``pipe-be-11`` and the tops ``top-be-19``, ``top-be-20`` and
  ``top-be-24`` that they built, and the global-route look-ahead runs ``top-be-21`` to ``top-be-23``.
* ``rtl_repairs.rst``: the four RTL repairs after release 1.0 with their tests (``bench-fix-1``,
  ``func-fix-1``), the rebuilt partition ``pipe-be-12`` and tops ``top-be-25`` and ``top-be-26``, the
  ``make signoff`` runs ``rc-4`` (stopped) and ``rc-5``, and the sign-off runs ``signoff-pipe-9``, ``signoff-pipe-10``,
  ``signoff-top-9`` and ``signoff-top-10``.
* ``model_throughput.rst``: the reference model's throughput estimate (generated by ``python3 model/run.py throughput``).
