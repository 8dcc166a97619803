.. ============================================================================
.. design_review.rst : review findings and their resolution
.. ============================================================================

============================
Alytus-PIC design review
============================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding gave a failing case. The table lists
each finding, its severity, the fix adopted (or the reason for none) and the
test or run that covers it.

.. table:: Plan review findings

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   O1    Lone burst, h = 8j, s = 7 + 7j,     serious   Add-back is f x 128 x h x prior       model self-test ``o1``;
         f = 1/2: adding the 4-bit symbol              symbol, before derotation             bench run ``geometry``
         back fades the burst stage by                 (spec 3.9)
         stage
   O2    Output of window w on a single-     serious   Fixed-priority arbiter per symbol     bench runs ``workload``,
         port bank collides with window                bank, output in free cycles,          ``slow_consumer``
         w + 1's stage-1 writes                        deadline at window w + 2 (interface
                                                       4.3)
   O3    Estimated cells pick 10 lanes       minor     Window figure measured at             first synthesis record in
         while the figures assume 48                   4 x LANES bursts; floorplan redrawn   ``runs/``
         bursts                                        for the chosen LANES
   L1    ``smp_rst_n`` alone strands both    serious   Lists of unstarted windows dropped,   bench run ``reset_smp``
         lists and blocks the port                     port accepts at once (spec 6.2)
   L2    Window origin uncertain after a     serious   Grid kept in ``smp_clk`` domain,      bench run ``reset_both``  
         reset (release on 2nd or 3rd edge)            ignore period of 16 cycles (spec
                                                       6.2)
   L3    IR-drop share with the chip         n/a       Not adopted: the block is one flat    ``ir`` check, feed points
                                                       level and 3% is its own drop from     in ``doc/integration.rst``
                                                       its TopMetal1 pins
   L4    One SRAM power figure for every     minor     Merged with B3                        ``power`` check
         macro type
   L5    Scan mode against clock-gate test   minor     ``scan_en`` drives the test enable,   scan shift simulation,
         enable contradict                             ``scan_mode`` only bypasses reset     ``equiv`` with scan_en = 0
                                                       synchronizers (spec 6.3)
   B1    Centre field at 77 to 85% after     serious   Region budget from first synthesis,   per-region density in the
         growth                                        field holds lanes only                floorplan check
   B2    Channel-mouth strips at 92 to 96%   serious   Tree and residual k spread into       per-region density in the
                                                       their own channel                     floorplan check
   B3    SRAM power counted twice            minor     SRAM power from Liberty under the     ``power`` check
                                                       workload's activity
   B4    Fill and drain depths disagree      minor     One pipeline depth at both ends       ``FIGURE sweep_cycles``
                                                       (spec 4.3)
   ====  ==================================  ========  ====================================  ==========================

2 Second review
===============

A second reading of the plan gave three more cases. Each held for the plan
and is fixed in the specification, the model and the RTL.

.. table:: Second review findings

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   R1    Bursts of window w overlap the      serious   Replica sums carried into the next    bench run ``geometry``;
         first half of window w + 1 but                window's first half, respread adds    status bit ``carry_used``
         are never cancelled there                     only each replica's change (spec
                                                       3.6, 3.7)
   R2    After ``rst_n`` alone the ``clk``   serious   Half-window number carried through    bench run ``reset_clk``
         domain cannot number windows                  the sample FIFO with the flag of the
                                                       first sample (spec 6.1)
   R3    After ``smp_rst_n`` alone the rest  serious   Packets discarded until a grid-       bench run ``reset_smp``
         of an old list is accepted for a              restart packet (interface 3.3)
         window of the new grid
   ====  ==================================  ========  ====================================  ==========================

3 Changes after the plan
========================

The changes below alter the plan's architecture. They are listed for review
with the findings that caused them.

.. table:: Architecture changes

   ==================================  =====================================  =============
   Change                              Reason                                 Finding
   ==================================  =====================================  =============
   replica sums alternate between two  keeps the carried sums in place        R1
   bank sets by half-window
   respread adds the change of each    lets sums carry across windows         R1
   replica, reading both symbol banks
   timing word after the status word   carries the throughput counters to     none
                                       the port, where the testbench reads
                                       them
   packet type 11, grid restart        ends the discard period                R3
   symbol-bank half chosen by a        keeps halves alternating across a      L1
   toggle per started window           ``smp_rst_n``, which renumbers
                                       windows
   ==================================  =====================================  =============

