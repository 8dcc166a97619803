.. ============================================================================
.. interface.rst : ports, packets and output words
.. ============================================================================

====================
Alytus-PIC interface
====================

1 Ports
=======

The block has the ports below. Every input is sampled on the rising edge of
its clock. Directions are seen from the block.

.. table:: Ports

   ==============  =====  ======  =========  =====================================
   Port            Dir    Width   Clock      Function
   ==============  =====  ======  =========  =====================================
   clk             in     1                  processing clock, 115 MHz
   rst_n           in     1       async      reset of the ``clk`` domain, low
   smp_clk         in     1                  sample clock, 61.44 MHz
   smp_rst_n       in     1       async      reset of the ``smp_clk`` domain, low
   smp_valid       in     1       smp_clk    a sample is on smp_data
   smp_data        in     16      smp_clk    I in [7:0], Q in [15:8]
   desc_valid      in     1       clk        a packet is on desc_data
   desc_ready      out    1       clk        the block takes the packet
   desc_data       in     64      clk        descriptor packet
   sym_valid       out    1       clk        a word is on sym_data
   sym_ready       in     1       clk        the decoder takes the word
   sym_data        out    32      clk        output word
   scan_en         in     1       static     1 in scan shift
   scan_mode       in     1       static     1 in scan test
   scan_in         in     8       both       scan chain inputs
   scan_out        out    8       both       scan chain outputs
   ==============  =====  ======  =========  =====================================

``scan_en`` and ``scan_mode`` must be 0 in functional operation.

2 Sample port
=============

The sample port has no ready. A sample is taken in every ``smp_clk`` cycle in
which ``smp_valid`` is high, at up to one a cycle (the carrier's rate is one
in eight). The port does not take samples while ``smp_rst_n`` is low, and
ignores ``smp_valid`` after its release as given in the specification
(6.2). Samples taken while ``rst_n`` is low, or just after its release, are
counted on the window grid but not stored (the same section gives the edge).

3 Descriptor port
=================

3.1 Handshake
-------------

A packet is transferred in each ``clk`` cycle with ``desc_valid`` and
``desc_ready`` both high. ``desc_ready`` comes from a register. It is low
while ``rst_n`` is low, and whenever the skid buffer at the pins is full.
The skid buffer holds two packets. Packets are handled in order.

3.2 Packets
-----------

Bits [63:62] give the packet type.

.. table:: Packet types

   =======  ===================  ===============================================
   [63:62]  Packet               Effect
   =======  ===================  ===============================================
   00       burst descriptor     appended to the open list
   01       end of list          closes the open list for the named window
   10       configuration write  sets the configuration of the next window
   11       grid restart         ends the discard period after a reset;
                                 no effect otherwise
   =======  ===================  ===============================================

The burst descriptor holds:

.. table:: Burst descriptor

   ==========  =======  ========================================================
   Bits        Field    Meaning
   ==========  =======  ========================================================
   [61:51]     offset   timing offset o in samples, 0 to 2,047
   [50:40]     seed     code seed (a zero seed acts as 1)
   [39:30]     h3       slot 3 estimate, Q in [39:35], I in [34:30]
   [29:20]     h2       slot 2 estimate
   [19:10]     h1       slot 1 estimate
   [9:0]       h0       slot 0 estimate, Q in [9:5], I in [4:0]
   ==========  =======  ========================================================

The end-of-list packet holds the window number in [15:0]. The configuration
write holds:

.. table:: Configuration write

   ==========  =============  ==================================================
   Bits        Field          Meaning
   ==========  =============  ==================================================
   [46:39]     blend_weight   Final revision only. Weight w of the estimate
                              blend (spec 12.4), w/256, 0 after ``rst_n``.
                              The base revision ignores these bits.
   [38:34]     symbol_shift   derotation shift k, 0 to 31
   [33:32]     stages         stage count S, 0 to 3
   [31:24]     factor3        f_3, unsigned fraction of 256
   [23:16]     factor2        f_2
   [15:8]      factor1        f_1
   [7:0]       factor0        f_0, weight of the carried sums
   ==========  =============  ==================================================

All other bits of the end-of-list, configuration and grid-restart packets are
ignored.

3.3 Discard period
------------------

From a reset of either domain, as the ``clk`` domain sees it (specification
6.2), until the next grid-restart packet, every packet is taken and
discarded, configuration writes included, and counts nothing. The sender
issues a grid restart after every reset, power-on included, after the sample
port's ignore period and before its first list.

3.4 Lists
---------

The specification (5.1) gives how lists are formed, the deadline for closing
a list, the outcome of late, early, duplicate, oversized, missing, stale and
far lists, and how long a packet can wait for a slot. While both list slots
are busy, a packet that needs a free slot waits at the head of the skid
buffer, and ``desc_ready`` is low once the buffer is full. A descriptor also
waits in the buffer for up to ``LANES`` cycles a sweep while the sequencer
loads the lanes. In the final revision the loads take up to ``3 x LANES``
cycles of a respread sweep and ``2 x LANES`` of a despread sweep, whose
write-backs take up to ``4 x LANES`` more (spec 12.7).

