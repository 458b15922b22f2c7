Siberut-IPR interface
=====================

This page is what the unit shows at its ports and registers. Prediction arithmetic is in the specification
(*Siberut-IPR specification*, section "Prediction"). Every multi-bit field is unsigned unless marked signed,
and bit 0 is the least significant bit. A transfer on a valid/ready port takes place at a rising edge of
``clk`` at which both valid and ready are high.

Top-level ports
---------------

========================= ===== ===== =========================================================
Port                      Dir   Width Description
========================= ===== ===== =========================================================
``clk``                   in    1     core clock, 1.0 GHz
``rst_n``                 in    1     core reset, active low, synchronized inside
``ring_clk``              in    1     register-ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``            in    1     ring reset, active low, synchronized inside
``itx_valid``             in    1     beat from the inverse transform is valid (one gate to a flop)
``itx_data``              in    128   descriptor or residual beat (captured by flops)
``itx_ready``             out   1     unit accepts a beat (driven by a flop)
``lf_valid``              out   1     reconstructed beat is valid (driven by a flop)
``lf_data``               out   128   reconstructed beat (driven by flops)
``lf_ready``              in    1     loop filter accepts a beat (enables the output registers)
``ring_in``               in    40    ring frame from the upstream node, ``ring_clk`` domain
``ring_out``              out   40    ring frame to the downstream node (driven by flops)
``scan_en``               in    1     scan shift enable, static outside test
``test_mode``             in    1     test mode, static outside test
``scan_in``               in    16    scan chain inputs
``scan_out``              out   16    scan chain outputs
========================= ===== ===== =========================================================

Input beats
-----------

A TU arrives as one descriptor beat followed by its residual beats. Bit 127 tells the two apart
(1 for a descriptor). A TU of side S has S*S/8 residual beats, and they follow the descriptor
with no other TU's beats in between. Gaps (``itx_valid`` low) are allowed anywhere.

Descriptor beat:

=========== ========================================================================
Bits        Field
=========== ========================================================================
127         1 (descriptor)
126         end of picture: this is the last TU of the picture
125:124     plane: 0 luma, 1 Cb, 2 Cr (3 is not allowed)
123:122     size code: TU side is 4 << code (4, 8, 16, 32), TUs are square
121:115     mode: 0 planar, 1 DC, 2 to 66 angular (67 to 127 not allowed)
114:102     x of the top-left sample, in samples of the plane
101:89      y of the top-left sample, in samples of the plane
88          left neighbor available (column x-1, rows y to y+S-1)
87          above neighbor available (row y-1, columns x to x+S-1)
86          above-left sample available (x-1, y-1)
85          above-right available (row y-1, columns x+S to x+2S-1)
84          below-left available (column x-1, rows y+S to y+2S-1)
83:0        zero
=========== ========================================================================

The producer sends TUs in decoding order: CTUs in raster order, quadtree z-order inside a CTU, and
for each coding unit the luma TUs followed by the Cb and then the Cr TUs. x and y are multiples
of S, and the TU lies inside the picture.

The flags are the codec's availability: a flag is set exactly where every sample it names is
inside the picture, belongs to a TU sent earlier and lies in the TU's own slice and tile. Slices
and tiles start on CTU boundaries, and every sample of a picture belongs to a TU. A partly
available above-right or below-left is sent as unavailable.

Residual beat: bits 95:0 hold eight signed 12-bit residuals r0 to r7, r\ *i* at bits 12\ *i*\ +11:12\ *i*.
Bits 127:96 are zero. For S of 8 or more, beat k holds row k / (S/8), columns 8 (k mod (S/8)) to
8 (k mod (S/8)) + 7, left to right. For S = 4, beat k holds rows 2k (r0 to r3) and 2k+1 (r4 to r7).

Output beats
------------

Each ``lf_data`` beat carries eight reconstructed 10-bit samples with their position.

