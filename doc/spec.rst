.. ============================================================================
.. spec.rst : Alytus-PIC block specification
.. ============================================================================

==============================
Alytus-PIC block specification
==============================

1 Design
========

Alytus-PIC is the parallel interference-cancellation burst demodulator of one
5 MHz return-link carrier. It keeps a window of 4,096 samples (two samples a
chip at 3.84 Mcps), reads a list of bursts for that window from the
acquisition block, and despreads each burst. It then runs up to three
cancellation stages. In each stage the replicas of all bursts, built from the
previous stage's soft symbols, are summed and subtracted from the samples, and
every burst is despread again from that residual with its own replica added
back. The soft symbols of the last stage go to the FEC decoder.

The block is one flat level, ``alytus_pic``, in IHP SG13G2. It runs on ``clk``
at 115 MHz, with the sample port on its own ``smp_clk`` at 61.44 MHz. The top
parameter ``LANES`` (8 to 16) sets the number of despreading lanes, and the
capacity is ``4 x LANES`` bursts a window. The base revision is described
here. Section 12 describes the final revision's channel re-estimation.

The ports, packet layouts and output words are given in
``doc/interface.rst``. This document gives the processing, the schedule, the
memories, the clocks and resets, and the budgets.

2 Number formats
================

All values are two's complement unless stated otherwise. Complex values keep
the in-phase part in the low bits.

.. table:: Number formats

   ==================  ==========================  =============================
   Quantity            Format                      Range
   ==================  ==========================  =============================
   sample x            8-bit I, 8-bit Q            -128 to 127
   channel estimate h  5-bit I, 5-bit Q            -16 to 15
   soft symbol s       4-bit I, 4-bit Q            -8 to 7
   residual r          12-bit I, 12-bit Q          -2,048 to 2,047, saturated
   replica sample      12-bit I, 12-bit Q          within -960 to 960
   replica sum R       16-bit I, 16-bit Q          modulo 2^16, wraps
   despread value D    20-bit I, 20-bit Q          within -262,144 to 262,144
   stage factor f      8-bit unsigned fraction     f/256, 0 to 255/256
   symbol shift k      5-bit unsigned              0 to 31
   ==================  ==========================  =============================

The operators below are exact integer operations. ``a >>> n`` is an
arithmetic right shift (rounding toward minus infinity). ``sat(v, lo, hi)``
clamps v to the range. Products of complex values follow
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)`` and ``conj(c + jd) = c - jd``.

3 Processing
============

3.1 Window grid
---------------

Samples are numbered from 0, the first sample that the sample port accepts
after ``smp_rst_n`` is released. Half-window k holds samples 2,048k to
2,048k + 2,047, and window w holds half-windows w and w + 1, so samples
2,048w to 2,048w + 4,095. Window and half-window numbers are 16 bits wide and
wrap. Within a window, sample n runs from 0 to 4,095, and sample word t
(0 to 1,023) holds samples 4t to 4t + 3. Word t lies in half ``t[9]``.

3.2 Code
--------

Each burst's 32-chip QPSK code is expanded from its 11-bit seed. An 11-bit
shift register is loaded with the seed (a zero seed loads 1 instead) and
stepped 64 times. Output bit b(i) is ``state[0]`` before step i (so b0 is bit
0 of the seed), and each step makes the new state
``{state[0] ^ state[2], state[10:1]}``. Output bits b0 to b63 give
chip q (0 to 31) the value ``cI + j cQ`` with ``cI = b(2q) ? -1 : +1`` and
``cQ = b(2q+1) ? -1 : +1``. The same 32 chips spread every symbol of the
burst.

3.3 Burst geometry
------------------

A burst descriptor gives the timing offset o (0 to 2,047 samples), the code
seed and four slot estimates h0 to h3. The burst covers window samples o to
o + 2,047. For window sample n with burst position ``j = n - o`` (0 to 2,047):

- chip ``c = j >> 1`` (0 to 1,023), chip within the code ``q = c & 31``,
- symbol ``m = c >> 5`` (0 to 31),
- slot ``m >> 3``, whose estimate is written h(m) below.

A burst is therefore 32 symbols of 64 samples each, and four slots of eight
symbols.

3.4 Stages
----------

A window is processed in stages 0 to S, where S (0 to 3) is the configured
stage count. Stage 0 is the initial despread. Stages 1 to S are cancellation
stages. Stage s produces soft symbols ``s_s[b, m]`` for every burst b of the
list and every symbol m. ``s_-1`` is taken as zero.

Each stage s uses the stage factor ``f_s`` of the window's configuration.
``f_0`` weights the replicas carried over from the previous window (3.7).

3.5 Residual
------------

In every despread sweep, window sample n gives the residual

::

   r[n] = sat(x[n] - ((f_s * R[n]) >>> 8), -2048, 2047)      per component

where x is the sample and R the replica sum of that sample (3.6), taken as
zero where the half's sum is not in use (3.7).

3.6 Respread and replica sums
-----------------------------

The replica sums R hold one complex 16-bit word per window sample. At stage
s (1 to S), before the despread sweeps, each burst b adds to R[o + j], for
every position j of the burst, the change of its replica:

::

   d = s_(s-1)[b, m] - s_(s-2)[b, m]        per component, -15 to 15
   p = h(m) * d                             complex, per component -480 to 480
   R[o + j] += p * c(q)                     complex, modulo 2^16

so after stage s's respread R holds ``h * s_(s-1) * c`` summed over all bursts
of the window, plus the sums carried from the previous window (3.7). Sums wrap
modulo 2^16. Because every term telescopes, R is exact whenever the true sum
lies within the 16-bit range.

3.7 Carried sums
----------------

The first half of window w is the second half of window w - 1, where the
bursts of window w - 1 still lie. Their replicas, left in the replica-sum
bank set of that half-window by window w - 1's last respread, are kept and
cancelled in window w.

The carry is in use for window w when window w - 1 was the previous window
processed, finished without abort, ran at least one respread sweep, and no
reset came between. Then:

- stage 0 of window w subtracts the carried sums in its first half, with
  ``f_0``, and uses R = 0 in its second half,
- the first respread sweep of stage 1 adds to the carried sums in the first
  half, and starts the second half from zero.

Without the carry, stage 0 uses R = 0 in both halves and the first respread
sweep starts both halves from zero. The window's status word reports the
carry as used when the condition above holds and the window has at least one
burst.

The carried sums are built from ``s_(S-1)`` of window w - 1 with window
w - 1's estimates. A window with S = 0 carries nothing into the next one.

3.8 Despread
------------

A lane despreads its burst from the residuals of the sweep. For symbol m:

::

   D[m] = sum over j = 64m .. 64m+63 of r[o + j] * conj(c(q))
   D_I  += rI * cI + rQ * cQ
   D_Q  += rQ * cI - rI * cQ

3.9 Symbol processor
--------------------

