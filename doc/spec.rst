Siberut-IPR specification
=========================

Siberut-IPR is the intra-prediction reconstruction unit of one AV1/VVC decoder core. It takes
transform-unit (TU) descriptors and residuals from the inverse transform, predicts each TU from its
reconstructed neighbors, adds the residual, clips to 10 bits and sends the samples to the loop
filter. Two cores share 8K120 4:2:0 10-bit decode (about 6.0 Gsamples/s), so one unit must sustain
3 samples per cycle at 1.0 GHz in ASAP7.

The unit has two levels. ``ipr_pipe`` is one TU pipe with its three SRAMs. It is hardened once and
placed six times (``u_pipe0`` to ``u_pipe5``) on the switched rail ``VDD_PIPE``. ``ipr_top`` is
always on (``VDD``) and holds the dispatcher with its dependency matrix, the edge crossbar, the
input stage, the output skid buffer, the output merge chain, the ring node, the power controller and
the clamps. Ports, beat formats and registers are in *Siberut-IPR interface*.

Data flow
---------

A TU enters at the west edge as a descriptor and its residual beats. The input stage registers each
beat at the pin and queues it for the dispatcher (see "Input stage" below). The dispatcher gives the
TU a free entry of the 16-entry dependency matrix, computes its wait mask (the entries holding a
neighbor it reads), picks a pipe and sends the descriptor with mask and entry number, then the
residual beats, over one shared TU bus along the spine.

Each pipe keeps its own copy of the reference state of the current CTU: the above horizon (for every
column the latest reconstructed row above the TUs still to come, with the above-right extension) in
``u_edge``, and the left horizon (for every row of the CTU the latest column) with the above-left
corners in ``u_left``. Every edge beat that a pipe produces, a TU's bottom row or right column, goes
through the crossbar to all six pipes, and each writes it into its horizons. So all six copies stay
equal, and any pipe can run any TU.

The matrix entry of a TU is freed when the crossbar broadcasts the TU's last edge beat. The same
broadcast clears that entry's bit in every wait mask that is held anywhere: in the dispatcher, on the
TU bus and in every pipe queue slot. The TU bus and the broadcast take the same number of cycles from
the dispatcher to a pipe's input registers, so no last beat can fall between a descriptor and the
mask clearing that applies to it. A pipe starts its head TU once the mask is empty and its edge
registers hold every reference sample.

The above row of a new CTU comes from the line buffer. CTU column c is owned by pipe c mod 6, whose
``u_line`` stores the bottom row of that column for the CTU row below. A fetch is a matrix entry of its
own, sent to the owner as a fetch command. When the first descriptor of CTU (c, r) with r of 1 or
more arrives, the dispatcher enters a fetch of column c (which writes corners) and, when column c+1
exists, a fetch of column c+1 (above-right only, no corners). A fetch waits for every entry that is
in the matrix when it is entered, and the TUs in the CTU's top row wait for both fetches.

The horizons are indexed modulo the CTU width (corners) and twice the CTU width (above row), so
neighbouring CTU columns share storage. A CTU must therefore not start while the one before it is
still writing. In CTU rows 1 and up the fetch already ensures this. In CTU row 0, and at the first
CTU of a picture, the dispatcher records every entry in use when the CTU's first descriptor arrives,
and the CTU's top-row TUs wait for those entries as well. Every other TU of a CTU depends on a
top-row TU of its plane, directly or through a chain, so the whole CTU waits.

Reconstructed samples leave each pipe as beats of eight samples with position. The merge chain along
the spine takes a beat from each pipe in turn and sends it to the loop filter through the output skid
buffer.

A beat carries no picture, so every beat of a picture must leave before the next picture's first.
The dispatcher therefore holds a picture's first descriptor at its input until the matrix and the TU
bus are empty, every pipe reports idle and the merge register is empty. A pipe stays busy until the
merge has taken its last beat, and the output skid buffer keeps its order, so the old beats still
there leave first. The hold costs about 14 cycles at each picture boundary.

Input stage
~~~~~~~~~~~

The inverse-transform budget of 650 ps leaves about 320 ps inside the unit for both capture and
ready, and the clock latency derates take a further share of that window. The input stage is
therefore built so that no port signal meets logic on its way in and ``itx_ready`` depends on no
input of the same cycle.

Every beat accepted at the pin goes into the capture register. ``itx_valid`` reaches its flop
through one AND gate (with the registered ready and the synchronized core reset), and every
``itx_data`` bit goes straight into the D pin of a flop whose clock is gated by ``itx_ready``. One
cycle later the beat enters a three-entry queue whose head register drives the dispatcher. The
capture register never stalls, so the queue must have room for it.