4 Specification review
======================

The specification, with the changes above, was reviewed by a reviewer with
no part in it. The table lists the faults shown with a failing case.

.. table:: Specification review findings

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   S1    Respread of symbol changes alone    serious   Final revision respreads the change   final revision's bench
         loses a quarter of a burst once               of estimate times symbol, keeping
         the final revision changes h                  old estimates (spec 12)
   S2    A burst at offset 2,047 is          serious   Due window waits up to 256 cycles     bench run ``descriptors``
         measured at the window's end, so              for its list (spec 4.2, 5.1)
         its list is always late
   S3    Discard period after power-on or    serious   Discard after any reset until a       bench run ``descriptors``, ``reset_clk``
         ``rst_n`` alone undefined                     grid-restart packet (interface 3.3)
   S4    A window lost whole while its       minor     Words already in the FIFO are always  bench run ``slow_consumer``
         header waits on the port                      sent (interface 4.3)
   S5    Loss deadline named by window       minor     Deadline counted in started windows   bench run ``slow_consumer``
         number fails after ``smp_rst_n``              (interface 4.3)
   S6    bursts_lost wraps at 64 bursts      minor     Field widened to 7 bits               bench run ``slow_consumer``
   S7    A list for a far window holds a     minor     Lists more than one window ahead      bench runs ``descriptors``,
         slot and blocks the port                      rejected and counted; those closed    ``far_lists``
                                                       before the first half-window flag
                                                       after a reset are judged at that
                                                       flag (D2, spec 5.1)
   S8    "below, modulo 2^16" undefined      minor     Signed modulo compare (spec 5.1)      bench run ``descriptors``
   S9    Samples just after ``rst_n``        minor     A sample at the first ``smp_clk``     bench run ``reset_clk``
         release stored or not by phase                edge after the release is lost, one
                                                       at the second may be (spec 6.2)
   S10   carry_used for an empty window      minor     Defined as the carry condition with   bench run ``descriptors``
                                                       at least one burst (spec 3.7)
   S11   Status under backpressure not       minor     Bench checks prefix and counts        bench run ``slow_consumer``
         computable bit-exactly                        (spec 11)
   S12   Despread range off by one           minor     Range corrected (spec 2)              model self-test
   S13   Despread drain 34 against parts     minor     Drain is 27 cycles (spec 4.3)         ``FIGURE sweep_cycles``
         that sum to 27
   ====  ==================================  ========  ====================================  ==========================

5 Layout review
===============

A reading of the first routed runs and their sign-off reports gave the
cases below. Each that held is fixed at its cause; the table names the run
that shows the result.