=========== ========================================================================
Bits        Field
=========== ========================================================================
79:0        samples s0 to s7, s\ *i* at bits 10\ *i*\ +9:10\ *i*
92:80       x of s0
105:93      y of s0
107:106     plane
108         two rows: s0 to s3 are row y, columns x to x+3, and s4 to s7 are row y+1,
            columns x to x+3 (a TU of side 4). Otherwise s0 to s7 are row y, columns x to x+7.
127:109     zero
=========== ========================================================================

Every beat of a picture leaves before the first beat of the next picture. Inside a picture the order
is free. Beats of one TU leave in residual-beat order, but beats of different TUs, from different
pipes, interleave, and the loop filter places each beat by its position.

Flow control at the ports
-------------------------

``itx_ready`` is driven by a flop, gated by the core's synchronized reset, and never depends on
``itx_valid`` or ``itx_data`` in the same cycle. In a cycle it depends on the beats accepted up to
the edge before the previous one, on ``itx_ready`` in the previous cycle, on the power state and on
how the unit's own queue drains. ``rst_n`` passes a two-stage synchronizer, so the core's reset is
asserted from the second ``clk`` edge after ``rst_n`` falls and clears the logic at the third.
``itx_ready`` is low from that second edge until the pipes are ``ON`` again, so no beat is taken at
the third edge or later. It is also low while the power state is ``OFF`` or ``RESTORE``, and while
the input queue might not have room. The unit holds up to three beats that it has accepted and not
yet dispatched. While it dispatches every beat, ``itx_ready`` stays high and a beat can be accepted
at every edge. When dispatch stops, at most three more beats are accepted.

An off request reaches the power state at the first ``clk`` edge after ``POWER`` bit 0 has loaded as
0. From that edge on, ``itx_ready`` follows the ``DRAIN`` rule: it is high only while the open
picture still has a beat to come after the beat that may be accepted at the coming edge (one is
counted whenever ``itx_ready`` was high in the cycle before). So no beat is taken after the last
residual of the end-of-picture TU until the pipes are ``ON`` again, no descriptor is taken once the
picture has closed, and while the picture's last beat is the next one, ``itx_ready`` is high at most
every second cycle. Once the unit's queue has emptied it is high exactly every second cycle until
that beat is taken, so an off request never stops a picture half taken. A beat offered while
``itx_ready`` is low is not taken and must be held. ``lf_valid`` is low from the third ``clk``
edge after ``rst_n`` falls and in ``OFF``. A beat on ``lf_data`` is held until ``lf_ready`` takes it.
``lf_ready`` may stay low for any time, and the unit then stops taking input once its buffers are full.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Every node registers the incoming frame and
passes it on one cycle later, so this unit adds one cycle of latency.

=========== ========================================================================
Bits        Field
=========== ========================================================================
39          frame valid
38:35       hop count
34:33       status: 0 request, 1 done, 2 retry, 3 unclaimed
32          write (1) or read (0)
31:24       register address
23:0        data: write data, or read data in a done reply
=========== ========================================================================

A valid frame leaves with its hop count decremented modulo 16. The node claims a frame that
arrives valid, with status 0 and hop count 0. A claimed read leaves with status 1 and the register
in the data field. A write leaves with its data field unchanged. A claimed write to a ring-domain
register leaves with status 1. A claimed write to
a core-domain register leaves with status 1 and is carried across to the core, or with status 2
(retry) and no effect while the core domain is in reset or the previous core write is not yet
acknowledged. While ``ring_rst_n`` is asserted the node still forwards every frame, and a frame
that it would claim leaves with status 3 (unclaimed), its hop count decremented like every valid
frame's and its other fields unchanged. A frame registered at the first two ``ring_clk`` edges
after ``ring_rst_n`` falls may still be claimed. An invalid
frame passes unchanged. The forwarding registers have no reset, so ``ring_out`` follows
``ring_in`` one cycle later from the first ``ring_clk`` edge on, in reset or not.

Registers
---------

