Sandbar-SCCC specification
==========================

Sandbar-SCCC decodes a serially concatenated convolutional code with frames of 2,048 information bits. It runs at 120 MHz on
IHP SG13G2 and decodes a frame of 8 iterations every 5,182 cycles at the default collision depth, against a budget of
5,400 cycles. Four identical SISO partitions (``sccc_part``, instances
``u_part0`` to ``u_part3``) each run an inner and an outer max-log SISO at one trellis step per cycle. The top level
(``sccc_top``) holds the extrinsic memory in eight two-port banks, the interleaver, the crossbar with its collision queues, the
read-after-write tracker, frame control, the LLR input, the output packer, the control ring and the BIST of its banks. The
partitions advance in lockstep from one advance signal of frame control, so the decoder's results depend only on the frame
and the ring settings, and the reference model follows the schedule cycle by cycle.

Ports, packets and registers are specified in the interface description. This document gives the function, the schedule, the
memory ordering rules and the physical plan.

Code
----

A frame holds K = 2048 information bits u[0] to u[2047].

The outer code is the 4-state rate-1/2 feedforward code with generators 7 and 5 (octal), tail-biting. At outer step k the state
is (m1, m2) = (u[k-1], u[k-2]) with index 2*m1 + m2, and step 0 starts in (u[2047], u[2046]). The coded pair is
c0 = u ^ m1 ^ m2 and c1 = u ^ m2, and the next state is (u, m1).

The pair-wise interleaver places outer pair k at inner pair position a = pi(k) = (P*k + D[k mod 128]) mod 2048 with P = 1057.
The inner bit sequence is x[2a] = c0[k] and x[2a+1] = c1[k].

The dither table D is drawn from the linear congruential generator x(n+1) = (1103515245*x(n) + 12345) mod 2^31 with x(0) = 1,
where every draw returns the new x. A permutation sigma of 0 to 127 starts as the identity, and for i = 127 down to 1 the
entries i and j = (draw >> 16) mod (i+1) are swapped. Then, for r = 0 to 127 in order, h = (draw >> 16) & 15 and
D[r] = ((sigma[r] - P*r) mod 128) + 128*h. Because (P*r + D[r]) mod 128 = sigma[r], pi is a permutation of 0 to 2047. The
table is not fitted to the bank mapping, because the link fixes the interleaver and the decoder must tolerate its collisions.
The RTL package ``sccc_dither_pkg`` is generated from this rule by the reference model's generator.

The inner code is the rate-1 recursive code 1/(1+D+D^2) over x[0] to x[4095]: s[n] = x[n] ^ s[n-1] ^ s[n-2] and y[n] = s[n],
starting from s[-1] = s[-2] = 0 with a free end. The state at bit n is (s[n-1], s[n-2]) with index 2*s[n-1] + s[n-2]. The inner
SISO works in radix 4, so inner step j takes x[2j], x[2j+1] and y[2j], y[2j+1] in one of 16 transitions. Both SISOs therefore
have 2,048 steps per iteration.

Channel values and quantization
-------------------------------

Every inner output bit y[n] has one 6-bit two's complement channel LLR Lc[n], positive for bit 0 (BPSK maps 0 to +1 and 1 to
-1). The test frames use Lc = clamp(round(8*r), -31, +31) for a received symbol r, with halves rounded away from zero, so a
noise-free symbol gives +8 or -8. The decoder is max-log, so the scale matters only through the clamps.

Arithmetic
----------

All arithmetic is bit-exact between the reference model and the RTL.

A bit with hypothesised value v and LLR L contributes -L when v = 1 and 0 otherwise. An inner branch metric adds the
contributions of x0 and x1 with the a-priori values (La0, La1) read from array A at address j, and of y0 and y1 with Lc[2j] and
Lc[2j+1]. An outer branch metric adds those of c0 and c1 with the a-priori values (Lb0, Lb1) read from array B at address
pi(k). The information bit has no a-priori value.

State metrics (alpha and beta) are 8-bit signed. A new metric is the maximum over the incoming transitions of old metric plus
branch metric, and every state is then normalized to state 0 and saturated, m(s) = sat8(new(s) - new(0)) with sat8 to -128 and
+127, so m(0) is always 0. Beta takes the maximum over outgoing transitions. Equal metrics means all four states 0. The known
start of the inner trellis (inner window 0, alpha_0) is 0 for state 0 and -128 for states 1 to 3.

Outputs use alpha_s + gamma + beta_(s+1) in full precision. For a bit b, diff(b) is the maximum over transitions with b = 0
minus the maximum over transitions with b = 1.

Scaling and saturation
----------------------

An extrinsic value is e = diff(b) minus the bit's own a-priori value, scaled to floor(3*e/4) (an arithmetic shift of 3*e by
2) and clamped to -63 and +63, so it fits the 7-bit field. The inner SISO writes its extrinsics on x0 and x1 to array B at
address j, and the outer SISO writes those on c0 and c1 to array A at address pi(k). A word is
{flag1, ext1[6:0], flag0, ext0[6:0]}.

The outer information bit gives app = diff(u) in full precision. The decision is 1 when app < 0, and its magnitude is
mag = min(abs(app), 255).

Every extrinsic written in a frame carries the frame parity in both flags. A reader takes a half word as 0 when its flag
differs from the current parity. Bank clearing writes 16'h0000. The parity register is 0 after reset only and toggles at
every frame start, so the first frame after reset has parity 1. The flag test is sound because every iteration writes all
2,048 words of both arrays, so a word read in frame n was last written in frame n or n-1 and never in n-2. The message model
fails when a frame may end without writing every word.

Windows and schedule
--------------------

Both SISOs cut the frame into 64 windows of 32 steps, window w covering steps 32w to 32w+31. Window w belongs to partition
p = w mod 4 as its local window l = w >> 2.

Frame control counts advance steps tau from -R to tau_end with R = 20. For tau >= 0 the slot is sigma = tau >> 5 and the step
within it s = tau & 31. Iteration i (from 1) covers slots 16(i-1) to 16(i-1)+15, and a frame of I iterations has 16I + 1 slots.
In slot sigma < 16I partition p runs the forward pass of both SISOs on window w = 4*(sigma mod 16) + p, step s. In slot
1 <= sigma <= 16I it runs the backward pass and outputs of the previous slot's window, step 31 - s. A window costs 32 steps
per SISO and an iteration 512 steps.

Requests and results of step tau leave the partition one cycle after the step executes. On the narrowed ports (boundary
values, decision words, statistics) that is the first of the word's chunks, and the rest follow in the next run cycles
(see Partition ports).

* The inner and the outer read fetch the a-priori values of forward step tau + R, while 0 <= tau + R < 512I.
* The inner and the outer write carry the extrinsics of the backward step executed at tau - 3.
* A window's 32-bit decision word leaves 3 steps after the window's last backward step (step 0), in the final iteration only.
* The minimum and the sum of mag over the partition's 512 outer steps of iteration i leave at step 512i + 34.