.. table:: Layout review findings

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   P1    Cells 1.28 to 1.44 um from an SRAM  serious   Every SRAM side edge that rows meet   ``drc`` in the full
         side edge break NW.b1, NBL.c and              keeps 3.84 um free (floorplan 5)      sign-off run
         NBL.d at some edges
   P2    One tie cell per tied pin, 6.3% of  minor     Tie cells shared by up to eight       ``tie_share`` lines of the
         the placed area, two thirds on                loads within 30 um                    placement log,
         registers' reset pins                                                               ``scripts/tie_report.tcl``
   P3    Estimated wire load on Metal5 is    serious   Wire RC fitted by layer to sign-off   ``scripts/rc_correlation.*``
         0.086 fF/um, extracted 0.208; the             extraction, scaled by corner
         worst path reads +0.08 ns at
         global route and -1.07 ns routed
   P4    One select from the sweep register  serious   Selects registered beside each of     ``slack``; proofs
         drives 128 old-sum bits across the            the four positions from the           ``scripts/equiv_sweep_*``
         die                                           sequencer's next sweep value
   P5    SRAM clock pins reached 0.3 to      serious   Delay chains shortened so each SRAM   ``slack`` (hold)
         0.5 ns after their launching                  clock pin leads its launching
         registers (hold -1.49 ns before               registers by 0.1 ns
         repair)
   P6    Descriptor SRAM outputs drive       minor     SRAM outputs that leave their         ``electrical``
         86.7 fF against 64 fF                         channel are buffered beside the pin
   P7    scan_out ports driven by a chain's  minor     Buffer added when the chain is        ``electrical``
         last flop without a buffer                    stitched
   P8    The routed-database repair stops    serious   Not held as stated: the SRAM pins     ``make final`` (stage
         on off-grid SRAM pins; snapping               stand 0.51, 0.855, 0.865, 3.4 and     ``5_4_eco``),
         the macro origin to the track                 5.61 um apart, so no origin puts      ``runs/route_eco_stage.rst``
         pitch would cure it                           more than 13 of 348 on the 0.48 um
                                                       grid. The stop came with extraction
                                                       in the routing session; the stage
                                                       extracts in a session of its own
   P9    The sym_data registers hang behind  serious   Leaves behind an SRAM move to a       ``clocks``, own check
         an SRAM column on the longest                 nearer parent of the same tree        ``clock-insertion-final``
         branch (port skew 0.599 ns,
         insertion 3.041 ns)
   P10   A scan shift with scan_en and       minor     Shift with scan_mode low and one      ``make scan-shift``,
         scan_mode both high passes a test             capture edge                          ``make scan-mode-bad``
         enable wired to the wrong input
   P11   The second mutant draw catches 24   minor     Bench run ``reset_edge``; the read    ``mutants`` (README lists
         of 30                                         enable of a single-port SRAM during   the survivors),
                                                       a write is checked by the bench's     ``tb/sram_1p_*_model.sv``
                                                       macro models; the rest of the
                                                       survivors listed
   P12   After an abort, sections 4.2 and    minor     The window takes its list,            no directed test yet; the
         4.4 put a window's start at                   configuration and counts at its       ``offer_config`` survivor
         either end of a gap of up to 15               start, timed from its due time, and   (README)
         cycles, so a configuration write              its first sweep begins once the cut
         in the gap has no single expected             sweep has drained (spec 4.2, 4.4,
         outcome                                       8.3)
   ====  ==================================  ========  ====================================  ==========================

6 Final revision review
=======================

Section 12 of the specification was reviewed by a reviewer who read only the
requirements, the specification and the interface. Each case was then traced
through the final revision's RTL. The table lists the faults shown with a
failing case.

.. table:: Final revision review findings

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   F1    The correlation counts the data     serious   Mended as defect D3 (section 8):      bench runs
         amplitude twice: at the sample                the measured estimate is the          ``final_amplitude``,
         scale of 3.9 (h = 8j, data 7 + 7j)            estimate in use turned by the         ``final_company``
         g saturates at 15j and the stage-2            measured phase error (spec 12.3)
         replica is 1.75 times the burst
   F2    When the next sweep's lane loads    minor     Loads run from the cycle after        bench run
         are made is not stated, so the                sweep_start, before the first         ``final_workload``
         drain at LANES = 16 could exceed              write-back at 128 cycles or later
         1,088 cycles                                  (spec 12.7, 12.10)
   F3    A list slot freed at an abort       minor     The slot is freed after the last      bench run
         while write-backs wait could let              write-back, also under ``smp_rst_n``  ``final_resets``
         one overwrite a new list's                    (spec 12.7)
         descriptor
   F4    The 35-cycle restart after an       minor     Write-backs add at most 6 cycles to   bench run
         abort no longer holds                         the drain, first sweep within 41      ``final_resets``
                                                       (spec 12.7; 36 before D3)
   F5    In a one-group window the text      minor     First a refresh after the sweep;      bench run
         says loads and write-backs never              since section 7 every sweep loads     ``final_estimates``
         meet on one word, which is false              its estimates at its start, after
                                                       the write-backs (spec 12.7)
   F6    The interface does not give the     minor     Four rows added: loads, then          bench run
         outcome of a write-back against a             write-backs, then descriptor writes   ``final_workload``
         lane load or descriptor write                 (interface 5)
   F7    "At weight 0 the output equals the  minor     Symbols equal bit for bit, timing     ``final-base-bench``
         base" fails for the timing word               words may read other counts (spec
         (29,639 against 29,624 cycles)                12.1, 12.10)
   ====  ==================================  ========  ====================================  ==========================

7 Area recovery review
======================

The final revision's area was recovered by two changes to its architecture:
each sweep loads its own estimates into the lanes' active sets at its start,
so that the lanes keep no estimates in their shadows, and each slot sum starts
from the rounding term of the measured estimate, so that one register stage
goes (spec 12.3, 12.7, 12.12). The change was reviewed before its RTL was
accepted by a reviewer who read only the requirements, the specification with
the change and a summary of it, and who worked the cases of the sweep and
window budgets, resets and aborts in mid-stage and the weight changed between
stages. The table lists the faults shown.