=========== =============== ======= ======== ===============================================
Address     Name            Domain  Access   Fields
=========== =============== ======= ======== ===============================================
0x00        ``ID``          ring    RO       23:0 = 0x495052
0x01        ``POWER``       core    RW       0 = on request (1 on, 0 off)
0x02        ``STATUS``      ring    RO       1:0 power state (Gray), 2 core in reset,
                                             3 core write pending
0x03        ``CTU_SIZE``    core    RW       1:0 CTU size code: 0 is 32, 1 is 64, 2 is 128
0x04        ``PIC_WIDTH``   core    RW       12:0 picture width in luma samples (0 is 8192)
0x05        ``PIC_HEIGHT``  core    RW       12:0 picture height in luma samples
=========== =============== ======= ======== ===============================================

Reads of other addresses return 0 with status 1, and writes to them are claimed and ignored.
Bits outside a register's fields read 0, and writes to them are ignored.
The core-domain registers reset to 0 with ``rst_n``. The ring keeps a copy of each for reads,
which is updated when the core acknowledges the write, cleared while the core is in reset, and
cleared by ``ring_rst_n``. After a ring reset alone a read of a core register therefore returns 0
until it is written again, although the core still holds its value. A claimed write is loaded into
the core register within three ``clk`` edges of the toggle reaching the core, or, if the core is in
reset then, in the first cycle after its reset. ``STATUS`` bit 3 reads 1 in frames registered at the
first three ``ring_clk`` edges after the claim and 0 from the fourth, from which a read returns the
new value. A write held over a core reset keeps bit 3 set until about three ``ring_clk`` cycles
after the reset ends.

The power state in ``STATUS`` is Gray-coded: ``ON`` 0, ``DRAIN`` 1, ``OFF`` 3, ``RESTORE`` 2.
``CTU_SIZE``, ``PIC_WIDTH`` and ``PIC_HEIGHT`` must be written while the pipes are ``OFF`` or no
picture is in flight. A picture is in flight from its first accepted descriptor until its last
output beat has been taken. Widths of up to 7680 are supported at CTU 32, and up to 8192 at CTU 64 and 128.
Both picture dimensions must be multiples of 8.

Power states
------------

The power controller steps through ``ON``, ``DRAIN``, ``OFF`` and ``RESTORE`` in that order.

=========== =========== =========== =========== ===================================================
State       Clamps      Pipe reset  Pipe clock  Left when
=========== =========== =========== =========== ===================================================
``OFF``     engaged     asserted    stopped     ``POWER`` bit 0 is 1 (the pipes take the reset
                                                    in ``RESTORE``, when their clock runs)
``RESTORE`` engaged     16 cycles   running     the reset has been released for one cycle
``ON``      released    released    running     ``POWER`` bit 0 is 0
``DRAIN``   released    released    running     no picture open, pipes idle, matrix and output empty
=========== =========== =========== =========== ===================================================

The clamp release steps along the spine one pipe a cycle, ``u_pipe0`` first, so the clamps of all six
pipes are released within six cycles of the end of ``RESTORE`` and engaged within six cycles of the
start of ``OFF``. After ``rst_n`` the state is ``OFF``. A picture is open from its first accepted descriptor until its
end-of-picture descriptor and residuals have been accepted. In ``DRAIN`` the unit keeps taking
beats while a picture is open and takes no new descriptor once it has closed, so an off request
takes effect at the next picture boundary. Software writes ``POWER`` to 0, polls ``STATUS`` until it
reads ``OFF`` and may then remove ``VDD_PIPE``. To restore, it applies ``VDD_PIPE``, writes ``POWER`` to
1 and polls until ``ON``. The line buffer is lost in ``OFF``, so the next picture starts from an
empty above row.

Resets
------