The last write leaves at tau_end = 512I + 34, so a frame has 512I + 55 advance steps.

Boundary values
---------------

A boundary value is three 8-bit metrics of states 1 to 3 (24 bits, state 1 in the low byte). A_in(w,i) and A_out(w,i) are the
inner and outer alpha_32 of window w in iteration i, and B_in(w,i) and B_out(w,i) the inner and outer beta_0.

In iteration 1 every boundary starts from equal metrics, except inner alpha_0 of window 0, which is the known start. From
iteration 2 on the values are taken from the previous iteration:

=====================  ==================================  ==================================================
boundary               window                              value in iteration i >= 2
=====================  ==================================  ==================================================
inner alpha_0          w >= 1                              A_in(w-1, i-1)
inner alpha_0          w = 0                               known start
inner beta_32          w <= 62                             B_in(w+1, i-1)
inner beta_32          w = 63                              equal metrics
outer alpha_0          w >= 1                              A_out(w-1, i-1)
outer alpha_0          w = 0                               A_out(63, i-2) for i >= 3, equal metrics for i = 2
outer beta_32          w <= 62                             B_out(w+1, i-1)
outer beta_32          w = 63                              B_out(0, i), from the same iteration
=====================  ==================================  ==================================================

The choice between stored value and equal metrics depends on the iteration count only, never on what the memory holds. The
outer alpha of window 63 ends at the last step of an iteration, when window 0 already needs its next value, so the wrap takes
the value of two iterations back.

At the end of a window's forward pass its partition sends {A_out, A_in} of window w towards window w+1 (kind alpha), and at the
end of its backward pass {B_out, B_in} towards window w-1 (kind beta). Both passes end at step 31 of a slot, and the partition
sends the alpha and then the beta on its boundary lane in 5 chunks each. The top passes alpha from partition p to p+1 and beta
from p to p-1 (mod 4) through one register in run cycles. A value produced in the step executed in run cycle c is complete in
the receiver's input register in cycle c + 7, or c + 12 for a beta sent behind an alpha. The receiver writes the value into the
spare bits of its LLR macro, in the half being decoded. It drops a value that completes while its step counter is outside a
frame's steps (tau < 0). Only a frame's last beta can arrive that late, no step uses it, and it must not land in the next
frame's half.

A value is read during the slot before the one that uses it. A value produced in slot sigma is used at the latest in slot
sigma + 16 (alpha) and at the earliest in slot sigma + 15 (beta of window 4l+3, whose producer window 4l+4 is one local window
further on, and the outer beta wrap from window 0 to window 63). At 15 slots the value is produced 449 steps before the first
step of the slot that uses it, 480 steps between the two slot starts, and it is read 417 steps after it is produced. The
transfer takes at most 12 run cycles and the three writes into the LLR macro a few more, so the value is stored at least
about 400 steps before it is read. A newer value for the same window is produced at the end of the read slot at the earliest
and lands at least 7 cycles into the next slot, so a read never sees half of each. Because the partitions advance in lockstep
these margins are in steps and never shrink. The partition asserts that every stored value that a window uses (by the
iteration count) was written after the read of the value before it, so that it arrived in time (design review, R2), that a
stored value has been read before the next value for the same window replaces it, and that a received value never arrives
before the one before it of the same kind is stored.

Extrinsic memory
----------------

Array A holds the outer extrinsics (written by the outer SISOs, read by the inner SISOs) and array B the inner extrinsics
(written by the inner SISOs, read by the outer SISOs). Both are stored in inner order at address a, with bank a[6:5] and row
{a[10:7], a[4:0]}. Each array is four RM_IHPSG13_2P_512x16_c2_bm_bist macros. Port A of bank p serves the inner SISO of
partition p, and port B serves the crossbar.

=========================  =========  ==========  =============================================
request                    array      port        path
=========================  =========  ==========  =============================================
inner read                 A bank p   A           fixed latency, no queue
inner write                B bank p   A           fixed latency, no queue
outer read                 B          B           read queue RQ[bank] of Q entries
outer write                A          B           write queue WQ[bank] of Q entries
=========================  =========  ==========  =============================================

Q is the parameter ``COLLISION_DEPTH`` (default 5). Requests that reach one queue in one cycle are enqueued in partition order
0 to 3. A queue issues its head to port B in every run cycle in which it is non-empty at the start of the cycle. During
decoding each port of a bank either only reads or only writes, so the two ports of a bank never write in one cycle.

Every request reaches the compare stage T exactly 3 cycles after it leaves its partition (top input register, interleaver
register, T register), for every partition and every kind. This is the request's T-cycle. Outer requests are enqueued at the
end of their T-cycle, inner requests access their bank in their T-cycle + 1, and an outer read accesses its bank in the cycle
it issues, at T-cycle + 1 or later.

The value rule
~~~~~~~~~~~~~~

A read that accesses its bank in cycle m returns, for each word, the data of the newest write to the same address whose
T-cycle is m - 1 or earlier. The newest write is the one with the latest T-cycle, and within one T-cycle the one from the higher
partition. The tracker implements the rule with two bypasses and no stall:

* An inner read takes the newest matching entry of the write queue of its bank, the issuing head included.
* An outer read compares its row, in the cycle it issues, with the inner write on port A of that bank in the same cycle. On a
  match it takes the write data and the macro read is suppressed, because the macro leaves a read and a write of one row in
  one cycle undefined.

An inner write with T-cycle m - 2 or earlier is already in the bank, and one with T-cycle m - 1 is the write on the other port
in cycle m. An outer write is either in the queue or already written. Nothing else is in flight, so the compare at T that the
architecture describes reduces to these two bypasses.

The macro's read data in cycle m is registered at the end of m + 1, passes the return crossbar register and the top output
register, and is at the partition's input port in m + 3. A response carries the tag step[4:0] and the data, and an outer
response also the word address pi(step). Outer responses for one partition that leave two or more banks in one cycle are
placed in that partition's return queue (Q entries, the output register being its head) in bank order and leave one per
cycle, so an outer response can wait up to Q - 1 further cycles on its way back.

Latencies
~~~~~~~~~

A read that leaves its partition in cycle x has T-cycle x + 3 and, without waiting, accesses its bank in x + 4. Its response is
at the partition's input port in x + 7 and in the input register in x + 8, which meets the requirement of 8 cycles. The RTL
asserts that an inner response arrives exactly 7 run cycles after its read left, and an outer response between 7 and
7 + 2(Q - 1) run cycles after, and exactly 7 when it waited neither in its bank queue nor in its return queue.

A write that leaves in cycle x_w is seen by a read leaving in x_r when x_w + 3 <= (x_r + 4) - 1, that is when x_r >= x_w. The
extrinsic is computed at backward step tau - 3 and leaves one cycle after step tau, 4 cycles after it left the SISO. A write
is therefore readable by every read that leaves its SISO 4 cycles later or after, as required.