``itx_ready`` is a flop. Its next value is computed from registered state only: the queue count F,
the capture register's valid bit C, the dispatcher taking the head this cycle (D) and the present
``itx_ready`` R. Because a beat may still be accepted at the coming edge while R is high, and
another one in the cycle after, the rule is::

    ready_next = (F + C - D + R + 1 <= 3) and input enabled

With a full-rate stream and a dispatcher that takes every beat, F is 1, C and R are 1 and D is 1, so
``itx_ready`` stays high. When the dispatcher stops, the stage ends up holding three beats that the
dispatcher has not taken, one more than the two-entry skid buffer that it replaces. From a full-rate
stream that is one more beat after the stop, and from an empty stage three.

The power controller follows the pictures from the capture register, so its port state is also
registered. The enable is computed from the next power state, so in the cycle in which the state
leaves ``ON`` the ``DRAIN`` rule already decides the next ``itx_ready``. It enables the input in
``ON``, and in ``DRAIN`` only while the open picture still has a beat to come after every beat that
may be accepted at the coming edge. When the picture's last beat is next, ``itx_ready`` is therefore
high at most every second cycle, and exactly every second cycle while the queue has room, until that
beat is taken. A beat that opens a picture at the edge where the state leaves ``ON`` is followed by
one cycle with ``itx_ready`` low, and that picture is then taken to its end. ``DRAIN`` ends only
when the capture register holds no beat that opens or continues a picture.

Prediction
----------

Prediction follows the VVC definitions of planar, DC and the angular modes 2 to 66, with the
departures listed at the end of this section. All TUs are square with side S = 4, 8, 16 or 32,
and n = log2 S. Samples are 10 bits.

Reference samples
~~~~~~~~~~~~~~~~~

The reference of a TU at (x0, y0) is p[-1][y] for y = -1 to 2S-1 (the corner, the left column and
the below-left column) and p[x][-1] for x = 0 to 2S-1 (the above row and the above-right row), where
p[i][j] is the reconstructed sample at (x0+i, y0+j) in the TU's plane. The descriptor's five flags
say which groups are available.

Unavailable samples are substituted in this order: p[-1][2S-1] up to p[-1][-1], then p[0][-1] to
p[2S-1][-1]. If no sample is available, every sample is 512. Otherwise, if the first sample in the
order is unavailable, it takes the value of the first available one, and then every unavailable
sample takes the value of the sample before it in the order.

Smoothing
~~~~~~~~~

The [1 2 1] filter is applied to the reference when the plane is luma, S is 8 or more, and the mode is
planar (0) or one of the diagonal modes 2, 34 and 66. The filtered samples are::

    q[-1][-1]  = (p[-1][0] + 2*p[-1][-1] + p[0][-1] + 2) >> 2
    q[-1][y]   = (p[-1][y+1] + 2*p[-1][y] + p[-1][y-1] + 2) >> 2     y = 0 .. 2S-2
    q[x][-1]   = (p[x-1][-1] + 2*p[x][-1] + p[x+1][-1] + 2) >> 2     x = 0 .. 2S-2
    q[-1][2S-1] = p[-1][2S-1]
    q[2S-1][-1] = p[2S-1][-1]

Planar and angular prediction use q in place of p when the filter applies.

Planar and DC
~~~~~~~~~~~~~

Planar (mode 0)::

    v = ((S-1-y) * p[x][-1] + (y+1) * p[-1][S]) << n
    h = ((S-1-x) * p[-1][y] + (x+1) * p[S][-1]) << n
    pred[x][y] = (v + h + S*S) >> (2n + 1)

DC (mode 1), from the unfiltered samples::

    dc = (sum of p[x][-1] for x < S  +  sum of p[-1][y] for y < S  +  S) >> (n + 1)

Angular
~~~~~~~