Each despread value is completed by the symbol processor:

::

   a   = (f_s * (h(m) * s_(s-1)[b, m])) >>> 1     per component; a = 0 at stage 0
   D'  = D[m] + a
   z   = D' * conj(h(m))
   s_s = sat((z + 2^(k-1)) >>> k, -8, 7)          per component; no rounding term when k = 0

The add-back ``a`` is the stage factor times the despread gain (128) times the
burst's own prior replica, divided by 256, because the residual of its own
burst was reduced by that amount. With exact estimates and a lone burst, D'
is therefore the same at every stage. The derotation shift k scales the soft
symbols. Estimates near an amplitude of 8 (``|h|^2`` near 64) and the default
k = 13 give symbols near unit scale.

Example (the design review's lone burst): h = 8j, s = 7 + 7j, f_1 = 128. Each
sample of the burst is ``h * s * c``, so stage 0 gives D = -7,168 + 7,168j and
``s_0`` = 7 + 7j. At stage 1 the residual is half the sample, D = -3,584 +
3,584j, the add-back is -3,584 + 3,584j, and D' = -7,168 + 7,168j again.

4 Schedule
==========

4.1 Sweeps and groups
---------------------

Bursts are processed in groups of up to ``LANES``, one burst a lane. Group g
holds list entries ``g x LANES`` to ``g x LANES + LANES - 1``, and a window
of N bursts has ``G = ceil(N / LANES)`` groups (at most 4). A sweep passes all
1,024 sample words of the window through the datapath, four samples a cycle,
for one group:

- a despread sweep broadcasts the residuals to the lanes, and the symbol
  processor writes the group's soft symbols,
- a respread sweep sends the lanes' replica changes through the accumulation
  network into the replica-sum banks.

A window runs ``G x (1 + 2S)`` sweeps in this order:

.. table:: Sweep order of one window

   =========  ===========================================================
   Stage      Sweeps
   =========  ===========================================================
   0          despread g = 0 .. G-1
   1 to S     respread g = 0 .. G-1, then despread g = 0 .. G-1
   =========  ===========================================================

Sweeps never overlap. The next sweep starts once the previous one has made
its last write. At full capacity (N = 4 x LANES, S = 3) a window is 28
sweeps.

4.2 Window start and deadline
-----------------------------

Window w is due once half-windows w and w + 1 have both been written into the
sample banks, that is when the first sample of half-window w + 2 is taken
from the sample FIFO. At that moment, if a window is still being processed,
it is aborted (4.4). The due window then starts as soon as its list is
closed, or 256 cycles after it became due, whichever comes first. At its
start the window takes its list, its configuration (5.2) and the counts
(5.1). A window that starts without a closed list has no list. A window is
only due if both of its halves were captured whole since the last reset of
either domain.

The samples of half-window w + 3 overwrite the bank of half-window w, so a
window must finish within one half-window period (2,048 samples, 266.7 us, or
30,666 cycles of ``clk``), less the wait for its list.

4.3 Sweep timing
----------------

The table below gives the budget of one sweep. Fill counts from the first
sample address to the first residual at a lane, drain from the last residual
at a lane to the last write.

.. table:: Sweep cycles

   ================  ======  ====================================================
   Part              Cycles  Content
   ================  ======  ====================================================
   symbol prefetch   40      respread only: each lane's first two symbols
   fill              8       address, SRAM, capture, select, multiply, subtract,
                             broadcast
   sample words      1,024   four samples a cycle
   drain, despread   28      lane 3, longest grant wait 18, processor 6, write 1
   drain, respread   8       lane, adder tree, add and write
   ================  ======  ====================================================

A despread sweep is then about 1,060 cycles and a respread sweep about 1,080,
both within the 1,088-cycle limit. The lanes' descriptor loads for the next
sweep are made into shadow registers during the current sweep, so they do
not add to a sweep. The loads of a window's first sweep and the code
expansion (64 cycles) come before it and count toward the window only.

At 28 sweeps, with loads, a window takes about 30,000 cycles. With the
longest wait for its list (256 cycles) this stays within the 30,666 cycles
of a half-window period.

4.4 Abort
---------

A window still being processed when the next window's start arrives is
aborted: its sweeps stop, and its output is only its status and timing words
with the abort flag set. The next window starts as 4.2 gives, and its first
sweep begins once the cut sweep's pipeline has drained, within 35 cycles of
its becoming due (12.7 gives the final revision's figure). A reset of
``smp_clk`` also aborts the window in progress (6.2).

5 Burst lists and configuration
===============================

5.1 Lists
---------

The descriptor port carries burst descriptors, end-of-list packets,
configuration writes and grid-restart packets (``doc/interface.rst``).
Descriptors are stored in arrival order in one of two list slots of the
descriptor bank. An end-of-list packet closes the open list and names its
window. A window takes the closed list that names it when it starts. The
list slot is freed when the window ends or is aborted.

The sender must close the list of window w within 256 cycles after window w
becomes due (4.2), and should close it earlier, because the wait shortens
the window's processing time.

A list holds at most ``4 x LANES`` descriptors. Further descriptors of the
same list are dropped and counted, even if the list is later rejected. An
end-of-list packet with no open list closes an empty list, so it needs a free
slot like any list, also when the list is then rejected.

Window numbers are compared modulo 2^16: n is below m when
``(n - m) mod 2^16`` is 2^15 or more. The next window to start is k - 1,
where k is the number of the latest half-window whose first sample was
taken, or the due window while it waits for its list. Before the first such
sample after a reset every window number is accepted. That sample's
half-window f names the first window that can become due after the reset,
because half-window f - 1 began before it and is never whole. The next
window to start is therefore f until the next half-window begins, and the
lists closed before that sample are judged when it is taken (far list
below). An end-of-list thus keeps or loses its list alike whether it is
taken before or after that sample. Only the count can differ: a second list
for a window that already has a closed list is a duplicate before that
sample, and a late or early list after it.

The outcome of each irregular case is fixed, and the checks apply in the
order of the table:

.. table:: Irregular lists

   ======================  ====================================================
   Case                    Outcome
   ======================  ====================================================
   late list               an end-of-list naming a window below the next window
                           to start discards the list and counts it as rejected
   early list              an end-of-list naming a window more than one past
                           the next window to start discards the list and
                           counts it as rejected
   duplicate list          an end-of-list naming a window that already has a
                           closed list discards the new list and counts it as
                           a duplicate
   oversized list          descriptors past ``4 x LANES`` are dropped and
                           counted, the rest of the list is kept
   missing list            a window that starts with no list runs no sweeps,
                           and sends its status word with the no-list flag
   stale list              a closed list whose window number is below the
                           window now starting is freed without a count
   far list                when the first sample of half-window f is taken
                           after a reset, every closed list for a window
                           other than f and f + 1 is freed and counted as
                           rejected. Closed lists for f and f + 1 are kept
   both slots busy         a packet that needs a free slot waits at the head
                           of the skid buffer, and ``desc_ready`` is low once
                           the buffer is full
   ======================  ====================================================

While at most one closed list waits for its window to start, both slots are
busy only while a window is active and the next window's list is closed, so a
waiting packet waits at most until the active window ends (30,666 cycles).
Far lists can only be closed before the first sample that starts a
half-window after a reset. Until that sample every closed list holds its
slot, far lists included, so a packet can wait until it is taken, and the
far lists are freed then. The
sequencer's lane loads also hold descriptor writes for up to ``LANES``
cycles a sweep (12.7 gives the final revision's waits).

The rejected, duplicate and dropped counts are collected between window
starts and reported in the status word of the window that starts next. Each
saturates at its field's maximum. A packet that waits for the slot of an
aborted window is handled when that slot is freed, before or after the next
window starts, and the order is free.

Where an end-of-list or a configuration write is taken in the same cycle in
which a window starts, the order is free.

5.2 Configuration
-----------------

A configuration write sets the stage count S, the stage factors f_0 to f_3 and
the symbol shift k. It takes effect at the next window start, and a window
keeps the configuration it started with. After ``rst_n`` the configuration is
S = 3, f_0 to f_3 = 128 (one half) and k = 13.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous.

.. table:: Clocks

   =========  =========  =====================  ===================
   Clock      Port       Period (func)          Period (shift)
   =========  =========  =====================  ===================
   clk        clk        8.695 ns (115 MHz)     40 ns
   smp_clk    smp_clk    16.276 ns (61.44 MHz)  40 ns
   =========  =========  =====================  ===================

Samples cross from ``smp_clk`` to ``clk`` through an asynchronous FIFO of 8
entries with Gray-coded pointers. Each entry holds one sample, a flag that
marks the first sample of a half-window, and that half-window's 16-bit
number. The ``clk`` domain takes its window numbers only from these flags.

6.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its domain. The ``clk`` domain sees
``smp_rst_n`` only as the output of a two-stage synchronizer on ``clk``,
which is reset by ``rst_n`` alone. While ``rst_n`` is high, the ``clk``
domain therefore restarts the grid from two or three ``clk`` edges after
``smp_rst_n`` falls until two or three edges after it rises. The sample
FIFO's write side is reset by either reset and released on ``smp_clk``. Its
read side and the sample packer are reset by ``rst_n`` and cleared
synchronously while the grid restarts. The read side takes the write pointer
through three stages, one more than the restart, so a write pointer cleared
by ``smp_rst_n`` never reaches it before the restart does.

.. table:: Reset behaviour

   ==============  ==========================================================
   Reset           Effect
   ==============  ==========================================================
   rst_n alone     The ``clk`` domain returns to its reset state: the window
                   in progress, both lists, the configuration and all unsent
                   output are dropped. ``desc_ready`` and ``sym_valid`` are
                   low while it lasts. The window grid, counted in the
                   ``smp_clk`` domain, goes on unchanged. Samples taken
                   during the reset or at the first edge of ``smp_clk``
                   after its release are counted but not stored. A sample
                   at the second edge may be stored or not, and later
                   samples are stored. Processing resumes with the first
                   window whose two halves were stored whole, numbered on
                   the unchanged grid.
   smp_rst_n       The grid restarts at sample 0. The ``clk`` domain aborts
   alone           the window in progress (its status word is sent), and
                   drops every closed or open list. The configuration, the
                   counts not yet reported and the output of finished
                   windows are kept.
   both            Both of the above.
   ==============  ==========================================================

After either reset the descriptor port takes and discards every packet until
a grid-restart packet arrives, so the rest of a list that was cut by the
reset is never taken for a new list. The sender sends a grid restart after
every reset, power-on included, before its first new list. Packets taken in
the few cycles before the ``clk`` domain sees a ``smp_rst_n`` may be handled
normally or discarded, and the order is free. A window whose start falls in
the cycle in which the ``clk`` domain first sees the restart is either not
started, and sends no words, or started and aborted at once, with its status
and timing words. Which of the two happens is free.

Each reset must be held low for at least 8 cycles of ``smp_clk`` (130.2 ns,
about 15 cycles of ``clk``), which covers every synchronizer and the FIFO's
pointers. The sender must keep ``smp_valid`` low for 16 cycles of
``smp_clk`` after ``smp_rst_n`` rises. The port ignores ``smp_valid`` for at
least the first 14 of them (a counter of 12 cycles after the synchronizer's
release), so sample 0 does not depend on which edge the synchronizer
releases on. Packets on the descriptor port in the first cycle after
``desc_ready`` rises are accepted normally.

6.3 Modes and scan
------------------

.. table:: Modes

   =======  ========  ===========  ============  ==============================
   Mode     scan_en   scan_mode    Clocks        Use
   =======  ========  ===========  ============  ==============================
   func     0         0            as 6.1        normal operation
   shift    1         1            40 ns both    scan shift at 25 MHz
   =======  ========  ===========  ============  ==============================

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops and
chain 7 the ``smp_clk`` flip-flops, so no chain crosses domains. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` only routes the reset
pins directly to the flip-flops, bypassing the synchronizers. Clock gates
(``sg13g2_slgcp_1``) sit in front of each lane, the residual unit, the
accumulation network and the symbol processor, with ``scan_en`` on their test
enable, so every gate is open in shift and follows its enable in capture.

7 Memories
==========

The block holds 14 SRAMs of the IHP kit, each behind a wrapper module. Read
data of every SRAM is captured in a register beside its pins with no logic
between. The BIST inputs are held inactive, and ``A_DLY`` and ``B_DLY`` are
tied to 1. On a single-port bank ``A_REN`` is low in every cycle in which
``A_WEN`` is high, so a write never reads.

.. table:: Memories

   ===============  ================================  ============================
   Instance         Macro                             Use
   ===============  ================================  ============================
   u_smp0..2        RM_IHPSG13_1P_512x64_c2_bm_bist   sample banks
   u_rs0..7         RM_IHPSG13_2P_512x32_c2_bm_bist   replica sums
   u_sym0, u_sym1   RM_IHPSG13_1P_512x64_c2_bm_bist   soft symbols
   u_desc           RM_IHPSG13_1P_256x64_c2_bm_bist   burst lists
   ===============  ================================  ============================

The address maps are as follows.

.. table:: Address maps

   ============  ===========================  ==================================
   Bank          Address                      Word
   ============  ===========================  ==================================
   sample        word t[8:0] of a half        samples 4t..4t+3, sample i in
                                              bits [16i+15:16i], Q above I
   replica sum   word t[8:0] of a half        R of sample 4t + k, Q in [31:16]
   symbol        {half, burst[5:0], m[4:3]}   symbols 8u..8u+7 of one burst,
                                              symbol i in bits [8i+7:8i],
                                              Q in the upper four bits
   descriptor    {0, slot, entry[5:0]}        one burst descriptor as received
   ============  ===========================  ==================================

Sample banks rotate. Half-window k is written to the bank after the one that
holds half-window k - 1, so two banks hold the window being processed and
the third fills. Replica-sum banks form two sets of four (u_rs0..3 and
u_rs4..7), bank k of a set holding position k (sample index modulo 4) of one
half-window. Half-windows use the two sets alternately, so the second half of
window w - 1 and the first half of window w share one set, which keeps the
carried sums in place.

Stage s writes symbol bank ``s mod 2`` and reads the other. Each started
window takes the half of both symbol banks that the previous started window
did not use (a toggle in the ``clk`` domain). The final symbols of a window
with S stages lie in bank ``S mod 2``. Words 128 to 255 of the descriptor
bank are not used by the base revision.

The accesses per cycle and the outcome where requests meet are:

.. table:: Shared resources

   ====================  ======================================================
   Resource              Outcome
   ====================  ======================================================
   descriptor bank       the sequencer's lane loads take priority; a descriptor
                         write waits, and the port's skid buffer holds packets
   symbol bank           the symbol processor's writes and the lane feed's
                         reads take every cycle they ask for; the symbol output
                         reads in the other cycles. The processor and the feed
                         never ask for the same bank in one cycle
   replica-sum bank      a respread reads each word on port B and writes it on
                         port A a fixed number of cycles later; addresses rise
                         through the sweep, so a read and a write never meet on
                         one address
   sample bank           the fill bank is only written and the window banks
                         only read
   ====================  ======================================================

8 Units
=======

8.1 Overview
------------

.. table:: Units

   =====================  ======================================================
   Unit                   Function
   =====================  ======================================================
   sample_input           ``smp_clk`` capture, grid counters, ignore period,
                          asynchronous FIFO, packing of four samples and writes
                          into the fill bank
   descriptor_input       skid buffer at the pins, packet decode, configuration
                          register, list slots, descriptor-bank writes, counts
   sequencer              window start and abort, stage, group and sweep
                          control, bank rotation, lane loads, carry flag,
                          throughput counters, window records
   residual               sample and replica-sum reads, four residuals a cycle,
                          broadcast to the lanes
   lane (x LANES)         shadow and active descriptor, code expansion,
                          despread accumulators, two-entry result buffer,
                          symbol prefetch, respread multiplier
   accumulation_network   four pipelined adder trees and the read-add-write of
                          the replica-sum banks
   symbol_processor       round-robin grant, add-back, derotation, clipping,
                          symbol writes, lane feed, symbol-bank arbiters
   symbol_output          reads finished windows, frames the words, output FIFO
                          and valid/ready
   =====================  ======================================================

8.2 Unit buses
--------------

The buses between units are packed structures of ``alytus_pkg``.

.. table:: Unit buses

   ==============  ======================  =====================================
   Bus             From, to                Rule
   ==============  ======================  =====================================
   sweep           sequencer, all          attributes stable from sweep_start
                                           until the sweep is done
   sweep_step      sequencer, residual     one word address a cycle, rising
                                           by one from word 0 without gaps; a
                                           respread sweep's steps start 40
                                           cycles after sweep_start, a despread
                                           sweep's at once
   lane_load       sequencer, lanes        shadow loads for the next sweep;
                                           each lane's shadow becomes active at
                                           sweep_start
   broadcast       residual, lanes         {valid, address, residuals}; lanes
                                           act on the address tag
   replica         lanes, network          four replica samples a lane a cycle,
                                           a fixed latency after the broadcast
   result          lanes, processor        registered request and head entry;
                                           a lane pops its head in each cycle
                                           its grant bit is set; the grant is a
                                           registered one-hot vector and never
                                           names one lane in two consecutive
                                           cycles
   feed            lanes, processor        a lane holds its request until
                                           granted; the grant never names one
                                           lane in two consecutive cycles; data
                                           returns a fixed number of cycles
                                           after the grant, with a valid bit for
                                           that lane
   window_record   sequencer, output       one record per started window, when
                                           it ends or is aborted
   ==============  ======================  =====================================

A lane requests symbol m + 2 when it starts symbol m, and holds up to two
prefetched symbols besides the one in use. A sweep that is cut by an abort
clears every lane at the next sweep_start, and feed data still owed to the
cut sweep is dropped. In a despread sweep a result waits in the lane until its
prior symbol has arrived. In a respread sweep the 40-cycle prefetch covers
the first two symbols of every lane, and the feed's round-robin serves each
request within ``LANES`` cycles plus its latency, inside the 32 cycles that
each lane allows.

The symbol processor takes one result a cycle, and a lane offers one every 16
cycles, so the grant is loaded at ``LANES / 16``. A lane waits at most
``LANES - 1`` cycles plus the three-cycle request and grant loop, so two
result entries suffice. At 16 lanes the load reaches 1.0, which is why 16 is
the upper limit.

8.3 Throughput counters
-----------------------

The sequencer counts, for each window, the cycles of its longest sweep and the
cycles of the whole window. A sweep counts from its sweep_start to the cycle
in which its completion is seen, both included. A window counts from the
cycle in which its first sweep may begin to the completion of its last
sweep, or to its abort. A window with no completed sweep reports a sweep
count of 0, and a window without sweeps (no list, or an empty list) a window
count of 1. Both counts appear in the window's timing word, where the bounds
are 1,088 cycles a sweep and 30,666 a window.

9 Budgets
=========

9.1 Throughput
--------------

A sweep passes 1,024 words, so with fill and drain it must stay within
1,088 cycles for 28 sweeps to fit a window period (28 x 1,088 = 30,464 of
30,666 cycles). Section 4.3 gives the parts.

9.2 Port timing
---------------

Port budgets count from the mean clock arrival at the registers.

.. table:: Port budgets

   ==============  ========  ===============  ===============================
   Interface       Clock     External delay   Left inside the block
   ==============  ========  ===============  ===============================
   descriptor      clk       5.65 ns          2.79 ns
   soft symbol     clk       3.5 ns           4.94 ns
   sample          smp_clk   6.5 ns           9.52 ns
   scan (shift)    both      10 ns            29.7 ns
   ==============  ========  ===============  ===============================

The descriptor port leaves 8.695 - 5.65 - 0.26 = 2.79 ns, so ``desc_ready``
comes straight from a register and every descriptor input is registered next
to its pin.

9.3 SRAM read path
------------------

At the slow corner the 2-port bank gives data 6.62 ns after its clock, or
6.95 ns with 5% OCV. With 0.26 ns of uncertainty and about 0.15 ns of setup,
1.3 ns remain for the wire to the capture register and the clock skew. The
SRAM inputs have negative setup times, so their clock pins may be driven up
to 0.5 ns ahead of the register tree.

9.4 Clock
---------

Clock insertion delay is at most 3.0 ns at the slow corner, to every register
and SRAM clock pin. Setup uncertainty is 0.26 ns and hold uncertainty 50 ps.

9.5 Area and power
------------------

The base revision at LANES = 8 synthesizes to 76,994 logic cells and
1,124,943 um2 of standard cells, buffers and tie cells left out (83,520 cells
with them, as counted by sign-off). This measured figure is the block's
planned size. The first estimate of about 32,000 cells did not allow for the
kit's lack of a full adder, for a reset pin and no enable on every register,
or for the residual unit's eight 16 x 8 multipliers (``runs/synth_lanes.rst``).
The final revision adds about 8%.

Macros cover 2.049 mm2. Utilization is the synthesized standard-cell area over
the core area outside the macros, measured at floorplan before scan, with a
target of 44%. ``doc/floorplan.rst`` derives the outline and the region budget.
Static IR drop is at most 3% on each rail, measured from the block's supply
pins at the feed points given in ``doc/integration.rst``.

10 Floorplan, power grid and clock structure
============================================

These are given in ``doc/floorplan.rst``.

11 Verification
===============

The reference model (``model/``) computes every output word from the
stimulus, bit-exactly, and writes the testbench's vectors. The testbench
(``tb/``) drives the ports from those vectors and compares every output word.
The timing word is checked against its bounds, because its counts depend on
cycle timing. Where the decoder is slower than required, which bursts are
read before the deadline also depends on cycle timing. The testbench then
checks that the bursts sent are a correct prefix of the list, that
bursts_lost is N less the bursts sent, and that window_lost marks every
window that is missing. The testbench's models of the single-port macros
(``tb/sram_1p_*_model.sv``, around the kit's behavioural core) report every
write with ``A_REN`` high (section 7) as a testbench failure, on RTL and
netlists alike.

12 Final revision
=================

12.1 Design
-----------

The final revision adds per-slot channel re-estimation to the base. After
each stage but the last, the symbol processor correlates the completed
despread values of every slot of every burst with that stage's decisions,
blends the measured estimate with the estimate in use, and writes the result
into the descriptor bank. The next stage respreads, adds back and derotates
with the written estimate. The blend weight is a configuration field, so the
blending rule below is fixed in silicon and its weight is chosen by the
operator. At a weight of 0, the reset value, the final revision gives the
base revision's symbols bit for bit. Its timing words may read other cycle
counts, because the write-back lengthens some sweeps and the estimate loads
move (12.7, 12.10).

The ports, the output words, the schedule of 4.1, the memories and their
address maps are those of the base, with the additions below. The final
revision is a patch on a copy of the base RTL and is placed and routed in the
base floorplan unchanged. Sections 1 to 11 apply to it, with ``h(m)`` read
as the estimate in use at the stage (12.2).

12.2 Estimates by stage
-----------------------

The estimate of slot k of burst b in use at stage s is written
``e_s[b, k]``, and ``e_s(m)`` is the estimate of the slot that holds symbol
m. Stage 0 uses the descriptor's estimates, ``e_0 = h``. After stage s, for
every s below S, the re-estimation of 12.3 and 12.4 gives ``e_(s+1)``. Stage
S makes no re-estimation. At stage s the rules of section 3 change as
follows:

- the respread (3.6) adds the change of estimate times symbol (12.5),
- the add-back and the derotation (3.9) use ``e_s(m)`` in place of ``h(m)``,
- the carried sums (3.7) are built with ``e_S`` of the window before.

Estimates never pass from one window to the next. Every window starts from
its own descriptors.

12.3 Measured estimate
----------------------

After the add-back of stage s, the symbol processor decides each symbol from
its derotated value z of 3.9 and correlates the slot's completed values D'
with these decisions. For slot k of burst b, with ``e = e_s[b, k]`` the
slot's estimate in use, the measured estimate g is:

::

   z     = D'[m] * conj(e_s(m))                   as in 3.9, before the shift
   a[m]  = aI + j aQ, aI = (zI < 0) ? -1 : +1      aQ likewise from zQ
   C     = sum over m = 8k .. 8k+7 of D'[m] * conj(a[m])
   CI   += aI * D'I + aQ * D'Q
   CQ   += aI * D'Q - aQ * D'I
   t     = least shift from 0 to 16 that brings CI >>> t and CQ >>> t
           both within -128 .. 127
   C'    = C >>> t                                 per component
   R     = eI * C'I + eQ * C'Q
   T     = eI * C'Q - eQ * C'I
   u     = sat(floor((128 T + R) / 2R), -128, 127)
   gI    = sat(eI + floor((32 - eQ * u) / 64), -16, 15)
   gQ    = sat(eQ + floor((32 + eI * u) / 64), -16, 15)
   g     = e                                       when R <= 0

The slot sum starts from 0, and every shift is arithmetic, so it rounds
towards minus infinity. The ratio u is 64 T/R rounded half up, and each
component of g is rounded half up before it saturates.

The decision is taken from z, not from the 4-bit symbol, because a symbol
that rounds to 0 has lost its sign. With an estimate of half the true
amplitude and the default shift, a unit symbol derotates to plus or minus one
half, which rounds to 1 or 0, so every negative component would be decided
as positive. A zero component of z counts as positive.

The rule keeps the magnitude of the estimate in use and takes its phase from
the correlation, because the magnitude of the channel cannot be told from
the data: a channel h with data d gives the same samples as a channel 2h
with data d/2. Since ``R + jT = conj(e) * C'``, T/R is the tangent of the
angle from e to the correlation, and ``g = e * (1 + j T/R)`` is the estimate
in use turned by that angle. Where e is off in phase by an angle below 45
degrees, the decisions are correct and g takes the phase of h with the
magnitude ``|e|`` divided by the cosine of the angle. A magnitude error is
never corrected. Scaling C by a shift common to both components changes
neither T/R nor the phase, so the products and the one division work on 8-bit
sums. Because a[m] takes the signs of z, ``|zI| + |zQ| = Re(z * conj(a))``,
so R is the slot's sum of ``|zI| + |zQ|`` scaled by ``2^-t``, apart from the
rounding of C'. That sum is at least ``|e| |C| / sqrt(2)``, so R is positive
unless e or every D' of the slot is 0, and g = e is then kept.

An exact estimate stays exact for every channel magnitude, shift k and data
amplitude. With correct decisions C is a real multiple of e, and C' differs
from a real multiple of e by less than one unit per component, while its
larger component is at least 64 in magnitude (or C' equals C where t = 0).
Then ``|T/R| < 0.023``, so ``|u| <= 1`` and ``|e u / 64| <= 16/64``, which
rounds to 0 in both components, and g equals e.

The examples below assume a lone burst without noise and k = 13, so that
``D' = 128 x h x d`` for data d. The first three hold at every weight.

- h = e = 8j, data ``+-3 +- 3j``. Each symbol gives
  ``D' * conj(a) = 6,144j``, so C = 49,152j. The least shift is t = 9,
  because 49,152 >>> 8 = 192 is too large and 49,152 >>> 9 = 96 fits, so
  C' = 96j, R = 8 x 96 = 768 and T = 0. Then u = floor(768 / 1,536) = 0,
  gI = 0 + floor(32 / 64) = 0 and gQ = 8 + floor(32 / 64) = 8, so g = 8j.
- The same with data ``+-7 +- 7j`` (C' = 112j, t = 10) or ``+-1 +- j``
  (C' = 64j, t = 8) also gives g = 8j, and h = e = 5 + 5j with data
  ``+-3 +- 3j`` (C' = 120 + 120j, t = 8) gives g = 5 + 5j.
- h = 8j, e = 4j (an error of magnitude), data ``+-1 +- j``. C = 16,384j,
  C' = 64j, R = 256 and T = 0, so g = 4j. The magnitude is kept, and the
  estimate stays 4j.
- h = 8j, e = 3 + 7j (a phase error of 23 degrees), data ``+-1 +- j``,
  w = 255. The decisions are correct, so C = 16,384j and C' = 64j. R = 7 x
  64 = 448, T = 3 x 64 = 192 and u = floor((24,576 + 448) / 896) =
  floor(27.93) = 27. Then gI = 3 + floor((32 - 189) / 64) = 3 - 3 = 0 and
  gQ = 7 + floor((32 + 81) / 64) = 7 + 1 = 8, so g = 8j, and at w = 255 the
  written estimate is 8j.

The widths of every step are given in the table below. No step saturates
before u. A slot's first symbol loads its own term into the slot sum, so a
sum left over from a reset or a cut slot is never used.

.. table:: Measured estimate formats

   ======================  ======================  ===============================
   Quantity                Format                  Range
   ======================  ======================  ===============================
   completed value D'      20-bit I, 20-bit Q      within -293,764 to 294,784
   decision a              one bit per component   -1 or +1
   term D' * conj(a)       21-bit I, 21-bit Q      within -589,568 to 589,568
   sum of seven terms      23-bit I, 23-bit Q      within -4,126,976 to 4,126,976
   slot sum C              24-bit I, 24-bit Q      within -4,716,544 to 4,716,544
   shift t                 5-bit unsigned          0 to 16
   scaled sum C'           8-bit I, 8-bit Q        -128 to 127
   R                       14-bit signed           -4,064 to 4,096
   T                       13-bit signed           -4,080 to 4,080
   dividend 128 T + R      21-bit signed           within -526,320 to 528,384
   divisor 2R              14-bit unsigned         2 to 8,192 when used
   ratio u                 8-bit signed            -128 to 127, saturated
   eQ * u and eI * u       13-bit signed           within -2,048 to 2,048
   measured estimate g     5-bit I, 5-bit Q        -16 to 15, saturated
   ======================  ======================  ===============================

12.4 Blending
-------------

The estimate written for the next stage blends the measured estimate with the
estimate in use:

::

   e_(s+1)[b, k] = e_s[b, k] + ((w * (g - e_s[b, k]) + 2^7) >>> 8)

per component, where w is the blend weight of the window's configuration
(12.8), an 8-bit unsigned fraction w/256. The difference ``g - e_s`` lies
within -31 to 31 and the weighted difference within -7,905 to 7,905, so 14
bits hold it with the rounding term. The result always lies between ``e_s``
and g, so it needs no saturation. The weight has two exact extremes:

- at w = 0 the estimate never changes, and the final revision gives the base
  revision's symbols bit for bit,
- at w = 255 the written estimate equals g exactly, because
  ``(255 d + 128) >>> 8 = d`` for every d from -31 to 31.

For example, with ``e_s = 3 + 7j``, ``g = 8j`` and w = 128, the real part
becomes ``3 + ((128 x -3 + 128) >>> 8) = 2`` and the imaginary part
``7 + ((128 x 1 + 128) >>> 8) = 8``, so the written estimate is 2 + 8j.

12.5 Respread of the change
---------------------------

In the final revision the respread of stage s (1 to S) adds, for every
symbol m of burst b:

::

   p = e_s(m) * s_(s-1)[b, m] - e_(s-1)(m) * s_(s-2)[b, m]    -496 to 496
   R[o + j] += p * c(q)                                         -511 to 511

per component, with ``e_0 * s_-1 = 0``. The sum telescopes as in 3.6, so
after the respread R holds ``e_s * s_(s-1) * c`` summed over all bursts, plus
the carried sums, and the add-back of 12.2 restores exactly the replica that
the residual removed. The replica sample stays within the 12 bits of section 2.

The base rule of 3.6, which respreads only the change of symbol with the
current estimate, is wrong as soon as an estimate moves. Where a slot's
symbols do not change between two stages, it adds nothing for that slot, and
the slot's replica keeps the earlier estimate while the add-back uses the new
one. Where the symbols do change, it weights each change with the estimate
of its own stage, so the replica mixes the estimates of several stages. The
failing case is a lone burst with h = 8j, data of ``+-1 +- j``, a slot-3
descriptor estimate of 3 + 7j (a phase error), w = 128 and k = 13. Its
slot-3 estimate is 3 + 7j at stage 0 and 2 + 8j at stage 1 (12.3, 12.4), and
the real part of the estimate falls again after stage 1. With the base rule,
the replica sums of that quarter of the burst are wrong from the respread of
stage 2 on. After that respread they are off by ``(e_1 - e_2) * s_0 * c``
at every sample of the slot.

12.6 Write-back
---------------

The blended estimates of stage s are written into the descriptor bank during
stage s's despread sweeps. Slot k of a burst is written as soon as the symbol
processor has completed its eight symbols (8k to 8k + 7), one write per slot,
into bits ``[10k+9:10k]`` (Q in the upper five bits) of the word given by the
table below, through the bank's bit mask. In the table, l is the window's
list slot (5.1). The write of a slot is requested 6 cycles after the symbol
write of its last symbol, from one request register that serves every lane.
The symbol processor completes at most one symbol a cycle, and therefore at
most one slot, so the products and the division of 12.3 are made once for
all lanes, in a pipeline that takes one slot a cycle. Each request is
granted in the cycle in which it is made, as explained with the requesters
below. The sweep is complete only when every write of its group has been
made, so no write-back is made after its sweep.

The table below gives what the pipeline holds in each cycle, counted from
cycle n, in which the symbol write of the slot's last symbol is made. The
divider works on ``64 T + (R >> 1)``, the dividend halved with its rounding
term, whose quotient by R equals u before the saturation.

.. table:: Write-back pipeline

   =======  ==================================================================
   Cycle    Content
   =======  ==================================================================
   n        symbol write of the slot's last symbol, slot sum C and shift t
   n + 1    R and T, and whether R <= 0
   n + 2    sign of the dividend, saturation of u and the quotient's bits of
            weight 64 and 32
   n + 3    the quotient's bits of weight 16 and 8
   n + 4    u, or 0 where R <= 0, which leaves g = e
   n + 5    g
   n + 6    blended estimate in the request register, granted
   =======  ==================================================================

The list entries of the base keep their address. The second half of the bank,
unused by the base, holds a second estimate word per entry, so that each
stage finds both its own estimates and those of the stage before.

.. table:: Descriptor bank words, final revision

   ===================  ========  ==============================================
   Word                 Bits      Content
   ===================  ========  ==============================================
   {0, l, entry[5:0]}   [61:40]   offset and seed as received
   {0, l, entry[5:0]}   [39:0]    e_0 as received, then e_2, written after stage 1
   {1, l, entry[5:0]}   [39:0]    e_1, written after stage 0, then e_3, written
                                  after stage 2
   {1, l, entry[5:0]}   [63:40]   never written or read
   ===================  ========  ==============================================

After stage s the estimates go to word ``{(s + 1) mod 2, l, entry}``, which
held ``e_(s-1)``, no longer needed.

12.7 Lane loads
---------------

In the final revision a lane holds no estimates in its shadow. The shadow
keeps the descriptor fields of the base (offset, seed, code counts and the
active flag), which the lane needs 70 cycles ahead for its code. The
estimates of a sweep are read into the lane's active sets at the start of
that sweep, after every write-back of the sweeps before it has been made:

.. table:: Lane loads of one sweep, final revision

   =====================  ====================================  ================
   Load                   Words a lane, in this order           Into
   =====================  ====================================  ================
   estimates, despread    ``{s mod 2, l, entry}``               e_s set
   stage s
   estimates, respread    ``{(s - 1) mod 2, l, entry}``, then   e_(s-1) set,
   stage s                ``{s mod 2, l, entry}``               then e_s set
   descriptors of the     ``{0, l, entry}``                     shadow
   next sweep
   =====================  ====================================  ================

The sequencer starts the estimate loads in the cycle after sweep_start and
the descriptor loads of the next sweep right after them, one word a cycle,
lane 0 first. The loads of a window's first sweep read only the descriptor
words, before the sweep, as in the base. Lane l can use its own estimates
from ``l + 6`` cycles after sweep_start in a despread sweep and from
``2l + 7`` cycles after it in a respread sweep. A lane starts the product of
a respread symbol only once its e_s word has arrived, so the last lane's
first product is ready ``2 x LANES + 11`` cycles after sweep_start at the
latest, 43 at LANES = 16, while the stream reaches a burst sample 48 cycles
after sweep_start at the earliest. A despread result takes its estimate when
it enters the result buffer, at the end of the burst's first symbol, 25
cycles after sweep_start at the earliest, and lane 15 has its estimates from
cycle 21.

Because every sweep reads its estimates once the previous sweep is complete,
a load never meets a write-back on one word, and a one-group window needs no
second read of its estimates. The estimate words that a sweep reads are never
written during it, because its write-backs go to the other word of each
entry. Its descriptor loads read word ``{0, l, entry}``, which a despread
sweep of an odd stage writes back, but they are made within its first
``2 x LANES`` cycles, the write-backs from 128 cycles on, and they use only
bits [61:40], which a write-back never changes.

The descriptor bank now has three requesters and serves one of them a cycle.
The sequencer's lane loads go first, the write-backs second and the port's
descriptor writes last. A write-back never waits for a lane load, because the
loads of a despread sweep take its first ``2 x LANES`` cycles and the first
slot of a sweep is completed at least 128 cycles after sweep_start. A
write-back never meets a descriptor write on one word, because descriptors
are written into the open list, and the slot of the running window is freed
only after its last write-back. A descriptor write therefore waits for up to
``3 x LANES`` load cycles a respread sweep and ``2 x LANES`` load cycles and
``4 x LANES`` write-back cycles a despread sweep. The port's skid buffer
holds the packets meanwhile.

The special cases are fixed as follows:

.. table:: Write-back in special cases

   ======================  ========================================================
   Case                    Outcome
   ======================  ========================================================
   last stage S            No correlation and no write-back. The stage's despread
                           sweeps end as in the base.
   S = 0                   No write-back. The output equals the base's.
   window with no list     No sweeps, so no correlation and no write-back. The
   or an empty list        window's timing is the base's.
   abort (4.4), also by    The write-backs of slots completed before the cut are
   ``smp_rst_n``           made before the cut sweep counts as drained, and a
                           slot cut part way is dropped. They add at most 6
                           cycles to the drain, so the next window starts
                           within 41 cycles of becoming due. The window's list
                           slot is freed after its last write-back has reached
                           the bank, so a list opened later in that slot is
                           never overwritten. Loads still running when the
                           next window starts are cancelled by that window's
                           own loads, and the beats already read are delivered
                           before any of its own, so every lane holds the new
                           window's words.
   ======================  ========================================================

12.8 Configuration
------------------

The blend weight is set by the configuration write, in bits [46:39]
(``blend_weight``, ``doc/interface.rst``). Like the other fields it takes
effect at the next window start, and a window keeps the weight it started
with. After ``rst_n`` the weight is 0.

The reset value of 0 keeps the final revision's symbols equal to the base's
until the operator writes a weight, because the blending rule awaits the
operator's approval. Only the timing words differ (12.10). Approval then
changes the value written, not the silicon. The base revision ignores
[46:39], so a configuration write for the final revision is valid for the
base. A sender that leaves other bits in [46:39] for the base must write the
intended weight there for the final revision. Bits [61:47] stay ignored in
both revisions.

12.9 Resets
-----------

The final revision adds no clock domain and no crossing, so the reset lengths
of 6.2 hold. The re-estimation state (slot sums, the write-back pipeline,
the write request and the estimates held by the lanes) belongs to the
``clk`` domain.

.. table:: Re-estimation under reset

   ==============  ==========================================================
   Reset           Effect
   ==============  ==========================================================
   rst_n alone     The slot sums, the write-back pipeline and the write
                   request are cleared, and the weight returns to 0 with the
                   rest of the configuration.
                   A write cut by the reset may leave its word undefined,
                   but the word belongs to a list that the reset dropped,
                   and every word that a lane with a burst reads is
                   written again before it is read.
   smp_rst_n       The window in progress is aborted as in 4.4, with its
   alone           write-backs as in 12.7. The weight is kept with the rest
                   of the configuration.
   both            As ``rst_n`` alone, with the grid restart of 6.2.
   ==============  ==========================================================

A window that starts after any reset reads only estimates written in its own
run. Word {0, l, entry} is written by the descriptor itself. Word
{1, l, entry} is read first by the estimate loads of stage 1's first
respread sweep, which start after every despread sweep of stage 0, and so
after the write-backs that wrote all four of its slot fields. A lane without a burst in
the last group may read words that were never written, but it produces no
results, so their content is never used.

12.10 Cycle budget
------------------

Both throughput limits of the base hold unchanged. At full capacity and three
stages the longest sweep must stay within 1,088 cycles and the longest window
within 30,666 cycles, as reported by the testbench's ``FIGURE sweep_cycles``
and ``FIGURE window_cycles`` lines. The base measures them as follows:

.. table:: Base figures and margins

   ============================  ========  ========  ========
   Figure                        Base      Limit     Margin
   ============================  ========  ========  ========
   longest sweep (respread)      1,078     1,088     10
   longest window, 28 sweeps     29,624    30,666    1,042
   ============================  ========  ========  ========

The write-back lengthens only despread sweeps of stages 0 to S - 1. A despread
sweep has no 40-cycle prefetch and a drain 20 cycles longer than a respread
sweep (4.3), so by those parts it is about 1,078 - 20 = 1,058 cycles, and the
timing words of the base's despread-only windows read at most 1,042. A
despread sweep may therefore grow by 20 cycles and still stay at or below the
longest respread sweep, which leaves ``FIGURE sweep_cycles`` at 1,078.

The window margin of 1,042 cycles must also hold the wait of up to 256 cycles
for a list (4.2), so 786 cycles remain for the three stages that write back,
or 262 cycles a stage.

The write-back of a sweep overlaps the sweep. Each slot's write is requested
and granted 6 cycles after the symbol write of its last symbol (12.6), so
only the slot completed last can outlast the symbol writes, by 6 cycles. The
lane loads of a sweep take its first ``2 x LANES`` cycles, or ``3 x LANES`` in a
respread sweep, and every lane has its estimates before it needs them
(12.7), so the loads never lengthen a sweep. The budget and the cost of this
design are listed below.

.. table:: Write-back budget

   ==================================  ==========  ==================================
   Item                                Budget      Cost
   ==================================  ==========  ==================================
   per despread sweep                  20 cycles   at most 6
   per stage, one to four groups       262 cycles  at most 6 a group, 24 at G = 4
   per window at full capacity         786 cycles  at most 72
   ==================================  ==========  ==================================

No cost depends on ``LANES``. In ``make final-bench``, the base's
``workload`` run at weight 0 measures 1,078 cycles for the longest sweep and
29,675 for the longest window, 51 more than the base.

12.11 Changes by unit
---------------------

The re-estimation adds logic to the units listed below.

.. table:: Unit changes, final revision

   =====================  ======================================================
   Unit                   Change
   =====================  ======================================================
   descriptor_input       decodes ``blend_weight`` into the configuration
   sequencer              estimate loads at each sweep's start, the weight in
                          the sweep attributes
   lane (x LANES)         holds ``e_s`` and ``e_(s-1)`` in its active set only,
                          loaded at the sweep's start (12.7); its respread
                          multiplier forms the change of 12.5
   symbol_processor       decisions and two slot sums per lane, then for all
                          lanes one pipeline of the 8-bit scaling, R and T, a
                          7-bit restoring divider, the turn of e, the blend
                          and the write request (``estimate_writeback``)
   descriptor_bank        the third requester and its arbitration: lane loads,
                          then write-backs, then descriptor writes
   lane_loader,           the estimate loads and their order, the list slot and
   list_manager           the weight carried to the sweep
   symbol_path, top       wiring of the write-back request and grant
   =====================  ======================================================

12.12 Size
----------

The specification plans the final revision at about 8% more logic than the
base, which places it at about 48% utilization in the base outline, or about
1,239,000 um2 of synthesized cells over the 2,581,455 um2 outside the SRAMs.
The table below gives the patch's synthesized area by unit and by kind of
cell, as the difference between the final and the base revision's
``unit-report`` (``flow/scripts/unit_kinds.tcl`` on ``1_synth.odb``), both of
commit 62474e4. Flip-flops include their reset, and the kit has no full
adder, so adders and multipliers appear as XOR cells and other logic.
Buffers and tie cells are left out. The row of other units holds the
differences of unchanged units between two syntheses, and rows are rounded to
1 um2.

.. table:: Patch area by unit and kind (um2)

   ======================  ==========  ========  ========  ========  ==========
   Unit                    Flip-flops  Muxes     XOR       Other     Total
   ======================  ==========  ========  ========  ========  ==========
   lanes (x8)              +8,622      -8,619    +5,153    +28,111   +33,267
   symbol processor        +38,799     +1,143    +9,565    +33,528   +83,036
   sequencer and loader    +1,813      +236      +44       +316      +2,408
   descriptor bank         +245        0         0         +647      +893
   descriptor input        +784        +291      -101      +62       +1,035
   symbol path and feed    +490        +89       0         +23       +602
   other units             0           0         +581      -4,019    -3,438
   total                   +50,753     -6,860    +15,242   +58,668   +117,803
   ======================  ==========  ========  ========  ========  ==========

The base synthesizes to 1,142,520 um2 and the final revision to
1,260,322 um2. The patch therefore adds 10.3% to the base, and the final
revision fills 48.8% of the area outside the SRAMs, inside the 47% to 49%
that the floorplan check accepts for it.

In the lanes, the shadow estimate sets are gone (80 flip-flops a lane), and
what remains is the active set of ``e_(s-1)`` with the second half of the
respread multiplier. In the symbol processor, the patch adds 792
flip-flops: the slot sums (368, two 23-bit sums for each of the eight
lanes), the carry of D', the estimate and the lane number to the decision
(119), the write-back pipeline of 12.6 (284) and the write request (21).

12.13 Verification
------------------

The reference model computes the final revision when it is given
``revision="final"``, and the base revision otherwise, whose output it leaves
unchanged. The folders ``final_workload``, ``final_estimates``,
``final_resets``, ``final_blend`` and ``final_writeback_resets`` of
``tests/cases`` hold the final revision's vectors, with the revision in word
10 of ``meta.hex``. They cover full capacity with a weight, the weights 0, 128
and 255, saturated measured estimates, a burst whose descriptor estimates are
off in phase from its channel, an empty window, S = 0, and the weight across
each reset alone and both together. In a one-stage window of ``final_blend``,
a lone burst whose estimates are 32 to 37 degrees off its channel blends
differences g - e of 6 and -7 in both components at w = 255, so the last stage
derotates with estimates written from wide differences. Three more folders
check the measured estimate. In ``final_amplitude`` a lone burst with exact
estimates of 8j and data of +-3 +-3j runs at the weights 0, 64, 128 and 255,
and the testbench fails any symbol that differs from the data sent. In
``final_company`` 16 bursts with exact estimates run at the same weights, and
the testbench reports the last stage's sign errors against the data sent for
each weight. ``final_divider`` reaches the rounding and saturation edges of u
and g and a slot with R = 0. The model's self-test holds a case for every rule
of this section, and for each a wrong variant of the model that the case must
reject.