Lockstep advance and collision stalls
-------------------------------------

Frame control computes the advance signal ``adv`` in every run cycle t. It is registered in the top and again in each
partition (``adv_r``), so step tau executes in t + 2, its requests leave in t + 3 and have T-cycle t + 6.

For each of the 8 queues frame control keeps a virtual counter vcnt (0 to Q) that equals the occupancy the real queue will have
6 cycles later. The bank of a request depends only on the partition and the step within the window, bank(p, s) = pi(32p +
s)[6:5], because P*128n does not touch bits 6:5. The outer read of step tau goes to bank(p, (tau+R) mod 32) and the outer write
to bank(p, 31 - ((tau-3) mod 32)). Let new_b be the number of requests that step tau sends to queue b.

* adv(t) = frame active, and vcnt - (vcnt > 0) + new_b <= Q for every queue b.
* vcnt(t+1) = vcnt(t) - (vcnt(t) > 0) + new_b when adv(t), otherwise without new_b.

A stalled step is retried in the next cycle with the same new_b, and the queues go on draining.

Queue bound and prefetch distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because vcnt is exact, no queue ever holds more than Q entries and a read waits at most Q - 1 cycles in its bank queue, and
at most Q - 1 more in its return queue. A read issued at step tau (executed in cycle c) leaves in c + 1 and is then in the
partition's input register by c + 9 + 2(Q - 1) = c + 7 + 2Q. It must be there one cycle before step tau + R executes, which
is c + R at the earliest, so 2Q + 8 <= R. With R = 20 the bound holds up to Q = 6 and leaves 2 cycles at the default Q = 5.
It adds the longest wait in both queues, which need not meet in one read. Which reads wait, and how long, depends only on the
bank tables bank(p, s), never on the data, and every frame of I iterations repeats the same pattern (freeze cycles only
pause it), so the runs of the testbench see every case of a depth. The partition asserts that the a-priori pair of every
forward step is present when the step executes. The testbench cannot set the depth, so its ten runs were made with the top's
default set to each depth and with the test vectors that ``model/gen_cases.py --depth`` writes for it. They pass at depths 3,
4, 5, 6 and 7, with the frame periods of the table below, and the latest outer response is written into the reorder buffer
5, 4 and 3 cycles before the step that uses it at depths 5, 6 and 7. At depth 8 the assertion fails in every run, because a
response of partition 1 arrives after its step. The RTL therefore refuses depths above 7 at elaboration. The reference model,
which does not model the return queue, reports a smallest slack of 8 cycles at Q = 5 and of 4 cycles at Q = 8.

A step can advance only if new_b <= Q for every queue, since vcnt drains to 0 and then needs 0 + new_b <= Q. With the dither
table above, 7 of the 32 step offsets send 3 reads to one bank (and likewise 3 writes), so Q must be at least 3. At Q = 2 the
decoder never advances past such a step. The tracker model shows this with three partitions at depth 2, and the RTL refuses
that depth at elaboration. The RTL serves depths 3 to 7.

Frame length and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame starts from empty queues, so all frames of I iterations have the same advance pattern. A frame takes 512I + 55
advance steps plus its stall cycles, and the next frame can start Q cycles after its last advance decision, when every vcnt is
0 again. At 8 iterations the 5,400-cycle budget leaves 5,400 - 4,151 = 1,249 cycles for stalls. The rule above gives:

====  ====================  ====================  ===================  ==================
Q     run cycles, I = 1     run cycles, I = 8     stalls, I = 8        frame period, I = 8
====  ====================  ====================  ===================  ==================
3     831                   6,207                 2,056                6,210
4     764                   5,692                 1,541                5,696
5     697                   5,177                 1,026                5,182
6     661                   4,917                 766                  4,923
7     629                   4,661                 510                  4,668
8     597                   4,405                 254                  4,413
====  ====================  ====================  ===================  ==================

The row for Q = 8 is the model's, for a depth that the RTL refuses. The reference model gives the same 697 and 5,177 run
cycles at Q = 5, and test=workload measures the frame periods of depths 3 to 7 in the table. The default depth of 5 is the smallest that meets the
budget, with a frame period of 5,182 cycles (47.4 Mb/s at 120 MHz), and Q = 4 gives 5,696 cycles (43.1 Mb/s). The stalls come
from the load itself: every queue receives one request per step on average and issues one per cycle, so each burst of 2 or 3
requests to one bank is paid for in cycles that the other queues cannot use.

Frame start
~~~~~~~~~~~

Frame control starts a frame (the advance decision for tau = -R, with ``fc_start``) when all 512 beats of the frame are written,
the previous frame has passed tau_end, every vcnt is 0, bank clearing is idle, and BIST has not gone past waiting for the
decoder to empty (see Memory BIST). The parity toggles and the active LLR half swaps at frame start.

Freeze
------

Output backpressure freezes the decode pipeline. ``run`` stops the clock of every decode register at the top and in every
partition: port registers, SISOs, buffers, sequencer, interleaver, queues, tracker, bank enables, read registers, return
path, boundary exchange, and the chunk senders and receivers of the boundary values, decision words and statistics. These registers sit behind clock gates (``sccc_clock_gate``) enabled by ``run``, the
partition's boundary sender and receiver behind gates of their own whose enable holds ``run`` (section Power), and the
partition's step pipeline (sequencer, SISOs, buffers and output tags) behind a second gate enabled by ``run`` and the
registered advance. The gates are also enabled while the core reset is asserted, so every register behind them takes its
reset even when the reset has no falling edge (at power-up in simulation). The advance counters and frame control stay on
the free clock and hold with ``run`` as a clock enable. Freeze cycles are invisible to the results: decisions, status and
the run cycles of a frame are the same with and without backpressure, and the model counts run cycles only.

The packer holds 8 decision words, one slot per window modulo 8, so partition p fills only slots p and p + 4. It requests a
freeze while more than 4 slots are full. The request is registered once in frame control (``fc_run``, which goes to the
partitions) and once more, in the top as ``run`` and in each partition's own run register, so the whole pipeline holds 2
cycles after the request, in the same cycle at both levels. A burst of decision words is at most 4 (one per partition, whose
last chunks reach the top in the same run cycle) and bursts are 32 run cycles apart, so the 4 free slots take the words
completed in those 2 cycles. The partition's advance
register holds while frozen, so no step is lost or repeated.

Early stop and final iteration
------------------------------

At frame start the top copies max_iter (clamped to 1 to 8), min_iter, threshold and early_en from CTRL, so a ring write takes
effect at the next frame. The statistics of iteration i arrive from all four partitions in the same cycle. The rule holds for
iteration i when early_en is set, i >= min_iter and the minimum of mag over the iteration is at least the threshold. Iteration
j is final when j = max_iter or the rule held for iteration j - 1. ``fc_final`` is a level for the current iteration.