Each mode m from 2 to 66 has an angle A from this table (VVC's intraPredAngle without wide angles).

===== ====  ===== ====  ===== ====  ===== ====  ===== ====
Mode  A     Mode  A     Mode  A     Mode  A     Mode  A
===== ====  ===== ====  ===== ====  ===== ====  ===== ====
2     32    15    3     28    -16   41    -14   54    4
3     29    16    2     29    -18   42    -12   55    6
4     26    17    1     30    -20   43    -10   56    8
5     23    18    0     31    -23   44    -8    57    10
6     20    19    -1    32    -26   45    -6    58    12
7     18    20    -2    33    -29   46    -4    59    14
8     16    21    -3    34    -32   47    -3    60    16
9     14    22    -4    35    -29   48    -2    61    18
10    12    23    -6    36    -26   49    -1    62    20
11    10    24    -8    37    -23   50    0     63    23
12    8     25    -10   38    -20   51    1     64    26
13    6     26    -12   39    -18   52    2     65    29
14    4     27    -14   40    -16   53    3     66    32
===== ====  ===== ====  ===== ====  ===== ====  ===== ====

For a negative angle the inverse angle is I = round(16384 / A), rounded half away from zero:

===== ======= ===== ======= ===== ======= ===== =======
A     I       A     I       A     I       A     I
===== ======= ===== ======= ===== ======= ===== =======
-1    -16384  -6    -2731   -14   -1170   -23   -712
-2    -8192   -8    -2048   -16   -1024   -26   -630
-3    -5461   -10   -1638   -18   -910    -29   -565
-4    -4096   -12   -1365   -20   -819    -32   -512
===== ======= ===== ======= ===== ======= ===== =======

Modes 34 to 66 are vertical. Their main reference runs along the above row and their side reference
is the left column::

    ref[k] = p[k-1][-1]                                    k = 0 .. 2S
    ref[2S+1] = ref[2S]
    ref[k] = p[-1][min(-1 + ((k*I + 256) >> 9), 2S-1)]     k = (S*A) >> 5 .. -1, only when A < 0

    i = ((y+1) * A) >> 5          (arithmetic shift)
    f = ((y+1) * A) & 31
    pred[x][y] = clip((fC[f][0]*ref[x+i] + fC[f][1]*ref[x+i+1] + fC[f][2]*ref[x+i+2] + fC[f][3]*ref[x+i+3] + 32) >> 6)

Modes 2 to 33 are horizontal and use the same rules with the roles of x and y exchanged::

    ref[k] = p[-1][k-1]                                    k = 0 .. 2S
    ref[2S+1] = ref[2S]
    ref[k] = p[min(-1 + ((k*I + 256) >> 9), 2S-1)][-1]     k = (S*A) >> 5 .. -1, only when A < 0

    i = ((x+1) * A) >> 5
    f = ((x+1) * A) & 31
    pred[x][y] = clip((fC[f][0]*ref[y+i] + fC[f][1]*ref[y+i+1] + fC[f][2]*ref[y+i+2] + fC[f][3]*ref[y+i+3] + 32) >> 6)

Here clip limits to [0, 1023]. When f is 0 the filter is {0, 64, 0, 0}, so the result is
ref[x+i+1] (or ref[y+i+1]) exactly, and taps of weight zero are not read (modes 2 and 66 would
otherwise index ref[2S+2]). Note that in horizontal modes the lanes of one output row sit at
different positions i and fractions f, because each lane has its own x. fC is the 4-tap cubic
interpolation table of VVC; rows 17 to 31 are rows 15 to 1 reversed, so that fC[32-f][j] = fC[f][3-j].

== ===================  == ===================  == ===================
f  fC[f]                f  fC[f]                f  fC[f]
== ===================  == ===================  == ===================
0  0, 64, 0, 0          6  -4, 56, 14, -2       12 -6, 46, 28, -4
1  -1, 63, 2, 0         7  -4, 55, 15, -2       13 -5, 44, 29, -4
2  -2, 62, 4, 0         8  -4, 54, 16, -2       14 -4, 42, 30, -4
3  -2, 60, 7, -1        9  -5, 53, 18, -2       15 -4, 39, 33, -4
4  -2, 58, 10, -2       10 -6, 52, 20, -2       16 -4, 36, 36, -4
5  -3, 57, 12, -2       11 -6, 49, 24, -3
== ===================  == ===================  == ===================

Example: mode 16 (A = 2) in a 4x4 TU. Row y = 0 has x = 0 to 3, so lane x uses i = ((x+1)*2) >> 5 = 0
and f = 2, 4, 6, 8, and reads ref[y] to ref[y+3] from the left column with four different filters.
Mode 40 (A = -16) at S = 8 projects ref[-4] to ref[-1] from p[-1][7], p[-1][5], p[-1][3] and
p[-1][1] (for k = -1, (-1 * -1024 + 256) >> 9 = 2, so p[-1][1]).

Reconstruction
~~~~~~~~~~~~~~

rec[x][y] = clip(pred[x][y] + r[x][y]) with the signed 12-bit residual r and clip to [0, 1023].

Departures from VVC
~~~~~~~~~~~~~~~~~~~

Position-dependent combination, wide-angle remapping, multiple reference lines, intra
sub-partitions, matrix and cross-component prediction are not supported, and TUs are square.
Fractional angles always use the cubic table, where VVC would use its Gaussian table for some large
luma blocks and its 2-tap linear filter for chroma. Availability is decided per group by the
descriptor, not per 4-sample unit, so a partly available extension is sent as unavailable. The
projection index is limited to 2S-1, where VVC limits it to S-1, which changes some predictions of
4x4, 8x8 and 16x16 TUs at negative angles. Chroma is never smoothed. The reference model
(``model/ipr_model.py``) implements exactly these rules.

Dependency matrix
-----------------

The matrix has 16 entries. An entry holds a TU (plane, x, y, S) or a fetch. For a new TU T the
reference region is the union of its available groups: the left column (x-1, rows y to y+S-1), the
below-left column (x-1, rows y+S to y+2S-1), the above row (row y-1, columns x to x+S-1), the
above-right row (row y-1, columns x+S to x+2S-1) and the corner (x-1, y-1). Bit e of T's wait mask
is set when entry e holds a TU of the same plane whose square meets the region. When T lies in the
top row of its CTU (y equal to the CTU's first row in T's plane), the bits of the CTU's fetch entries
are set too, and in CTU row 0 or at a picture's first CTU, the bits of every entry that was in use when
the CTU's first descriptor arrived. A fetch's mask is every entry in use when it is entered.

A TU overwrites horizon samples only where every TU that still reads them is among its own
dependencies, directly or through a chain, because z-order is monotone in x and in y. So horizon
writes never need to be ordered against reads, only against the dependency masks.

A descriptor waits in the dispatcher when fewer entries are free than it needs (one, or three at the
start of a CTU that needs two fetches). TUs go to pipes in turn among those whose ``tu_ready`` is high.
A fetch goes to the owner of its column.

Pipe
----

The pipe's pipeline for a row of LANES samples:

========== ============== ===============================================================
Stage      Unit           Work
========== ============== ===============================================================
queue      pipe_ingress   descriptor and residual FIFO (two 8x8 TUs), fetch queue, mask
                          clearing in every slot
gather     edge_gather    read horizons and corners, capture matching broadcast beats,
                          substitute, project, smooth, sum for DC, load the edge registers
select     edge_select    shift a window of LANES+3 samples out of the edge by the row
                          offset, give each lane its taps at its own sub-offset and fraction
filter 1   pred_filter    four products per lane, planar products
filter 2   pred_filter    sum, round and shift per lane
add        recon          add the residual, clip to [0, 1023]
out        pipe_egress    output registers for rec and edge beats
========== ============== ===============================================================

Horizons
~~~~~~~~

Let C be the CTU side in the TU's plane (the luma CTU, or half of it for chroma). The above horizon
is circular over 2C columns, so sample column x is slot x mod 2C. ``u_edge`` keeps four samples a word
in 16-bit slots (bits 16j+9:16j), luma in words 0 to 63, Cb in 64 to 95, Cr in 96 to 127, and
word (x mod 2C)/4 of the plane's region holds columns 4k to 4k+3. ``u_left`` keeps the left horizon by
row (y mod C) in the same way: luma in words 0 to 31, Cb 32 to 47, Cr 48 to 63. The corners have one
word each, so that writing one never disturbs another: the corner of the 4-column segment that starts
at x is word 64 + (x mod C)/4 for luma, 96 + (x mod C)/4 for Cb and 112 + (x mod C)/4 for Cr, in bits 9:0.
The corner of a segment is the sample just left of the segment's first sample in the same row, taken
when the segment is written. Neither macro has a write mask, so every write is a whole word that the
beat alone defines.

Writes from a broadcast beat:

* bottom-row or fetch beat: two words of ``u_edge`` (one for a half beat), and when the corner is
  valid, the corners of its segments (the beat's corner for the first, s3 for the second) in
  ``u_left``;
* right-column beat: two words of ``u_left`` (one for a half beat).

Gather
~~~~~~

When a TU reaches the head of the queue, the pipe starts to snoop the broadcast for it and reads
from the horizons every sample of its reference (2S above, 2S left and the corner). A broadcast beat
whose samples lie in the reference is captured into the edge registers and marks those 4-sample
segments as captured, and a later SRAM read of a captured segment is ignored. Reads are issued only
when no broadcast beat is waiting to be written, so they return every beat that came before the
snoop started. The TU starts when the mask is empty, every read has returned and the predictor is
free. Then the reference is substituted, projected and smoothed, and DC is summed.

Line buffer
~~~~~~~~~~~

``u_line`` keeps 12 samples a word (bits 10j+9:10j, bits 127:120 zero). For one owned column the
three planes are stored as streams: the plane's corner (the bottom-row sample just left of the
column, taken from column c-1's bottom row) followed by its C bottom-row samples. Full words of each
stream are written as they fill, luma first in the column's area, then Cb, then Cr. The samples left
over from each plane stay in staging until the CTU's bottom row is complete in all three planes, and
are then written together in two shared words (luma's, then Cb's, then Cr's leftovers).

========= ============= ============ =========== =========== =========== ============
CTU       Luma words    Cb words     Cr words    Shared      Per column  Largest use
========= ============= ============ =========== =========== =========== ============
32        2 (9 left)    1 (5 left)   1 (5 left)  2           6           240 at 7680
64        5 (5 left)    2 (9 left)   2 (9 left)  2           11          242 at 8192
128       10 (9 left)   5 (5 left)   5 (5 left)  2           22          242 at 8192
========= ============= ============ =========== =========== =========== ============

The owned column c uses words (c div 6) * W to (c div 6) * W + W - 1, where W is the per-column count.
At CTU 32 and 8192 wide, pipes 0 to 3 would own 43 columns (258 words), which is why that size is
not supported. A beat is stored when it is a TU bottom-row beat (not a fetch beat) on the CTU's last
row ((y+1) mod C = 0) in an owned column. The owner takes the corner from the last sample of column
c-1's bottom row in each plane, and a column is complete in a plane when the beat that ends at its
last sample inside the picture has been stored.

A fetch reads the column's words and sends, for luma, Cb and Cr in turn, C/8 bottom-row beats at
x = x0 + 8k and y = y0 - 1 (x0 and y0 the CTU's first column and row in that plane), with the corner
of each beat the stream sample before it. Its last beat is marked last, and the corner-valid bit
follows the fetch command.

Throughput
----------

A pipe predicts one row of LANES samples a cycle (one 8x8 TU in 16 cycles at four lanes), and its
edge and reconstructed beats leave at most one every three cycles under the partition's
hold-until-taken rule. Luma 8x8 TUs in z-order form a nearly serial chain, so the binding limit is
the reconstruct-to-predict loop plus the CTU-start barrier, while Cb and Cr run beside luma in other
pipes. The reference model's cycle model (``python3 model/run.py throughput``) gives 3.6 samples a
cycle for the all-intra 8x8 stream at four lanes, and the RTL testbench's workload run measures 3.48
against the requirement of 3.0. Five to seven lanes predict an 8-sample row in two cycles just as four
do, so they gain nothing on 8x8 TUs. The planned lane count is 4.

Floorplan
---------

The die is a 3:2 rectangle with two rows of three partitions either side of a horizontal spine that
holds all top logic. Inverse-transform pins are on the west edge at the spine's height, loop-filter
pins on the east edge, and ring pins on the north edge. The top row of partitions is placed R0 with
its pins on its south edge, the bottom row MX with its pins on its north edge, so every partition
faces the spine.

The clocks (``clk``, ``ring_clk``), resets (``rst_n``, ``ring_rst_n``), ``scan_en`` and ``test_mode``
sit on the west edge at the spine's height as well, and every scan pin on the west or east edge,
not on the north edge as first planned. A north pin's wire crosses a row of partitions on M7, where no
buffer can stand. In run ``top-be-5`` the clock reached its first buffer about 190 ps after the pin
with 411 ps of slew at SS, over the 320 ps limit, and in run ``top-be-6`` ``scan_out[6]`` missed its
output budget by 26.9 ps on 282 ps of wire over the partitions. The ring's data pins stay north, as
the requirements place them, and still cross a partition row unbuffered. They have 2.5 ns outside
of a 5 ns period.

The planned size is that of the synthesized netlists. A partition has 61,744 cells (sign-off run
``signoff-pipe-6``) against the first estimate of 25,000, and the unit has 6 x 61,744 + 10,573 =
381,037 cells with the top of ``signoff-top-5``, against the first estimate of 165,000. The top
stays below the 15,000 cells that the estimate left for it, so the difference lies in the
partitions. A partition holds 10,248 flops (run ``pipe-be-8``) where 3,700 were first planned, and
they come from structures that this specification asks for (counts of run ``synth-1``): the TU queue
of two 8x8 TUs with the early-ready margin (2,700 bits), the gather's capture registers for a
65-sample edge with their segment flags (1,600), the edge line with its projection (1,150), the rec
queue and edge-beat stores (1,400) and the horizon write FIFO (820). Every flop is swapped for a
scan flop, which adds area but no cells (7,982 to 8,730 um2 in ``synth-1``). The other cells include
the datapath of the LANES = 4 lanes set under "Throughput", which gives each lane a column of four
filter products, its taps in the select window of LANES+3 samples and its share of the beat packing.
Each lane costs about 4,000 cells (76,988 at 8 lanes in run ``synth-lanes8`` against 60,974 at 4),
and five to seven lanes gain nothing on 8x8 TUs, so the lane count stays at 4. Sign-off's size check
takes 50,000 cells for a partition and 30,000 for the top, and allows 1.5 times each.

The outline was first sized from the scan netlist of ``synth-1`` with 16% allowed for the tree and
repair, which gave a 165.888 x 139.32 um partition (512 rows). The routed partition of run
``pipe-be-5`` came out at 51.6% on that core, since its cells grew by 9.5% and not 16%, so the
outline is now sized from that routed area at the 54% target. The two areas that the table ends
with are the ``die_area_um2`` goals that sign-off holds, at most 22,037 um2 for the partition and
178,701 um2 for the unit.

====================================== ====================================================
Item                                   Value
====================================== ====================================================
routed cells (run ``pipe-be-5``)       9,556 um2 after the tree and repair, 78 um2 of taps
SRAMs                                  1,404 + 2 x 361 = 2,127 um2 (256x128 is 16.72 x 84 um,
                                       128x64 is 16.72 x 21.6 um)
core at 54% utilization                (9,556 + 78 + 2,127) / 0.54 = 21,780 um2
partition core                         164.808 x 131.76 um (488 rows) = 21,715 um2
partition outline                      165.888 x 132.84 um = 22,037 um2
routed check (run ``pipe-be-8``)       (9,638 + 2,127) / 21,715 = 54.2%
die width                              3 x 165.888 + 4 x 5 (channels) = 517.664 um
die height at 3:2                      345.11 um, trimmed to 345.205 um (below)
spine height                           345.205 - 2 x 132.84 - 2 x 5 = 69.525 um
die area                               517.664 x 345.205 = 178,700 um2
====================================== ====================================================

The spine-facing edge is a multiple of the site and of the M5 and M7 pitches (48 x 3.456 um), and
only the partition's height changed, so its pin map stands. The die keeps its size, and the spine
takes the height that the partitions gave up. The spine is trimmed by less than a row so that the
upper partitions' halo starts in the middle of a row, because a rail on a row edge that touches the
halo loses its strap vias and is left unconnected. Plain channels between partitions and at the die
edge are 5 um, under the 12 um limit, and the spine gives about 2,530 horizontal tracks on M4 and M6
against a worst cut of about 500 wires (the TU bus, the edge collection chain, the broadcast bus and
the merge chain). The top's settings read the partition outline from its abstract and derive the die
from it.

Below M7 the rows of partitions are closed from the die's west edge to its east edge, channels
included, so that a ring wire from the north edge crosses a row on M7 over the partitions and does
not run down a 5 um channel on M3 and M4. In run ``top-be-10`` ``ring_in[15]`` had taken 154 um of M3
and 74 um of M4 down a channel and reached 611 ps of slew at SS. The channels along the north and
south die edges stay open. The global router takes no M7 track over a partition, where the top's
M7 stubs stand at a 2.7 um pitch, so the ring's wires go down the two channels between the upper
partitions on M7. The ring's pins therefore stand over those channels, within 8 um of their
centres, ``ring_in`` over the western and ``ring_out`` over the eastern one. From pins over the
middle partition, the look-ahead top on the global-routed partition had run every ring wire along
the north edge to a channel and back along the spine to buffers under the pins, with up to 663 ps of
slew at SS. Every input but the clocks has a buffer beside its pin, and clock leaf
buffers more than 30 um from the centre of their flops are moved to that centre after the tree is
built.

Inside a partition the 256x128 SRAM (``u_line``) stands flush with the edge away from the spine,
with the two 128x64 SRAMs (``u_edge``, ``u_left``) beside it. All three are placed MY, with their
pins facing the logic. Each SRAM has a 6 um channel at its pin edge for the hold buffers its inputs
need (about 50 ps of hold at every corner). The datapath runs from the spine-facing pin edge towards
the SRAMs.

Partitions route M1 to M6 and have their supply pins on M6. Their grid is M1 rails with M2, M5 and
M6 straps on ``VDD_PIPE`` and ``VSS``. The top routes signals on M1 to M7, over the partitions on M7 only,
and M8 and M9 carry power. Its grid has M1 and M2 rails with M5 to M8 straps in the spine on ``VDD`` and
``VSS``, M7 stubs over every partition's M6 supply pins, M8 straps over the partitions, and an M9
mesh over the whole die. ``VDD_PIPE`` also runs on the spine's M8 without vias into the spine, which
joins the six partitions into one net.

Bumps stand on a 50 um pitch, with one row on the spine's centerline. Those over the partitions
alternate ``VDD_PIPE`` and ``VSS``, and those over the spine alternate ``VDD`` and ``VSS``. Each bump is
modelled as a 16 um pad, that is, as source points on the M9 straps under it. M9 repeats ``VDD_PIPE``,
``VSS``, ``VDD`` and ``VSS`` every 12.8 um, so every pad covers a strap of its own net wherever it falls. The IR limit is 3% at
1.25 times the workload's power. Static drop is linear in current, so we split it between the levels
as 0.3% for the partition grid, which is fed over all its M6 pins, and 2.1% for the top grid, and
hold each at 1.25 times the workload's power. The top's strap widths come from the estimate on the
placed top, recorded with the placement runs.

Clocks, resets and modes
------------------------

========== ========== ======================= ==================================================
Clock      Port       Period                  Domain
========== ========== ======================= ==================================================
clk        clk        1.0 ns (10 ns in shift) pipes, dispatcher, crossbar, merge, power control
ring_clk   ring_clk   5.0 ns (10 ns in shift) ring node
========== ========== ======================= ==================================================

Every flip-flop has a synchronous reset or none. ``rst_n`` and ``ring_rst_n`` each pass through a
two-stage synchronizer (``ipr_sync``), and each domain's reset state is synchronized into the other.
A core-register write crosses by a toggle handshake with the data held stable. A reset of one side
leaves both toggles alone, so a reset of one side neither loses nor replays a write. A toggle that
reaches the core during its reset is held there and loaded in the first cycle after the reset. Only
while both sides are in reset is the request toggle cleared and the core's last-seen toggle reloaded
from it, which starts the handshake at power-up. The power state crosses as a Gray-coded level.

========== ==================================================== ==========================
Mode       Case analysis                                        Clocks
========== ==================================================== ==========================
func_on    test_mode 0, scan_en 0, clamp release free           clk 1.0 ns, ring_clk 5.0 ns
func_off   test_mode 0, scan_en 0, clamp release 0 (clamped)    clk 1.0 ns, ring_clk 5.0 ns
scan_shift test_mode 1, scan_en 1                               both 10 ns
========== ==================================================== ==========================

The pipes' clocks and the spine's tree are described under "Clocking" below. The scan pins of a chain
through a pipe stand on the edge nearer that pipe's own scan pins. The spine's ``clk`` chains take its flops in thirds by count along x,
and most of those flops stand in the west part of the spine beside the inverse-transform pins (in
run ``top-be-9`` the thirds spanned 1 to 52 um, 52 to 88 um and 88 to 344 um). Chains 12 and 13
therefore have both pins on the west edge, and chain 14 enters from the west and leaves to the east.
Pins at fixed thirds of the north edge left some 400 um of spine wire between a chain's end and its
pin and missed the 500 ps output budget by up to 122.7 ps at global route (runs ``top-be-7`` and
``top-be-8``).

The clamp release is a register per pipe beside the pipe's pin edge, so its switching is an ordinary
timed path in ``func_on``. The six registers form a chain along the spine, one cycle apart, which also
keeps synthesis from merging them into one register that would drive every clamp. The partition has ``func_on`` and ``scan_shift``.

Clocking
~~~~~~~~

The ``clk`` pin is on the west edge at the top of the spine, 201.3 um up. A root buffer (``BUFx16f``)
beside the pin drives the spine's register tree and one feed for each pipe. A feed is a chain of
``BUFx16f`` at most 110 um apart through the spine to the pipe's clock gate, an LVT ``ICGx5`` beside the
pipe's ``clk`` pin, which drives the pin directly. The abstract stage writes the mean clock arrival of
the routed partition's registers at each corner (323.3 ps at SS and 201.7 ps at FF for the partition
of run ``top-be-16``), and the top balances to that mean at SS. The midpoint of the abstract's clock
tree paths (318.6 ps) is not used. The spine's registers are delayed on their trunk until their mean
arrival meets the latest pipe pin plus the partition's mean, and pipes with shorter feeds get buffers
at the head of their feed until each is within 15 ps. The tree's estimate of a feed can miss its
routed delay by tens of ps, so the balance is measured again on the global route at SS and FF, where
head or trunk stages can still be added or taken off, and once more on the extracted route, where a
feed's buffers and gate can only change their threshold voltage. Flat timing needs the two levels'
flops within 50 ps of each other at every corner.

The derates take 10% of the reference register's latency from every port window, since a path from a
port gets no reconvergence credit, so the latency is kept as low as the floorplan allows. That bound
is set by the farthest pipe. The gate of ``u_pipe5`` stands 410.7 um from the ``clk`` pin, 352 um along
the spine and 59 um across it. The tree is estimated on M5, and its figures are for the rising edge
without derates.

============================================ ==========================================================
Item                                         Value
============================================ ==========================================================
M4 and M6 wire (horizontal)                  20.3 and 11.9 ohm/um, 0.189 and 0.176 fF/um
M5 and M7 wire (vertical)                    19.3 and 12.5 ohm/um, 0.172 and 0.147 fF/um
platform's clock wire estimate               51.4 ohm/um, 0.145 fF/um (not used)
BUFx12 every 60 um on M5                     0.66 ps/um at SS, 0.43 ps/um at FF
BUFx16f every 100 to 120 um on M5            0.50 ps/um at SS, 0.37 ps/um at FF, slew 59 to 78 ps at SS
BUFx16f every 150 um on M7                   0.38 ps/um at SS, 0.27 ps/um at FF, slew 70 ps at SS
BUFx16f on a short net                       22 ps at SS, 13 ps at FF
LVT ICGx5 behind a 61 ps edge                42 ps at SS (RVT about 15 ps more)
============================================ ==========================================================

The wire figures are the platform's layer values, and its extraction rules give 19.0 and 12.5 ohm/um
for M5 and M7. ``BUFx24`` is about 10% slower per um than ``BUFx16f`` at every spacing, because of its
larger input. ``BUFx16f`` takes the same delay per um from 100 to 150 um on M5, and 110 um keeps the
slew at the gate near 60 ps. The farthest pipe's flops then arrive as follows.

============================================ ============ ============
Step                                         SS (ps)      FF (ps)
============================================ ============ ============
port and root buffer                         29.9         17.0
feed buffer at the root                      23.1         14.0
four segments of 103 um                      169.7        127.6
clock gate and its wire to the pin           45.0         26.1
``u_pipe5`` clock pin                        267.7        184.7
partition's mean                             323.3        201.7
farthest pipe's flops                        591.0        386.4
the same with the feed on M6 and M7          562          359
============================================ ============ ============

The lower figures need the feeds held on M6 and M7 at global route. The router takes no layer range
for a single net and keeps the clock nets low. In run ``top-be-16`` 73% of the feeds' wire lay on M4,
21% on M5 and none on M7. The tree is therefore estimated on M5.

A tree-stage trial on the placed top of ``top-be-16`` reaches that bound on M5. The registers' mean is
590.2 ps at SS and 368.4 ps at FF, against 720.3 and 442.2 ps for the tree of ``top-be-16``, and the
trunk has 9 stages instead of 14. The pipe pins arrive at 255.5 to 269.8 ps at SS and the pipes' flops
stand 11.4 ps early to 2.9 ps late against the registers' mean. At FF they stand 10.4 ps early to
19.1 ps late, because the far pipes' feeds are largely wire, whose delay does not shrink at FF, while
the near pipes' extra stages are cells.

Power
-----

The pipes and their SRAMs are in ``PD_PIPE`` on ``VDD_PIPE``, which the PMIC switches. The top is in
``PD_AON`` on ``VDD``. Ground ``VSS`` is shared and joined in metal. Every partition output passes through
an AND gate in the spine (``ipr_clamp``), so a clamped output reads 0, and ``test_mode`` forces the
clamps open because the release registers are themselves in a scan chain. The power states are in
*Siberut-IPR interface*, section "Power states".

Test
----

Full scan with clock gating everywhere. Scan flops (``SDFHx1``, which has only QN, so chains invert) are
swapped in by script after synthesis. Chains never mix clock domains and never end on a
synchronizer's first stage. The top has 16 chains: 12 through the partitions (two a pipe) and four of
its own, one of them on ``ring_clk``.
