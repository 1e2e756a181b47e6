Sandbar-SCCC interface
======================

``sccc_top`` receives channel LLRs on a 48-bit AXI4-Stream port, sends 32-bit decision words on another, and is controlled
over a byte-serial register ring in its own clock domain. Inside, four ``sccc_part`` copies exchange requests, responses,
boundary values and frame control with the top. Everything that the ports show is specified here, including the outcome,
or the freedom of order, wherever two requests meet on one address or resource.

Top-level ports
---------------

==================  =====  =====  ==========  ==============================================================
port                dir    bits   clock       function
==================  =====  =====  ==========  ==============================================================
clk                 in     1                  core clock, 120 MHz
rst_n               in     1      async       core reset, active low
ring_clk            in     1                  ring clock, 20 MHz, asynchronous to clk
ring_rst_n          in     1      async       ring reset, active low
ring_in_valid       in     1      ring_clk    byte valid from the previous node
ring_in_data        in     8      ring_clk    packet byte from the previous node
ring_out_valid      out    1      ring_clk    byte valid to the next node
ring_out_data       out    8      ring_clk    packet byte to the next node
llr_tdata           in     48     clk         one beat, 4 inner pairs of 2 LLRs
llr_tvalid          in     1      clk         beat valid
llr_tlast           in     1      clk         last beat of a frame (beat 511)
llr_tready          out    1      clk         beat accepted when high with llr_tvalid
dec_tdata           out    32     clk         decision word, bit i of word j is information bit 32j + i
dec_tvalid          out    1      clk         word valid
dec_tlast           out    1      clk         word 63 of a frame
dec_tready          in     1      clk         backpressure from the frame synchronizer
test_mode           in     1      static      scan test mode, bypasses the reset synchronizers
scan_en             in     1      clk         scan shift enable
scan_in             in     8      clk         scan chain inputs, one partition chain in each
scan_out            out    8      clk         scan chain outputs
==================  =====  =====  ==========  ==============================================================