The partitions latch ``fc_final`` at frame start for iteration 1 (final when max_iter = 1) and at step 512(j-1) + 64 for
iteration j >= 2. That step is the deciding step. The statistics of iteration j - 1 leave the partitions at step
512(j-1) + 34, 30 steps earlier, and the first decision word of iteration j (window 0, whose last backward step is
512(j-1) + 63) leaves at step 512(j-1) + 66, 2 steps after the verdict is latched. Decision words are built in every iteration
and released only in the final one, so no frame is buffered. The statistics reach the top in 5 chunks and are complete there 6
run cycles after their step executes, and the verdict is in the partitions' input register 4 run cycles later, at least 20 run
cycles before the deciding step executes. The partitions share one advance signal and never drift, so
these distances hold in every frame. Frame control asserts that the verdict of iteration j - 1 is present when the deciding
step advances. The last statistics of a frame arrive after the next frame may have started, so the verdict uses its own copy
of the settings, taken from the frame that produced the statistics.

The status of a frame holds the iterations used I, the early flag (set when the rule made the final iteration), and min_mag
and sum_mag of iteration I over all 2,048 magnitudes (sum in 19 bits).

Release 1.1 resets CTRL with early stop off (min_iter 1, threshold 0). Releases 1.2 and 1.3 reset it to early_en 1, min_iter 2 and
threshold 24, so that a receiver that is never configured stops early by itself. The threshold is the smallest value at
which early stop changes no decision of the reference model against 8 full iterations, at that threshold and every higher
one. The workload case lies at 3.0 dB, where the code begins to reach low error rates, so the study covers 1 dB either side
of it. ``eco/threshold_study.py`` reproduces the table and fails if a decision changes at the chosen value.

======  ====  ======  ===============================  =================================
Eb/N0   seed  frames  mean iterations at threshold 24  frames changed at threshold 23
======  ====  ======  ===============================  =================================
2.0 dB  31    1,000   8.000                            0
3.0 dB  32    1,000   8.000                            0
4.0 dB  33    1,000   7.832                            1 (2 decisions)
======  ====  ======  ===============================  =================================

At 200 frames a point the smallest such threshold was 10, but a frame outside that sample (4.0 dB, seed 13) changes a
decision at 10, so the study uses 1,000 frames a point.

LLR input and frames
--------------------