4 Soft-symbol port
==================

4.1 Handshake
-------------

A word is transferred in each ``clk`` cycle with ``sym_valid`` and
``sym_ready`` both high. Once ``sym_valid`` is high, it stays high and
``sym_data`` stays unchanged until the word is taken. ``sym_valid`` is low
while ``rst_n`` is low.

4.2 Output of a window
----------------------

Every window that starts produces, in order:

1. for each burst b of its list, in list order, a header word and eight
   symbol words (none if the window was aborted),
2. a status word,
3. a timing word.

Windows are sent in the order in which they started. A full window of 48
bursts is 434 words.

.. table:: Header word

   ==========  ==========  ===================================================
   Bits        Field       Meaning
   ==========  ==========  ===================================================
   [31:30]     type        01
   [29:24]     burst       index b in the list
   [23:22]     stages      stage count S of the window
   [21:16]                 0
   [15:0]      window      window number
   ==========  ==========  ===================================================

Symbol word i (0 to 7) of a burst holds symbols 4i to 4i + 3 of the last
stage, symbol 4i + j in bits [8j+7:8j], with I in the lower four bits and Q in
the upper four.

.. table:: Status word

   ==========  ====================  =========================================
   Bits        Field                 Meaning
   ==========  ====================  =========================================
   [31:30]     type                  10
   [29]        aborted               the window was aborted
   [28]        no_list               the window had no list
   [27]        carry_used            carried sums were in use (spec 3.7)
   [26:24]     rejected_lists        lists rejected for their window number,
                                     saturating at 7
   [23:21]     duplicate_lists       duplicate lists, saturating at 7
   [20:15]     dropped_descriptors   descriptors past capacity, saturating
   [14:8]      bursts_lost           this window's bursts not sent (4.3)
   [7:1]       bursts                N, the bursts of the list
   [0]         window_lost           an earlier window was lost (4.3)
   ==========  ====================  =========================================

The rejected, duplicate and dropped counts cover the time between the previous
window's start and this window's start. An aborted window reports no bursts
lost, since none were due. Status and timing words carry no window number,
so the decoder counts windows by their status words.

.. table:: Timing word

   ==========  ===============  ==============================================
   Bits        Field            Meaning
   ==========  ===============  ==============================================
   [31:30]     type             11
   [29:27]                      0
   [26:11]     window_cycles    cycles of the window (spec 8.3), saturating
   [10:0]      sweep_cycles     cycles of its longest sweep, saturating
   ==========  ===============  ==============================================

4.3 A slow decoder
------------------

The symbols of window w stay in their symbol-bank half until the second
window started after it begins, about 30,666 cycles later. The decoder must
take a window's words in that time. The output FIFO holds 16 words. A slower
decoder loses data by these rules:

- When the second window after window w starts, the bursts of window w that
  have not yet been read from the symbol bank are lost. The output reads a
  burst only when its FIFO can hold all nine words, so a burst is sent whole
  or not at all. The status word of window w counts the lost bursts.
- The output holds the records of at most two finished windows. When a third
  window finishes while the oldest has words that are not yet in the FIFO,
  those words are lost, its status and timing words among them, and the next
  status word sent has window_lost set. Words already in the FIFO are always
  sent.

The sweeps never wait for the output.

5 Requests that meet
====================

Where two requests can meet on one address or resource the outcome is fixed.

.. table:: Meeting requests

   ==========================================  ===================================
   Case                                        Outcome
   ==========================================  ===================================
   descriptor write and lane load, desc bank   the lane load goes first
   estimate write-back and lane load, desc     the lane load goes first (final
   bank                                        revision)
   estimate write-back and descriptor write,   the write-back goes first (final
   desc bank                                   revision)
   write-back and lane load on one word        never, because a sweep loads its
   (final revision)                            estimates after the write-backs of
                                               the sweeps before it (spec 12.7)
   write-back and descriptor write on one      never, because the list slot is
   word (final revision)                       freed after its last write-back
   processor write, lane feed and output on    processor and feed first, output
   one symbol bank                             in the free cycles
   read and write of one replica-sum bank      never the same address in a cycle
   configuration write during a window         applies from the next window start
   end-of-list for a window that has started   late: discarded and counted
   end-of-list two or more windows ahead       early: discarded and counted
   second list for one window                  duplicate: discarded and counted
   more than 4 x LANES descriptors             the extra ones dropped and counted
   window starts with no list                  no sweeps, status with no_list
   packet that needs a slot while both slots   waits at the head of the skid
   are busy                                    buffer (3.4)
   packet waiting for an aborted window's      handled when the slot is freed,
   slot, and the next window start             before or after that start, in
                                               free order (spec 5.1)
   decoder slower than required                bursts or windows lost (4.3)
   window not finished when its bank refills   aborted (spec 4.4)
   ==========================================  ===================================