======================= ===================================================================
Reset                   Effect
======================= ===================================================================
``rst_n``               Clears the whole ``clk`` domain: the input and output buffers, the
                        matrix, the dispatcher, the crossbar, the merge chain and the core
                        registers. The power state goes to ``OFF``, which resets and clamps the
                        pipes. TUs in flight are lost, and so are beats accepted at the first
                        two ``clk`` edges after ``rst_n`` falls, before ``itx_ready`` is low.
                        The ring keeps running and answers ``STATUS`` with bit 2 set. Core
                        writes that arrive once bit 2 is set get status 2. A core write
                        claimed before, while the reset crosses into the ring, gets status 1
                        and is loaded in the first cycle after the reset.
``ring_rst_n``          Clears the ring node's claim logic and its copies of the core
                        registers. Frames keep passing (see above). Core traffic, the power
                        state and the core registers are untouched, and a core write in flight
                        completes.
pipe reset              Driven by the power controller in ``OFF`` and for the first 16 cycles
                        of ``RESTORE``. It clears the pipes' queues, horizons and line buffers'
                        staging. It never happens in ``ON``.
======================= ===================================================================

An access in the first cycle after a reset ends is served. The core takes an input beat in the
first cycle after ``rst_n`` is released only if the pipes are ``ON``, so after ``rst_n`` the first
possible input beat follows a ``RESTORE``. The ring node claims frames from the first ``ring_clk``
edge after its synchronized reset is released.

Where requests meet
-------------------

======================================================= ===========================================
Case                                                    Outcome
======================================================= ===========================================
Two pipes send edge beats in one cycle                  The crossbar takes one, by round-robin
                                                        grant; the other waits. Both reach every
                                                        pipe, in grant order.
A fetch and a TU edge on one horizon word               Cannot happen: the fetch waits for every
                                                        matrix entry of the previous CTU, and the
                                                        CTU's top-row TUs wait for the fetch.
Two edge beats for one horizon word                     Applied in broadcast order. A later writer
                                                        always depends on the earlier, so this is
                                                        decoding order.
A broadcast last beat while its consumer's descriptor   The consumer's wait-mask bit is cleared in
is in flight                                            the dispatcher, on the TU bus and in the
                                                        pipe queue alike, so the consumer starts.
A ring write meets a core reset                         Status 2 (retry), no effect, once
                                                        ``STATUS`` bit 2 is set. A write claimed
                                                        before is loaded by the core, before its
                                                        reset acts (and then cleared with the
                                                        registers) or in the first cycle after it.
A ring write while the previous one is pending          Status 2 (retry), no effect.
Output beats of different TUs                           Free within a picture, since each carries
                                                        its position. Every beat of a picture leaves
                                                        before the next picture's first.
``itx`` beat in the cycle the power state leaves        Taken only if ``itx_ready`` was high at that
``ON`` for ``DRAIN``                                    edge. If no picture was open, that beat
                                                        opens one, ``itx_ready`` is low for the next
                                                        cycle, and the picture is then taken to its
                                                        end.
======================================================= ===========================================

Partition ports
---------------

Every port of ``ipr_pipe`` is registered inside the partition.

========================= ===== ===== =========================================================
Port                      Dir   Width Description
========================= ===== ===== =========================================================
``clk``                   in    1     core clock, gated at the top in ``OFF``
``rst_n``                 in    1     synchronous reset from the power controller
``pipe_id``               in    3     position 0 to 5, selects the owned CTU columns
``cfg_ctu_size``          in    2     as ``CTU_SIZE``
``cfg_pic_width``         in    13    as ``PIC_WIDTH``
``cfg_pic_height``        in    13    as ``PIC_HEIGHT``
``tu_valid``              in    1     TU bus beat for this pipe
``tu_data``               in    128   TU bus beat (shared by all pipes)
``tu_ready``              out   1     the pipe can take TU bus beats
``edge_in_valid``         in    1     broadcast edge beat
``edge_in_data``          in    127   broadcast edge beat
``edge_in_ready``         out   1     the pipe can take broadcast beats
``edge_out_valid``        out   1     this pipe's edge beat
``edge_out_data``         out   127   this pipe's edge beat
``edge_out_ready``        in    1     the crossbar can take an edge beat from this pipe
``rec_valid``             out   1     reconstructed beat
``rec_data``              out   128   reconstructed beat, as ``lf_data``
``rec_ready``             in    1     the merge chain can take a beat from this pipe
``idle``                  out   1     no TU or fetch queued or in flight, and no beat held
``scan_en``               in    1     scan shift enable
``test_mode``             in    1     test mode
``scan_in``               in    2     scan chain inputs
``scan_out``              out   2     scan chain outputs
========================= ===== ===== =========================================================