The LLR stream carries 512 beats of 48 bits per frame. Beat b holds inner pairs 4b to 4b+3 (pair q in bits 12q+11 to 12q, the
even bit's Lc in the low 6 bits) and goes to partition (b >> 3) & 3 at LLR address {load_half, b[8:5], b[2:0]}. A frame is
received when its tlast is taken. One whose tlast is not on beat 511 is then discarded and counted as malformed, beats past
the 512th are never written, and the stream restarts after that tlast. The LLR macro's active half swaps at every frame
start, and the first frame after reset loads half 0. A whole frame (tlast on beat 511) holds the load half from the cycle
after its tlast is taken until it starts. llr_tready is low in that time, and no beat is taken.

The input holds a two-entry skid buffer and sends one beat at a time, in 2 chunks, on the LLR lane that all partitions share.
A partition holds up to 2 beats and writes the oldest to the LLR macro in the next cycle in which decode reads and boundary
writes leave the port free and its half is not the half being decoded. For every beat written it returns a credit on
``llrw_ready``, and the top sends a partition a beat only while it holds one of that partition's 2 credits. A credit can be spent
again 7 cycles after its beat left the skid buffer at the earliest, so a frame loads into an idle decoder at about 3 cycles a
beat. The partition's decode
uses 24 of the 32 port cycles of a window (18 reads and 6 boundary writes, see the section Partition), which leaves 8 for
input writes. A frame counts as loaded when its last beat has been sent and every credit is back, that is when all 512 beats
are in the LLR macros. In test=workload a frame loads in 1,594 cycles into the idle decoder and in 2,507 cycles while the
previous frame decodes (without the wait for the load half), well inside the frame period.

The packer sends the decision words of windows 0 to 63 in order, with tlast on word 63. Bit i of word j is information bit
32j + i.

Partition
---------

A partition holds one step counter, which rests at tau = -R between frames and steps once per executed step. Everything in
this section is internal to the partition and shows at its ports only through the timing given above.

The a-priori values of both SISOs come back in reorder buffers of 24 entries. The entry of a step is its fetch position modulo
24, and a response finds its entry from its tag, because its step lies 1 to 20 steps behind the next fetch. The flag test is
applied as a response enters the buffer. The forward step takes its pair from the buffer and also writes it into a window
reversal buffer of 32 entries, from which the backward pass reads it in reverse order in the next slot. Even windows fill the
reversal buffer upwards and odd windows downwards. Both kinds of buffer are flip-flops.

The outer write address is computed again from the step with the dither table. The word address returned with an outer read
response is only checked against the step (an assertion), never used.

Each SISO keeps its forward metrics of a window in its alpha macro. Word k of a window is {alpha(2k+1), alpha(2k)} (48 of the
64 bits) and is written at forward step 2k+1 for k = 0 to 14. The window parity (slot parity) is an address bit, so the
forward pass of one window and the backward pass of the window before use separate halves. The last pair (steps 30 and 31)
stays in flip-flops, and the backward pass reads word k at step 28 - 2k.

The LLR macro is read in 18 of the 32 steps of a slot. Steps are numbered s within the slot:

=====================  ========================================================================================
step s                 read
=====================  ========================================================================================
1, 5, ..., 25          forward channel word, beat (s >> 2) + 1 of the forward window
29                     beat 0 of the next forward window, with alpha boundary word 0
2, 6                   words 1 and 2 of the next forward window, alpha boundary words 1 and 2
9, 13, 17              (forward reads of beats 3, 4 and 5) also bring beta boundary words 3, 4 and 5
3, 7, ..., 23          backward channel word, beat 5 - (s >> 2) of the backward window
27, 31                 beats 7 and 6 of the forward window, for the backward pass of the next slot
=====================  ========================================================================================

Received boundary values wait in two holding registers (one for alpha, one for beta) and are written in three 16-bit
writes each, in cycles without a decode read. Input beats take the cycles that remain. The alpha pair of a window and the beta
pair of the window before it are both taken at step 31 of the slot and sent one after the other on the boundary lane.

The final-iteration flag is latched from ``fc_final`` at frame start and at step 512(j-1) + 64 of every later iteration j.

Partition ports
---------------

A partition has 240 signal pins. Clock, reset, scan, part_id, the frame control inputs and the four extrinsic memory ports
(``inr_``, ``inw_``, ``otr_``, ``otw_``) keep their full width, 151 pins, because they carry a request or a response in nearly every cycle and
the read bound of 8 cycles and the write visibility of 4 rest on them. The ports that carry one word a window or less send it
in chunks over consecutive cycles, as the interface description gives:

============  ==========  =====  ======  ==============================  ====
port          word bits   chunk  chunks  words                           pins
============  ==========  =====  ======  ==============================  ====
``llrw_``     56          28     2       4 a window on average           30
``nii_``      55          12     5       2 a window                      13
``nii_in_``   55          12     5       2 a window                      13
``hd_``       38          8      5       1 a window, final iteration     9
``fc_stat_``  25          5      5       1 an iteration                  6
``cfg_`` in   37          8      5       1 a register access             9
``cfg_`` out  32          8      4       1 a register read               9
============  ==========  =====  ======  ==============================  ====

The reason is the track budget of the strip under the notch (section Floorplan, Track budget). Every net of u_part3, with those pins of
u_part2 that lie right of the notch's edge, crosses the strip at that edge on Metal3 and Metal5, which give about 560 tracks
there, about 330 of them usable at 70% after the power grid. At full width a partition had 457 pins, more than the strip
holds. The 240 pins of u_part3 use 44% of the strip's 536 tracks after the grid, and the track budget counts every other cut
too.

The narrowing moves no step of the schedule, so the frame period (5,182 run cycles at 8 iterations and depth 5), the read bound
and the write visibility are unchanged. Words reach their receivers later. A decision word is complete at the top 6 run cycles
after its step executes, 5 cycles later than with full-width ports, so the words on dec_tdata, the statistics, the verdict and
the status snapshot all come 5 cycles later in the schedule. An LLR beat takes 2 cycles on its lane and a frame counts as loaded
only when every beat is in its macro. In test=early, where each frame waits for its own load, the decisions of a frame are
done 26 cycles after its last beat beyond the model's run cycles, against 13 with full-width ports. Of the 13 cycles more, 5
are the decision word's and the other 8 the load's. The reference model gives the cycle in which each boundary value,
decision word and statistics word is complete at its receiver, and the RTL matches it in every such word of the workload
case.

Memory BIST
-----------

BIST covers all 20 macros through their BIST ports: the top's eight banks on both ports and each partition's three macros
through its cfg port. A start from the ring closes the LLR input at once: llr_tready is low from the next cycle on. In the
cycle after that the LLR input counts in COUNTS[31:16] a frame that has begun and whose tlast has not been taken, and drops
every beat in its skid buffer that does not belong to a whole frame (tlast on beat 511 taken). The beats of a short frame
whose tlast was taken are dropped without being counted again, because that frame was counted as malformed when its tlast
was taken. A whole frame is kept, whether it is already loaded or its last one or two beats are still in the skid buffer or
on their way to a partition. It is written, starts when the frame in decode has ended, as any frame does, and is decoded and
its decisions sent before BIST takes the macros. At most one such frame exists, because the input takes no beat of a further
frame while one waits to start. The frame in decode finishes too. When no frame is in decode and none is loaded, being
written or waiting in the skid buffer, and the queues are idle, frame control waits 16 run cycles for the pipeline to flush,
then for the packer to drain and the statistics to settle. It then waits 2 cycles, raises BIST_EN on the eight banks, waits
2 cycles and starts the eight bank engines and the partitions' BIST. When all have finished it waits 2 cycles, lowers
BIST_EN, waits 2 more cycles and clears the banks. A partition runs the same sequence on its own three macros, with 2 idle
cycles on each side of its BIST_EN edges. BIST, the top's or a partition's own, leaves the LLR halves, the input's load half
and the frame parity as they are.

A core reset during BIST is described in the section Resets. After BIST the LLR input starts again at beat 0 of a new frame,
as after reset. A source that then sends the rest of the
interrupted frame sends a frame whose tlast comes early, which is discarded and counted as malformed. A BIST start while BIST
runs is ignored.

The register file starts the partitions' BIST by a cfg write of register 0 to all four partitions, and then reads their
register 0 every 31 cycles until every partition reports done and not busy. A poll that gets no answer from all four within
255 cycles ends the wait and reports a failure. A partition's own BIST, started from the ring, runs only in an idle block
under the rules of the interface description (section Registers), and the register file then polls that partition alone.

Every engine (``sccc_bist_engine``) runs March C- in LFSR address order: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), down(r0). The up order is the sequence of a maximal-length Galois LFSR of the address width, which visits every
nonzero address, followed by address 0, and the down order is its reverse. Background 0 is all zeros and background 1 all ones.
Every read is compared for the fail flag and compacted into a 32-bit MISR with the polynomial x^32 + x^22 + x^2 + x + 1. The
MISR is 0 after a start and takes each read word d as m = {m[30:0], 1'b0} xor (m[31] ? 32'h0040_0007 : 0) xor fold(d). fold(d)
zero-extends a 16-bit word. A 64-bit word is cut into two 32-bit chunks, chunk n is increased by n, and the chunks are combined
by exclusive or, so that the uniform backgrounds do not cancel to a zero signature. One engine per bank tests port A and then
port B, and the bank's signature is the port A signature xor the port B signature rotated left by one bit, because both ports
read the same patterns and equal signatures would cancel. The address order uses the Galois form of a maximal-length LFSR,
which visits every nonzero state, as described in "Enhanced self-test and fault localization using a 32-bit LFSR" (section 3,
LFSR-based test pattern generation). The compaction in a multiple-input signature register follows "On the design of BIST using
LFSR" (section 5.1, Considerations on the pattern resistant logic), and "Low-power linear feedback shift register" (section IV,
Tests) covers LFSR pattern generation for memory BIST. Pass or fail comes from the comparison, and the signatures are readable
for diagnosis.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both assert asynchronously and deassert on the second rising edge
of their own clock after release, through two-flop synchronizers (``sccc_reset_sync``). In test_mode the synchronizers are
bypassed and the pins drive the resets directly.

A core reset alone clears frame control, the partitions, the queues, the register file (CTRL returns to its defaults, counters
and status to 0), the LLR input and the packer. The frame in decode and any loaded frame are lost. After the reset ends, bank
clearing writes 16'h0000 to all 512 rows of all 8 banks on port A in 512 cycles, and only then does llr_tready rise. During the
reset the ring node goes on passing packets, and it answers packets for this node with status 1. A request that was waiting
for the core when the reset came is answered with status 1 as well, and the reset undoes whatever part of it the core had
done.

A core reset during BIST stops it. The reset takes the enables of all 20 macros (functional and BIST) low at once, through the
asynchronous assertion of the reset synchronizer, and returns the BIST engines, the BIST sequences of frame control and of the
partitions and the register file's partition agent to their reset state. BIST_EN of the eight banks and of each partition's
three macros stays as it was for the first rising clk edges of the reset and is low after the third: two flip-flops sample the
reset and the third edge clears BIST_EN (after the fourth when rst_n falls within the setup time of the first edge). The
macros are therefore idle on the two edges before BIST_EN changes and on every edge after it, through the reset and until
bank clearing starts, as the SRAM datasheet asks of every BIST_EN change. This needs clk running for those three edges,
which every reset of the minimum length (200 ns, 24 clk cycles) gives. The BIST_EN registers have no reset so that they can
hold, and after power-up they are low from the third clk edge of the reset.