.. table:: Area recovery review findings

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   G1    A window due in cycle 1 of a        serious   The next window's loads cancel the    argument in spec 12.7; the
         sweep: at LANES = 16 the start                loads still running, and the beats    bench's abort runs
         loads run to cycle 53, and the                already read reach the lanes within   (``final_resets``,
         text did not say whether they                 4 cycles, before any of the new       ``reset_*``) hold no
         still write the shadows of the                window's own (spec 12.7)              directed case (README)
         next window
   G2    The last lane's estimate arrival    minor     One timeline: e_s from 2l + 7, the    probe over the 14 final
         and its first use were given                  first product by 2 x LANES + 11,      bench runs; LANES = 16 by
         with two different figures                    the first burst sample from cycle     argument only
                                                       48 (spec 12.7)
   G3    The slot sum's value after a reset  minor     The rounding term is loaded with the  bench runs
         or a cut slot was not stated for              first symbol's term of every slot,    ``final_writeback_resets``,
         a sum seeded with 2^10                        so a leftover sum is never used       ``final_estimates``
                                                       (spec 12.3)
   G4    "The words that a sweep reads are   minor     Restated: its estimate words are      bench run ``final_estimates``
         never written during it" is                   never written, and its descriptor
         false for its descriptor loads                loads use bits [61:40] only, before
                                                       any write-back (spec 12.7)
   G5    Section 5.1 and the abort row kept  minor     5.1 refers to 12.7; the abort row     bench run ``final_resets``
         figures that the change made                  gives 1 cycle and 36
         stale
   G6    The rows of the area table did not  minor     A row for the differences of          ``make VARIANT=final
         add up to its totals                          unchanged units (spec 12.12)          unit-report``
   ====  ==================================  ========  ====================================  ==========================

The reviewer also asked whether the path from a slot's last term through the
saturation of g meets the clock at the slow corner. In the sign-off run of
``route_final_l8_recovery`` the worst such path, from the lane number of the
derotation stage to the measured estimate, has +0.570 ns of slack at the
slow corner with 5% OCV (``runs/route_final_l8_recovery/setup_func_slow.txt``).

8 Defects of release 1.1
========================

Release 1.1 was simulated at its ports against the specification and the
interface, and three defects of the design were found. Each was mended in the
RTL of both revisions (the third in the final revision only), and each has a
test that fails on the RTL of release 1.1. The table lists them.