The configuration inputs are static while the pipe is not idle.

The partition's valid/ready pairs cross the spine between registers at both ends, so they use two
rules in place of the same-cycle handshake of the top-level ports.

* Early ready, for ``tu_*`` and ``edge_in_*`` (the pipe receives): a sender may start a beat in any
  cycle in which the ready it last registered is high, and every beat that reaches the pipe is taken.
  Six beats may reach the pipe after ready falls, which covers a sender that registers ready through
  three flops and sends its beats through three. On ``tu_*`` the pipe lowers ready while it still
  has room for those six and for the beat that reaches it at the falling edge. On ``edge_in_*`` it
  keeps room for five and the beat at the edge, and writes a beat out at least every second cycle.
* Hold until taken, for ``edge_out_*`` and ``rec_*`` (the pipe sends): the pipe holds valid and data
  stable until it sees ready high for one cycle, which means that the beat has been taken. It shows
  its next beat (or drops valid) in the cycle after it registers that pulse. The receiver takes
  nothing more from the same pipe in the two cycles after its pulse, because the pipe's next beat
  appears on its output register in the third.

TU bus beat (``tu_data``), told apart by bits 127:126:

=========== ================================ ================================ ================
Bits        Descriptor (2'b10)               Fetch command (2'b11)            Residual (2'b00)
=========== ================================ ================================ ================
125         end of picture                   zero                             zero
124:123     plane                            zero                             zero
122:121     size code                        zero                             zero
120:114     mode                             zero                             zero
113:101     x                                zero                             zero
100:88      y                                zero                             zero
87:83       availability: left, above,       zero                             zero
            above-left, above-right,
            below-left (87 is left)
82:67       wait mask, one bit per entry     wait mask                        zero
66:63       matrix entry                     matrix entry                     zero
62:55       zero                             CTU column c to fetch            zero
54:47       zero                             CTU row r of the CTU that        zero
                                             needs it (the line buffer holds
                                             row r-1)
46          zero                             corners valid                    zero
45:0        zero                             zero                             zero
95:0        (residual beat only)                                              residuals as at
                                                                              ``itx_data``
=========== ================================ ================================ ================

A descriptor that reaches the pipe in the cycle in which the last beat of an entry in its mask
arrives has that bit cleared by the pipe.

Edge beat (``edge_out_data`` and ``edge_in_data``):

=========== ========================================================================
Bits        Field
=========== ========================================================================
79:0        samples s0 to s7, 10 bits each
89:80       corner: the sample left of s0 in the same row (bottom-row beats)
90          0 bottom-row run (row y, columns x to x+7), 1 right-column run
            (column x, rows y to y+7)
91          half beat: only s0 to s3 are valid (a TU of side 4)
92          corner valid
94:93       plane
107:95      x
120:108     y
121         last beat of this matrix entry
125:122     matrix entry
126         fetch beat (a row from the line buffer)
=========== ========================================================================

A pipe sends the edge beats of its TUs and fetches in the order in which they reached it.
A TU of side S sends its bottom row first, then its right column, in beats of eight samples
(one half beat each for S = 4). Its last right-column beat is marked last. The corner of a TU's
first bottom-row beat is the TU's own left reference sample at its last row (after substitution),
and the corner of each later bottom-row beat is s7 of the beat before. TU bottom-row beats have
the corner valid, right-column beats do not.