The access that the reset cuts off may leave its word undefined. No macro word is used across a core reset: the banks are
cleared before llr_tready rises, the partitions' LLR halves are loaded and their alpha words written before they are read in
every frame, a frame chooses its boundary values by its iteration count, and BIST writes every word before it reads it.

After a core reset during BIST every register reads as after power-up. The BIST register reads 0 (not busy, not done, no
fail), every bank signature (0x10 to 0x17) and every partition register at 0x20 + 4p + 0 to 3 reads 0, COUNTS, FRAMES and
STATUS0 to STATUS2 read 0, and CTRL holds its defaults. BIST does not resume. Bank clearing runs as after any core reset, and
llr_tready rises 517 clk cycles after rst_n is released half a cycle before a rising edge (2 in the reset synchronizer, 512
clearing writes and 3 to start them and open the input). The first frame after it loads half 0 and has parity 1. A BIST
started later runs in full and gives the signatures of a BIST that was never interrupted.

A ring reset alone clears the ring node. A packet in transit is lost, and a request already handed to the core completes there
but its answer is dropped. After the reset the node takes a byte as a packet header only after it has seen ring_in_valid low,
so the tail of a packet cut by the reset is never read as a header. The core goes on decoding.

Across the crossing only the request and acknowledge flops and their synchronizers are reset. The request bundle (op, address,
data) and the response bundle (data, status) load only while request and acknowledge are both low. The core acts on a request
only after it has seen the request low since its own reset, and it counts a low only once its two-stage request synchronizer
has filled, two clocks after the reset, because the synchronizer's reset value says nothing about the ring side. A core that
leaves reset while a stale request is high therefore ignores it. The ring node in turn accepts a packet only while its
synchronized acknowledge is low.

Each reset must be held for at least 4 ring_clk periods (200 ns), alone or together with the other. The binding case is the
core reset during a ring request: the core-alive flag must stay low long enough for the ring node's two-flop synchronizer to
see it, or the node would wait for an acknowledge that the reset core never gives. The flag is low for the reset and 3 core
cycles after it, and 200 ns covers one ring_clk period with margin. The testbench applies both resets at this length.

Clocks and modes
----------------

=======  ===========  ============  ===========================================
mode     clk          ring_clk      held
=======  ===========  ============  ===========================================
func     8.333 ns     50 ns         test_mode 0, scan_en 0, BIST off
bist     8.333 ns     50 ns         test_mode 0, scan_en 0, BIST enables on
shift    50 ns        50 ns         test_mode 1, scan_en 1
=======  ===========  ============  ===========================================

The clock uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock in every mode. ``clk`` is the only clock in the
partitions. ``ring_clk`` clocks the ring node and its synchronizers only, and the crossings have a maximum delay of one core
period. The 8.333 ns period is set by the 2P macro's clock-to-output of about 6.4 ns at the slow corner, which goes straight
into a register.

The top's clock tree is balanced for the partitions' own insertion from their timing views. A view is written for each
corner in a session of its own, from sign-off's extraction of the layout it describes and from constraints without a
driving cell, so its clock insertion must agree with flat timing across the hierarchy within 0.02 ns, early and late, at
both corners; the top's own view must agree with flat timing likewise. ``make clock-report`` compares them.

Floorplan
---------

The top is an L: a bounding rectangle whose top-right notch, 40% of the width and half the height, is kept free on every layer
for the demodulator. The long leg is horizontal. u_part0 and u_part1 stand side by side on the top edge of the vertical leg,
placed MX, and u_part2 and u_part3 side by side on the bottom edge at the far end of the horizontal leg, placed R0. The hub
fills the corner: the hub block with the eight banks in the outer corner, the band between the two rows of partitions, and the
strip under the notch above u_part3. Every partition's pin edge faces the band or the strip, never another partition, and its
macros lie on an outer edge. The channels between side-by-side partitions are 40 um and no pin faces them.

.. image:: images/top_routed.png
   :alt: the routed top: u_part0 and u_part1 on the top edge of the vertical leg, u_part2 and u_part3 at the far end of the
         horizontal leg, the eight banks in the outer corner, the band between the rows and the empty notch at the top right

The macro sizes fix the partition's width and the hub block:

========================================  ==================  =========  ==============
macro                                     size (um)           count      area (mm2)
========================================  ==================  =========  ==============
RM_IHPSG13_2P_512x16_c2_bm_bist           402.61 x 219.77     8 (top)    0.708
RM_IHPSG13_1P_64x64_c2_bm_bist            784.48 x 64.36      2 each     0.101 each
RM_IHPSG13_1P_256x64_c2_bm_bist           784.48 x 118.78     1 each     0.093 each
========================================  ==================  =========  ==============

A partition is 1,063.52 um wide, so that a partition and one 40 um channel span exactly 11 pitches of the 100.32 um TopMetal1
straps and the top's straps land on the strap pins of every copy. Its height follows from 54% starting utilization of the
synthesized netlist (1,028.16 um in release 1.3, so 1.093 mm2 against the 1.17 mm2 goal). Its signal pins lie on its top edge, in one order by interface, from the end nearer the
hub block (the pin corner), and its three macros lie along the bottom edge. Since every copy is the same block, the pin order is
the same in every copy; MX keeps the pin corner at the left in both rows.

.. image:: images/sccc_part_routed.png
   :alt: the routed partition: its signal pins at the left end of the top edge, its three macros along the bottom edge and its
         TopMetal1 straps, which the top joins, running from edge to edge

The hub block holds the banks as back-to-back pairs in two columns. The arrays A and B of one index face each other across a
logic channel that opens on the lane between the columns and, in the right column, on the logic column beside
u_part2. The channel takes what a partition row leaves below four banks and their gaps, 68.5 um in release 1.3 (96.9 um in
release 1.2), and must be at least 60 um, which its track budget needs. No bank strip lies between the band and the logic. Bank BIST, frame control, the packer and the ring node are in the
hub block, with the decision and ring pins on the bottom edge below the logic column. The band holds the crossbar, the collision
queues, the tracker, the interleaver, the LLR input and distribution, the boundary exchange, decision collection and each
partition's port stages opposite it. The LLR pins are on the notch's vertical edge at the inner corner. Antenna diodes for the
partitions' inputs stand in rows along the band's and the strip's edges, which every pin edge faces. Only Metal5 and TopMetal1
cross a bank.

The die's height is sized from each synthesis so that the top's own area (the core less the notch and the partitions) holds its
cells and banks at 50% as placement leaves them, with every flip-flop as its scan twin and the tie cells and spare clusters in.
The floorplan script estimates that area from the netlist (the scan twins' area, one tie cell for each tied pin, the spares'
share) and takes whole rows, with the strip and the band at least as tall as their track budgets need. The added height goes to
the band, whose cut beside u_part2 carries the most nets per track, and to the strip by the notch's half height. The bounding
rectangle must stay within the 9.85 mm2 goal, which caps the height. In release 1.2 that cap bound, and the die was
3,704.16 x 2,657.34 um (9.843 mm2). The gated netlists of release 1.3 need fewer rows: the die is 3,704.16 x 2,585.52 um
(9.577 mm2), the band 393.1 um tall and the strip 196.6 um. Release 1.4's top netlist takes one row more, which goes to the
band and the strip: 3,704.16 x 2,589.30 um (9.591 mm2), the band 396.9 um and the strip 200.4 um.