.. table:: Defects of release 1.1

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   D1    ``smp_rst_n`` cleared the grid      serious   ``clk`` sees ``smp_rst_n`` only       ``make check-reset-paths``
         flag, the FIFO's read side and the            through a two-stage synchronizer      (575 register bits on
         sample packer asynchronously, so              reset by ``rst_n``; the               release 1.1, none now);
         its fall late in a ``clk`` cycle              FIFO's read side and the packer are   bench run
         could tear the pin buffer, a                  reset by ``rst_n`` and cleared        ``reset_smp_phases``
         configuration write or a cut                  synchronously during the grid         (zero-delay, passes on
         window's record                               restart (spec 6.2)                    both)
   D2    Lists closed for windows 0x4000     serious   Closed lists are judged at the first  bench run ``far_lists``
         ahead before the first                        half-window flag after a reset, and
         half-window flag after a reset                those more than one past its
         held both slots, and every window             half-window are freed and counted as
         started without its list for                  rejected (spec 5.1); lists below it
         16,384 windows                                too since D4
   D3    Final revision: the measured        serious   The measured estimate is the          bench runs
         estimate was the channel times                estimate in use turned by the         ``final_amplitude``,
         the data amplitude, so exact                  measured phase error T/R, so it       ``final_company``,
         estimates with data of +-3 +-3j               takes its phase from the correlation  ``final_divider``; model
         moved to 15j at any weight                    and its magnitude from the estimate   self-tests
                                                       in use (spec 12.3)
   ====  ==================================  ========  ====================================  ==========================

9 Review of the mends
=====================

The three mends were reviewed before their RTL was accepted by a reviewer who
read only the requirements, the specification of release 1.1 and the rule of
each mend, and who worked resets at every phase and at the minimum length,
lists at the window-number boundaries, and the measured estimate over data
amplitudes, estimate errors, shifts and saturation. The table lists the
faults shown, against the rules as first proposed.

.. table:: Review findings of the mends

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   M1    ``smp_rst_n`` clears the FIFO's     serious   The read side takes the write         argument (spec 6.2); zero-
         write pointer, which the read                 pointer through three stages, one     delay simulation cannot
         side sees through its own                     more than the restart, so the         show it
         synchronizer: it could see the                restart never reaches it later than
         cleared pointer one edge before               the cleared pointer
         the restart and pop a stale
         first-sample flag
   M2    A window start in the cycle in      minor     Both outcomes stated as free (spec    no directed test
         which the restart is first seen               6.2)
         has two outcomes at the port, and
         neither was stated
   M3    Far lists freed only at the next    minor     Judged at the first half-window       bench run ``far_lists``
         window start held the port for                flag instead, against its
         up to 92,250 cycles and lost the              half-window (spec 5.1)
         first window's list
   M4    A measured estimate scaled by the   serious   The measured estimate is the          model self-tests (exact
         mean soft-symbol amplitude is                 estimate in use turned by the         estimates of 8j, 5 + 5j
         exact only where ``|e|^2`` is                 measured phase error T/R, taken from  and 11j at k = 12 and 13,
         2^(k-7): 5 + 5j and 11j moved,                z before the shift and clip, so       and every e with C = k e)
         and k = 12 halved 8j                          exact estimates stay exact for any
                                                       magnitude, shift and amplitude
   M5    Soft components that round to 0     serious   As M4: no rounded symbol enters the   model self-tests; bench
         leave the amplitude sum but stay              measurement                           run ``final_estimates``
         in C, so g overshot (15j in the
         case of spec 12.5)
   ====  ==================================  ========  ====================================  ==========================

No rule can correct an error of the estimate's magnitude, because a channel
h with data d and a channel ch with data d/c give the same samples. The
final revision therefore corrects phase errors below 45 degrees and keeps
every estimate's magnitude. The slot sum is scaled to 8 bits and the
estimate is turned by T/R in steps of 1/64 (spec 12.3), and an exact
estimate still gives a turn below half a unit, so it stays exact.

10 Defects of release 1.2
=========================

Release 1.2 was simulated at its ports against the specification and the
interface, on both revisions, and one defect of the same cause as D2 was
found. The table lists it with its fix and its test, which fails on the RTL
of release 1.2 in both revisions.

.. table:: Defects of release 1.2

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   D4    ``rst_n`` alone 900 samples before  serious   At the first flag f after a reset     bench run ``far_lists``
         half-window k, then end-of-lists              every closed list but those for f     (second and third resets;
         for k - 2 and k - 1 before its                and f + 1 is freed and counted as     release 1.2 fails at
         flag: both lists were kept and                rejected, and the next window to      windows 11 and 16, the
         held both slots with no window                start is f until the next flag, so    first rule alone at 16);
         active, window k started without              an end-of-list for f - 1 after it is  model self-tests
         its list about 61,600 cycles                  late (spec 5.1)
         later and lost its bursts
   ====  ==================================  ========  ====================================  ==========================

The mend was reviewed before its layout was accepted, against the
requirements, the specification and the rule alone. The review worked
resets of each domain, end-of-lists before, in and after the first flag,
window numbers at the 2^16 wrap and the rejected count's saturation, and
ran the far-list boundary stimuli of the model's self-test on the RTL bench
(all pass). The table lists the faults shown.

.. table:: Review findings of the mend

   ====  ==================================  ========  ====================================  ==========================
   Id    Failing case                        Severity  Fix                                   Covered by
   ====  ==================================  ========  ====================================  ==========================
   N1    Two end-of-lists for window 0x102   minor     Stated: the list is lost either way,  model self-test (both
         after ``rst_n`` with f = 2: before            and only the count differs (spec      sides of the flag)
         the flag they count 1 rejected and            5.1)
         1 duplicate, after it 2 rejected,
         against the claim of one outcome
   N2    Lists for 0x102 and 2 closed        minor     Stated: until the first flag every    bench run ``far_lists``
         before the first flag hold both               closed list holds its slot, far       (first reset: lists for
         slots with no window active, and a            lists included, and a packet can      0x4002 and 0x4003)
         descriptor of list 3 waits about              wait until that flag (spec 5.1)
         15,700 cycles for the flag
   ====  ==================================  ========  ====================================  ==========================