Parameters are ``COLLISION_DEPTH`` (default 5, range 3 to 7, others refused at elaboration, see the specification, section
Queue bound and prefetch distance) and ``RING_NODE`` (default 4'h1).

LLR stream
~~~~~~~~~~

A frame is 512 beats. Beat b carries inner pairs 4b to 4b+3, pair q in bits 12q+11 to 12q, with the LLR of the even bit in the
low 6 bits of the pair. A beat transfers in a cycle in which llr_tvalid and llr_tready are both high, and the top sends it to
its partition in 2 cycles. A frame is received when its tlast is taken, and it is whole when that tlast is on beat 511.

llr_tready is low during core reset and bank clearing, from a BIST start until the banks are cleared after it, while a
partition's own BIST start is checked or its BIST runs (section Registers), from the cycle after a whole frame's tlast is
taken until that frame starts, and while the partition that takes the beat holds two beats that it has not yet written.

A frame whose tlast is not on beat 511 is discarded and counted in COUNTS[15:0] in the cycle after its tlast is taken,
whether or not its beats are still in the skid buffer. Beats after the 512th without tlast are accepted but never written,
and the next frame starts after the beat that carries tlast.

A BIST start discards a partly received frame (one whose tlast has not been taken, whatever its length) and counts it in
COUNTS[31:16]. Every beat in the skid buffer that does not belong to a whole frame is dropped too, and the beats of a short
frame whose tlast was taken are not counted again. A whole frame is kept, also when its last beats are still in the skid
buffer or not yet written into the partitions, and it is decoded and its decisions are sent before BIST starts. After BIST
the input expects beat 0 of a new frame, as after reset. If the source then sends the rest of the interrupted frame, its
tlast comes early and that frame is discarded and counted as malformed.

Decision stream
~~~~~~~~~~~~~~~

Each frame gives 64 words in window order, tlast on word 63. A word transfers in a cycle with dec_tvalid and dec_tready high.
dec_tvalid is low during core reset and bank clearing. The packer holds 8 words, and holding dec_tready low freezes the decode
pipeline once more than 4 of them are waiting. Results do not depend on the backpressure pattern.

Partition ports
---------------

Every partition port is registered inside the partition, and the top registers every partition port at its own end.
``fc_run`` and ``fc_adv`` gate the clocks of the whole decode pipeline. The ports that carry one word a window or less (LLR
writes, boundary values, decision words, statistics and the register port) send each word in chunks over consecutive cycles,
which brings a partition to 240 pins (see the specification, section Partition ports).

==================  =====  =====  ==============================================================
port                dir    bits   function
==================  =====  =====  ==============================================================
clk                 in     1      core clock
rst_n               in     1      core reset, synchronized by the top
test_mode           in     1      scan test mode
scan_en             in     1      scan shift enable
scan_in             in     2      scan chain inputs
scan_out            out    2      scan chain outputs (tied 0 in RTL, stitched by the flow)
part_id             in     2      window residue p, tied at the top
llrw_valid          in     1      LLR beat chunk valid
llrw_ready          out    1      credit, high for one cycle for every beat written into the LLR macro
llrw_data           in     28     LLR beat chunk
inr_valid           out    1      inner read of array A bank p
inr_addr            out    9      row
inr_tag             out    5      step[4:0]
inr_rvalid          in     1      inner response valid
inr_rtag            in     5      response tag
inr_rdata           in     16     response word
inw_valid           out    1      inner write to array B bank p
inw_addr            out    9      row
inw_data            out    16     word
otr_valid           out    1      outer read of array B
otr_step            out    11     outer step k, interleaved at the top
otr_rvalid          in     1      outer response valid
otr_rtag            in     5      response tag, step[4:0]
otr_raddr           in     11     word address pi(k), checked against the step only
otr_rdata           in     16     response word
otw_valid           out    1      outer write to array A
otw_addr            out    11     word address pi(k), computed from the step
otw_data            out    16     word
nii_valid           out    1      boundary value chunk valid
nii_data            out    12     boundary value chunk
nii_in_valid        in     1      boundary value chunk valid
nii_in_data         in     12     boundary value chunk
hd_valid            out    1      decision word chunk valid
hd_data             out    8      decision word chunk
fc_run              in     1      clock enable, registered in the partition (freeze when low)
fc_adv              in     1      advance one step
fc_start            in     1      frame start, with the advance for tau = -20
fc_parity           in     1      frame parity
fc_final            in     1      current iteration is final
fc_stat_valid       out    1      statistics chunk valid
fc_stat_data        out    5      statistics chunk
cfg_valid           in     1      register request chunk valid
cfg_data            in     8      register request chunk
cfg_rvalid          out    1      read data chunk valid
cfg_rdata           out    8      read data chunk
==================  =====  =====  ==============================================================

The partition has 240 signal pins: 151 on the ports kept at full width (clk, rst_n, test, scan, part_id, the four extrinsic
ports and the frame control inputs) and 89 on the narrowed ports.

Chunked transfers
~~~~~~~~~~~~~~~~~

A word is cut into chunks of the port's data width, least significant chunk first, and padded with zeros above its top bit.
Its chunks occupy consecutive cycles with the port's valid high in each, and the next word may follow in the cycle after the
last chunk. The receiver counts chunks from reset, so every word is sent whole. On the ports of the decode pipeline (``nii_``,
``nii_in_``, ``hd_``, ``fc_stat_``) the cycles are run cycles, and sender and receiver hold together while ``run`` is low. The LLR and
register ports run on every clk cycle.

=============  =========================================  ======  ==========================================================
port           word, most significant field first         chunks  timing
=============  =========================================  ======  ==========================================================
llrw_data      {data[47:0], address[7:0]}, 56 bits        2 x 28  A beat for partition p is sent only while the top holds a
                                                                  credit for p. The top starts with 2 credits per
                                                                  partition and spends one per beat, and each llrw_ready
                                                                  pulse returns one. A partition thus holds at most 2 beats.
nii_data,      {value[47:0], window[5:0], kind}, 55 bits  5 x 12  After forward step 31 the alpha pair of that window and
nii_in_data                                                       then the beta pair of the window whose backward pass ended
                                                                  in the same step, back to back, in the 10 run cycles
                                                                  after the step (5 when only one of them exists).
hd_data        {data[31:0], window[5:0]}, 38 bits         5 x 8   In the 5 run cycles after the step 3 steps after the
                                                                  window's last backward step (step 2 of the next slot),
                                                                  in the final iteration.
fc_stat_data   {sum[16:0], min[7:0]}, 25 bits             5 x 5   In the 5 run cycles after step 512i + 34.
cfg_data       {wdata[31:0], address[3:0], write},        5 x 8   One request at a time. The partition uses wdata bit 0 of a
               37 bits                                            write to register 0 and ignores the rest of wdata.
cfg_rdata      rdata[31:0]                                4 x 8   Chunk 0 comes 4 cycles after the last request chunk.
=============  =========================================  ======  ==========================================================

kind is 0 for an alpha pair (to window + 1) and 1 for a beta pair (to window - 1), and window is the destination window. The
value is {outer[23:0], inner[23:0]}. The top routes a word by the kind in its first chunk, alpha from partition p to p + 1 and
beta from p to p - 1, and passes each chunk on through one register, so a chunk leaves the top one run cycle after it arrived.
Every partition sends its alpha and its beta in the same run cycles, so a partition never receives two chunks in one cycle.
A partition drops a boundary value whose last chunk arrives while its step counter is outside the steps of a frame (tau < 0):
such a value is a frame's last beta, which no step uses, and it must not be written into the next frame's half.

A beat stays in the partition until the LLR macro port is free for it and its half is not the half being decoded, so a beat
of the next frame that arrives before the frame start has swapped the halves waits for the swap. The top regards a frame as
loaded when its last beat has been sent and every credit has come back, that is when every beat is in its LLR macro.

The register file sends a partition request only when the lane is idle (its answers are given in section Registers).

The LLR macro address is {half, l[3:0], beat[2:0]}. Bits 47:0 of a word hold one input beat. The spare bits 63:48 of words 0 to
2 of a window hold the alpha pair {A_out, A_in} (word 0 bits 15:0, word 1 bits 31:16, word 2 bits 47:32) and words 3 to 5 the
beta pair. Input writes are masked to bits 47:0 and boundary writes to bits 63:48.

Ring packets
------------

A packet is 7 bytes, one per ring_clk cycle with ring_in_valid high.

=====  ==============================================================
byte   content
=====  ==============================================================
0      {node[3:0], op[3:0]}, op 1 read, 2 write, answer op | 8
1      register address
2-5    data[31:0], least significant byte first
6      status, 0 in a request
=====  ==============================================================

A packet for another node, or with an op other than 1 and 2, leaves on ring_out unchanged 2 ring_clk cycles later. A packet
for this node is answered with op | 8, the same address, the read data in bytes 2 to 5 for a read (the request's data for a
write or a status 1 answer), and a status. A status 2 answer to a read carries data 0 for an unknown register, and undefined
data for a partition that did not answer. A packet whose bytes are not on consecutive cycles is dropped, and its bytes can
leave on ring_out as fragments shorter than 7 bytes, which every node drops. After a ring reset the node takes a header only
after it has seen ring_in_valid low for a cycle, sampled on an edge after the reset has ended (the third rising edge after
the release or later), so a header on the first edge after the reset is dropped.

======  ==============================================================
status  meaning
======  ==============================================================
0       done
1       core in reset, no access remains in effect
2       unknown register, or a partition that did not answer
3       refused: a partition BIST start in a block that is not idle
======  ==============================================================

Registers
---------

Addresses are 8 bits and data 32 bits. Writes to read-only registers are ignored and answered with status 0. Addresses not
listed answer status 2.

=========  ==========  ======  =============================================================================
address    name        access  fields
=========  ==========  ======  =============================================================================
0x00       ID          r       revision, see below
0x01       CTRL        rw      [3:0] max_iter (a write stores it clamped to 1..8, and CTRL reads back the
                               stored value), [7:4] min_iter, [15:8] threshold, [16] early_en; reset values
                               below
0x02       BIST        rw      write [0] start; read [0] busy, [1] done, [2] fail. busy is set from the
                               start, including the wait for the decoder and the packer to empty, until
                               done. done is set when the bank clearing after the test has ended, one cycle
                               before llr_tready rises.
0x03       STATUS0     r       [7:0] frame count, [11:8] iterations used, [12] early stop
0x04       STATUS1     r       [7:0] frame count, [15:8] min_mag
0x05       STATUS2     r       [7:0] frame count, [26:8] sum_mag
0x06       COUNTS      r       [15:0] malformed frames discarded, [31:16] partial frames discarded by BIST
                               start, each count wraps at its width
0x07       FRAMES      r       frames completed, the count wraps at its width
0x10-0x17  MISR        r       signatures of banks A0 to A3 and B0 to B3, both ports folded
0x20-0x2F  PART        rw      partition p register r at 0x20 + 4p + r, see below
=========  ==========  ======  =============================================================================

Releases 1.1 to 1.3 differ only in these reset values. Release 1.2 is ECO 1 of release 1.1, made in the metal layers alone,
so that a receiver that is never configured stops early by itself and software can tell the revisions apart. Releases 1.3
and 1.4 hold the same values in their RTL, so software reads them as release 1.2. Release 1.4 also differs from the earlier
ones in a partition's own BIST start (status 3), in llr_tready while a whole frame waits, in when COUNTS counts a short
frame and in the partition signatures read during BIST, as this description states them; no register tells release 1.4
from 1.3.

======================  ==============  ====================
register                release 1.1     releases 1.2 to 1.4
======================  ==============  ====================
ID                      32'h5CCC_0001   32'h5CCC_0002
CTRL after reset        32'h0000_0018   32'h0001_1828
  max_iter              8               8
  min_iter              1               2
  threshold             0               24
  early_en              0               1
partition register 4    32'h0001_000p   32'h0002_000p
======================  ==============  ====================

In partition register 4, p is the partition's part_id. A written CTRL acts the same in every revision.

A BIST start clears done and fail. fail then reads 0 until a macro's test ends with a fault, and its value is final once
done is set, so in a run in which no macro fails it reads 0 throughout.

STATUS0 to STATUS2 are one snapshot taken when a frame completes. The frame count in each is FRAMES[7:0] after the frame
completed, so the first frame after reset reads 1, and it lets a reader see that three reads belong to one frame.

=======  ======  ======================================================================================
offset   access  fields
=======  ======  ======================================================================================
0        rw      write [0] start the partition's own BIST; read [0] busy, [1] done, [2] fail of any macro,
                 [3] fail of the LLR macro, [4] of the inner alpha macro, [5] of the outer alpha macro
1        r       MISR signature of the LLR macro
2        r       MISR signature of the inner alpha macro
3        r       MISR signature of the outer alpha macro
=======  ======  ======================================================================================

Every signature reads 0 until offset 0 of its partition shows done, also after a start while the test runs.

A ring write of 1 to bit 0 of offset 0 (0x20 + 4p) starts partition p's own BIST, which runs only in an idle block: no frame
in decode, loaded or partly received (no beat of a frame taken since the last tlast), at least 16 run cycles since the
last frame's last step, so that none of its decision words and statistics is left in the partitions, no bank clearing, and
neither the top's BIST nor another partition's own BIST requested or running. The register file asks frame
control, which closes the LLR input (llr_tready low from the next cycle) and checks the block 2 cycles later, so that a beat
taken before the input closed is seen. If the block is idle, the write is answered with status 0 and the start goes to that
partition, whose offset 0 then reads busy until its test ends and then done. llr_tready stays low until the register file,
which polls that offset 0 with gaps of 31 cycles, has read it back as not busy. The LLR halves and the frame parity are
unchanged and the banks are not cleared, so the next frame loads and decodes as it would have without the BIST. Otherwise the
start is refused. The write is answered with status 3, nothing starts, offset 0 keeps its value, and llr_tready has been low
for at most 4 cycles.

Partition register 4 holds the version (16'h0001 in release 1.1, 16'h0002 in releases 1.2 to 1.4) in bits 31:16 and part_id
in bits 1:0. It is reached on the cfg port only, because the ring reaches offsets 0 to 3. The register file answers a ring
write of a partition register other than a BIST start after 7 cycles, when the request's 5 chunks have left, with status 0,
and a ring read when the partition's read data is complete at the top, or with status 2 when it has not arrived within 255
cycles.

Where requests meet
-------------------

=========================================================  =============================================================
case                                                       outcome
=========================================================  =============================================================
read and write of one extrinsic between the SISOs          The read returns the newest write whose T-cycle is at least
                                                           one cycle before the read's bank access (the value rule). A
                                                           write is seen by every read that leaves its partition in the
                                                           same cycle or later.
two writes of one word with one T-cycle                    The higher partition's write is the newer. It never happens
                                                           in decoding, since each word is written once per iteration.
two outer requests to one bank in one cycle                Both are enqueued in partition order and issue in that order,
                                                           one per cycle. The order of responses between banks is free,
                                                           and the tag and address identify them.
two outer responses for one partition in one cycle         Both enter the partition's return queue in bank order and
                                                           reach the partition one per cycle, in that order.
both ports of a bank in one cycle                          Port A and port B never both write. A same-row read and write
                                                           return the write data from the tracker and suppress the macro
                                                           read. Different rows proceed independently.
LLR macro port                                             Decode reads first, then boundary writes, then input writes.
                                                           A beat waits in the partition, and its credit comes back on
                                                           llrw_ready when it is written.
freeze (run low)                                           Every decode register holds. Results and run cycles per frame
                                                           are those without freeze.
core reset alone                                           The core, the partitions and the register file are reset. The
                                                           frame in decode and the loaded frame are lost. Ring packets for
                                                           this node get status 1 until the core is out of reset. Bank
                                                           clearing follows, then llr_tready rises.
ring reset alone                                           The ring node is reset and a packet in transit is lost. An
                                                           access already passed to the core completes, its answer is
                                                           dropped. Decoding goes on.
both resets                                                Both domains start from reset. The core ignores a request
                                                           until its synchronizer has filled and it has seen the
                                                           request low.
BIST start during traffic                                  The LLR input closes. A partial frame is discarded and
                                                           counted. The frame in decode and a frame received whole
                                                           behind it are both decoded and leave the packer, then BIST
                                                           runs. Further beats wait on llr_tready.
rest of an interrupted frame after BIST                    Taken as a new frame from beat 0. Its tlast comes early, so
                                                           it is discarded and counted as malformed.
core reset during BIST                                     BIST stops. Every macro enable falls with the reset, BIST_EN
                                                           on its third clk edge, so the macros are idle around the
                                                           change. Afterwards BIST, MISR and partition BIST registers
                                                           read 0 and BIST does not resume. Banks are cleared as after
                                                           any core reset.
BIST exit                                                  Banks are cleared and the beat counter is 0. The LLR halves
                                                           and the frame parity keep their values, as do CTRL and the
                                                           counters.
BIST start while BIST runs                                 Ignored.
partition BIST start                                       Runs in an idle block (section Registers). Refused with
                                                           status 3 while a frame is loaded, in decode or partly
                                                           received, within 16 run cycles of a frame's last step,
                                                           while the top's BIST runs, and while a partition's own
                                                           BIST is checked or runs.
BIST start during a partition's own BIST                   A top BIST start (write 1 to 0x02) while a partition's own
                                                           BIST is checked or runs sets BIST busy at once and clears
                                                           done and fail. It waits until that partition's BIST has
                                                           ended and then runs as usual.
ring packet while the node is busy                         The node is busy from the header of a request for it until
                                                           its answer's byte 5 is on ring_out. A packet that arrives in
                                                           that time is discarded without an answer, also when it is
                                                           for another node. The ring carries one packet at a time.
ring packet while the core is in reset                     Answered with status 1. A request that the reset meets while
                                                           the node waits for the core is answered with status 1 too.
CTRL written during a frame                                Takes effect at the next frame start.
=========================================================  =============================================================

Per-frame status is a snapshot, so a read during a frame sees the last completed frame.