Track budget
~~~~~~~~~~~~

Every cut that the hub's nets cross is counted against the tracks of the layers that can cross it, less the power grid's share,
at most 70% used. A horizontal cut is crossed by the vertical layers, a vertical cut by the horizontal ones. Metal2 and Metal4
run vertically on 0.48 um tracks, Metal3 and Metal5 horizontally on 0.42 um tracks, and TopMetal1 vertically on 2.28 um tracks,
which are the technology's pitches and the router's tracks. The columns for the first interface of 457 pins were drawn before the
first routing run, and those for the narrowed one of 240 (section Partition ports) give the lengths of the current floorplan.

======================================  ==============  ================  ======  =====  =====  ======  =====  =====
cut                                     length (um)     layers            tracks  nets   use    tracks  nets   use
                                        457 / 240                         457     457    457    240     240    240
======================================  ==============  ================  ======  =====  =====  ======  =====  =====
partition pin edge, along its pins      438.7 / 230.4   M2, M4, TM1       1,803   457    25%    947     240    25%
strip at the notch's left edge          120.9 / 177.7   M3, M5            490     455    93%    719     238    33%
band at u_part2's left edge             241.9 / 351.5   M3, M5            979     746    76%    1,423   426    30%
band's edge on the hub block, queues    1,404.5         M2, M4, TM1       2,995   1,082  36%    2,995   757    25%
and tracker in the band
same, bank units with their queues in   1,404.5         M2, M4, TM1       2,995   1,638  55%    2,995   1,313  44%
the hub block
bank pair's channel, left column        105.5 / 101.7   M3, M5            427     161    38%    412     161    39%
bank pair's channel, right column       2 x 105.5 /     M3, M5            854     161    19%    823     161    20%
                                        2 x 101.7
lane's end on the band                  120.0           M2, M4, TM1       780     322    41%    780     322    41%
======================================  ==============  ================  ======  =====  =====  ======  =====  =====

The grid takes 10% of Metal2 and Metal4 (the via stacks under the TopMetal1 straps), 15% of Metal3 and Metal5 (the top's own
straps, at most that share in the strip, the band and the bank channels) and 24% of TopMetal1. Metal2 counts only because the
grid joins its Metal1 rails to the Metal3 straps with separate vias. A via array along each strap's whole length, as the grid
generator draws by default, leaves a Metal2 bar every 11.34 um, and the hub block's edge would then be at 69%. No Metal5 rail
pair may lie in the strip.

The lengths above are those of release 1.2. In release 1.3 the partition row is 1,028.16 um high, so a bank pair's channel is
68.5 um: 277 tracks for its 161 nets (58%) in the left column and 555 (29%) in the right one. A channel of 60 um would still
hold them at 66%, which is the least the floorplan script accepts. The band and the strip grow to 393.1 and 196.6 um, which
lowers their use to 27% and 30%.

The budget counts whole cuts, and a partition's pin corner is denser: all of its nets turn there toward the hub. In front of each
pin corner, over 110 um of the band or the strip from the pin edge and from the side gap to 60 um along the pins, the grid has no
rail stacks and its Metal3 and Metal5 straps stop at the box's sides. The rails there are fed from the straps beside the box.
With the stacks in place, global routing ended with three gcell edges one track over its reserve in front of u_part2's corner
(record top_floorplan-6).

With 457 pins the strip and the band beside u_part2 are over 70%, and the strip would need 160.6 um, which raises the die to
9.85 mm2. Most of those pins carry one transfer a window or less, so the interface was narrowed to 240 pins (section Partition
ports), and every cut is then within its budget: the strip needs 84.0 um of its 177.7 um. The counts are the synthesized top
netlist's, with the partitions and banks as fixed pins. Every net of u_part3 crosses the strip, since the notch is blocked on
every layer and only the vertical TopMetal1 passes over a partition. A bank pair has 161 signal nets on its pins.

Read bound of the far partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

u_part1's and u_part3's requests and responses travel about 3.3 mm each way. Each direction has one band register among the
stages that the 8-cycle bound already counts. At the slow corner a buffered wire costs about 0.46 ns per mm, so one stage can
cover about 10 mm in the 8.333 ns period less its register and margin. On the placed top, u_part3's stages cover 1.5 mm from its
input register to its band register and 2.4 mm on to the compare stage (5.1 ns of slack), and the return stage 2.7 mm from a
bank's forwarding register to the return crossbar (2.0 ns of slack), so the bound rests on the number of registers, not on
distance.

Cell counts
~~~~~~~~~~~

The requirements estimate 17,000 cells per partition and 14,000 at the top, 82,000 in all. Synthesis of the current RTL gives:

==========  ========  ===========  ====================================================================
level       estimate  synthesized  run
==========  ========  ===========  ====================================================================
partition   17,000    16,891       clock gating from groups of 8 (release 1.2's RTL without it: 23,105)
top         14,000    23,964       the partitions as black boxes, ``COLLISION_DEPTH`` 5 (release 1.2: 25,708)
all         82,000    91,528       four partitions and the top (release 1.2: 118,128)
==========  ========  ===========  ====================================================================

At the top, the eight bank BIST engines take about 3,800 cells, the four return queues about 2,850 and the eight bank queues
about 4,900 at depth 5. In the partition, the reorder and reversal buffers are flip-flops, the parallel four-way compare of the
radix-4 recursion takes about 1,300 cells, and the serializers of the narrowed ports about 1,200. The sign-off ceilings are
34,000 per partition and 28,000 at the top, and both levels stay within them. Each clock gate replaces the enable
multiplexers of its registers, which took the partition under its estimate; the top's queues gained the logic that loads an
entry only on receipt.

Power
-----

The power of continuous decoding, as sign-off's power check gives it at the typical corner on the bench's workload, is at
most 33.4 mW for a partition and 198 mW for the top with its four partitions. Release 1.2 drew 41.75 and 247.4 mW. About half
of each level's own power went to flip-flop clock pins and the clock tree, which toggle whether or not the data moves
(record power-1), so release 1.3 stops the clock of registers that hold.

Synthesis turns every enable shared by at least 8 register bits into a kit clock gate (``sg13g2_slgcp_1``), with at most 32
bits behind one gate. Smaller groups would save about 0.1 mW at either level for their gates' area. An enable that arrives
late keeps its multiplexer. The gates are sinks of the clock tree, which builds a branch below each gate among its
registers, so the buffers behind a closed gate are still as well.

Whole units that hold for a mode run behind clock-gate wrappers in the RTL. Each gate's enable is the unit's request or its
busy state, held open while the core reset is asserted and in the first cycle after it, so that the unit sees its mode end
and the gate closes only once the unit is at rest, holding its idle outputs. An assertion beside each gate checks that its
enable is low only while its unit is at rest.

=================================  ==========================================================================================
unit                               gate enable
=================================  ==========================================================================================
partition BIST                     a configuration request or response in flight, the sequencer active or leaving BIST
bank BIST (eight)                  start or busy
configuration sender               load, busy, or the valid of the last chunk
configuration receiver             a chunk arriving or a word being assembled
boundary sender                    a send, or run with a word in flight
boundary receiver                  run with a chunk arriving or a word being assembled
=================================  ==========================================================================================

An entry of a collision or return queue loads its data only when it receives a word, from an arrival or from its
neighbour moving up, and the count changes in every cycle in which a word enters or leaves, so the queue's order, depth and
full and empty behaviour are those of section Queue bound and prefetch distance. Data registers that travel with a valid bit
load only with it. Every gate's test enable is ``scan_en`` or ``test_mode``: the wrappers take it from the RTL, and the layout
flow joins the test enables of the gates that synthesis adds to the run gate's, so in shift every flip-flop is clocked and
every chain keeps its length.

Power grid
----------

Partitions route Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps across the macros' Metal4 pins, and TopMetal1
straps that are the partition's supply pins. The top routes up to TopMetal1 and never uses TopMetal2, which belongs to the chip
grid. The top's TopMetal1 straps share pitch and offset with the partitions' straps. A ring along the outer edges joins every
TopMetal1 strap end, Metal5 and Metal3 straps in the top's own area carry its horizontal current, and the chip grid taps into
the ring six times per rail, with one more tap where the band meets the left edge. Each partition's straps run from the ring on
its outer edge across it to the band, where the top's Metal5 and Metal3 straps join them, so the band is fed from both rows.
The TopMetal1 straps are 12 um wide at both levels. A partition's current runs some 545 um along its straps to the ring or the
band, and with 4 um straps that run alone took the top's drop over its share with six taps a rail. The rail stacks under them
stay ten cuts across, as under a 4 um strap, so that the wider straps take no more Metal2 and Metal4 tracks.

The static IR-drop limit is 2% per rail at 1.25 times the power of continuous decoding. Drop scales with current, so at the
measured power the levels share 2% / 1.25 = 1.6%: 0.35% in a partition and 1.25% at the top. The first full pass measured
0.238% in the partition and 1.48% at the top, so the split moved from 0.6% and 1.0% to these figures with its sum unchanged.
A partition's run takes its sources at both ends of its TopMetal1 straps, where the top joins them, so the spreading from a tap
is counted at one level only. The top's run counts each partition at its own run's power. The power workload decodes
back-to-back frames at 8 iterations with every partition and bank active. Its window covers whole frames of that steady state,
collision stalls included: the workload test prints it, from the first beat of frame 2 to that of frame 5, three frame
periods in which one frame decodes while the next loads. The drop report gives the busy fraction beside the figure. Decap cells take four fifths of the
free row area at both levels, placed before detailed routing, and filler the rest, which the ECO rounds need for their
buffers. Every level has metal and front-end fill.

The kit's density rules are judged on the top's merged GDS, which holds the partitions' own fill; the partition's run does not
apply them. Since the partitions make up 60% of the L, each partition's fill aims at what the top needs over it: about 44% on
Metal1 to Metal5 and on Activ, 19% on GatPoly, and 31% on TopMetal1 with its straps. The notch stays empty for the demodulator
and TopMetal2 for the chip grid, so windows lying mostly over the notch and the global TopMetal2 rule cannot be met by this
block alone. They are listed from sign-off's own report, each failing window with its share over the notch.

Scan and spare cells
--------------------

Scan uses mux-D flip-flops in 2 chains per partition and 8 at the top, each top chain carrying one partition chain, stitched by
placement with a lockup latch where a chain changes clock. Spare cell clusters of at least 1.5% of each level's cell area, their tie cells not
counted, are tied off, left unscanned and spaced so that every flip-flop is within 120 um of one.

Ordering model
--------------

The memory ordering rules above were model-checked before the memory RTL, in two Murphi models of one bank index (its array A
bank and its array B bank) at the smallest size where requests collide: 2 partitions, 2 rows and queues of depth 2. ``make
model`` builds and runs both, and ``make model-faults`` runs seeded faults that must each fail.

The message model lets every step, queue issue, bank access and response happen in any order that the protocol allows. Writes
take their place in the order at T and reads at their bank access. It checks that every read returns the newest write before
its access, that no older frame's word passes the flag test, that every response goes to the partition and address that asked
for it, that no queue receives a request when full, and that no state is stuck. It includes frame starts and ends and the core
reset. Each partition holds one read outstanding and writes each word once per frame.

The tracker model is the cycle-by-cycle pipeline from the advance decision to the bank ports: the pending step, the delay
line to T, the write queue and read queue, the inner access stage, the bank issue stage with the same-row suppression, and
vcnt. Every request's row and every step's request count are free choices. A macro read of a row that the other port writes
in the same cycle returns an undefined word. It checks the value rule on every read, that each vcnt equals its queue's
occupancy DELAY cycles later, that no queue overflows, and that no step stalls for more than Q - 1 cycles.

=========  ============================  ==========  ==========
model      configuration                 states      run time
=========  ============================  ==========  ==========
messages   2 partitions, 2 rows, Q = 2   1,859,303   85 s
tracker    2 partitions, 2 rows, Q = 2,  13,733,710  108 s
           DELAY = 3
=========  ============================  ==========  ==========

The run times are on 4 threads. The tracker model shortens the 6 cycles from the advance decision to T to 3, because at 4 the
run passes five minutes. The stages in between are plain delay registers, and the vcnt check holds for any delay. The tracker
model leaves out freeze (a common clock enable), frames and the flag test (checked by the message model), and the real bank
table, whose request counts are a subset of the free choices. The message model leaves out cycle timing, which the tracker
model covers. Neither model has more than one bank index, because banks share nothing but the advance signal.

The writer had to decide the following:

* The value rule is taken as the reference for data. Reads take their place in the order at their bank access, writes at T.
* Partition identity does not matter at one bank, so the tracker model counts requests per step and gives them partition
  order within the step.
* The message model admits a step only when the queue has room for it without counting the drain, the asynchronous form of
  the vcnt rule. The exact rule, drain included, is checked in the tracker model.
* Word contents are abstracted to newest, stale and undefined. Every write that passes T marks older copies of its word stale.

The models found that the tracker needs no stall (two bypasses are enough), that the queue depth must be at least the largest
number of requests one step sends to one queue (3 with this interleaver), and that the flag test needs every frame to write
every word. The seeded faults and what each one produced are listed in the verification plan.
