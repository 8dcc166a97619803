.. ============================================================================
.. route_base_l8_leaves.rst : the base revision with the sign-off fixes
.. ============================================================================

===================================================
Base revision with the fixes of the first sign-off
===================================================

1 The run
=========

``route_base_l8_leaves`` ran the flow of commit ``757994f`` on the
synthesized netlist of ``0436181``, on 8 threads (12 for the final report
and GDS), from synthesis to GDS. Synthesis, floorplan and global placement
are those of ``route_base_l8``: its global placement database has the same
checksum (``789fcc179d6616f83065``), and the clean clone that CI built
placed it to the same region densities. What changed against
``route_base_l8`` (``runs/signoff_base_l8.rst`` section 4):

- the east edge of ``u_descriptor_bank/u_desc`` keeps 5 um free of rows,
  cut before legalisation (``place_wells: 32 rows cut``);
- after the tree, the symbol processor's top buffer is cloned and leaf
  buffers are moved back beside their clock pins, then the tree's repair
  runs with a hold margin of 0.08 ns;
- repair runs inside global routing, with slew and load margins of 50% and
  a hold margin of 0.02 ns.

2 Stages
========

Placement: every region within 62% (top strip east 62.0%, field 61.8%,
sample channel 59.9%), ``check_floorplan`` and ``check_placed`` pass, and
``signoff run --early`` passes on the placed database.

Clock tree and its repair:

::

   split_clock_fanout: clkbuf_0_u_symbol_path\/processor_clk drove 16, 8 moved to clksplit_1
   count_far_clock_leaves: 172 leaf buffers more than 20 um outside their registers' box
   pull_clock_leaves: 172 leaf buffers moved back to their registers
   count_far_clock_leaves: 0 leaf buffers more than 20 um outside their registers' box
   worst slack max -0.02     (before repair, placement parasitics)
   worst slack min -1.49
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   worst slack max -0.03     (after repair)
   worst slack min -0.12

The worst hold path before repair ends at the descriptor SRAM's data pins
(``A_DIN[36]``, -1.49 ns): its clock pin is reached late by the macro
tree. The repair stalled at -0.986 ns there for about 2,000 moves and ended
at -0.123 ns; the rest was left to global routing.

Global route with repair:

::

   repair_design -verbose -cap_margin 50 -slew_margin 50
   [INFO RSZ-0034] Found 436 slew violations.
   [INFO RSZ-0036] Found 274 capacitance violations.
   [INFO RSZ-0038] Inserted 581 buffers in 533 nets.
   [INFO RSZ-0046] Found 219 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 199 hold buffers.      (hold -0.587 to +0.021 ns)
   worst slack max 0.08
   Total 2347335 754504 32.14% 0 / 0 / 0           (no overflow)

Detailed route ended with no violation, after 64 iterations that stayed at
one to three Metal2 spacing markers on the net of ``scan_out[5]`` at the
south edge, and a round of antenna repair (48 nets) that routed clean:

::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 48 antenna violations.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The flow's own final report (OpenROAD extraction) read setup -0.62 ns,
TNS -4.06 ns, and hold -0.08 ns at an SRAM input.

3 Sign-off
==========

The full ``signoff run signoff/alytus_pic.toml -j 14 --record`` on this
run's GDS, both modes, every corner:

::

   SIGNOFF FAIL alytus_pic-base (not signed off): 25 passed; failed: record;
   open: drc, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults

Every other check passed: lock, design, bench, size, placement, structure,
antenna, grid, parasitics, crossings, corners, equiv, coverage, macros,
exceptions, constrained, sdc, mutants, power (110.9 mW), gatesim (on the
synthesized and this final netlist), routing, rtl, ir, lvs and goals.
``record`` failed only on a pending row that had nothing left under it
(the run wrote ``runs/signoff.csv``), and the row is removed. Its figures
line:

::

   synth_cells=83520 die_area_um2=4.6672e+06 core_area_um2=4.6303e+06
   cell_area_um2=1.6215e+06 wire_length_um=5.5179e+06 power_mw=110.91
   period_ns=8.695 setup_slack_ns=-1.0725 hold_slack_ns=-0.077452

.. table:: Sign-off against route_base_l8

   ===========================  ==========================  ==========================
   Item                         route_base_l8               route_base_l8_leaves
   ===========================  ==========================  ==========================
   setup, slow corner           -4.189 ns, 571 endpoints    -1.073 ns, 24 endpoints
   hold, slow / typ / fast      -0.412 / -0.248 / -0.224    -0.055 / -0.053 / -0.077
   hold endpoints missing       130 / 133 / 229             23 / 21 / 71
   slew pins over, slow         304 (6.59 ns)               2 (2.566 ns)
   load pins over, slow         92 (450.9 fF)               7 (86.7 fF, SRAM outputs)
   fanout over                  1 (16)                      0
   clock slew over, typical     137 pins (275.4 ps)         7 pins (372.5 ps)
   port skew, slow              passed                      0.599 ns against 0.5
   DRC                          682 well markers            645 well markers, other edges
   IR drop VDD / VSS            0.163% / 0.216%             0.115% / 0.087%
   ===========================  ==========================  ==========================

Own checks on the final layout: ``check-routed`` passes (102,469 nets
routed, nothing above Metal5 but the grid's 70 TopMetal1 straps, nothing on
TopMetal2), ``scan-shift`` passes (8 chains, 512 bits each, 82 s),
``four-state`` passes, and ``clock-insertion-final`` fails: 3.041 ns at
``u_symbol_path/u_output/sym_data[3]/CLK`` (registers 1.941 to 3.041 ns,
SRAM pins 2.368 to 2.846 ns), against 3.0 ns.

4 What is left, and why
=======================

- Setup: 22 of the 24 endpoints are write-data registers of the
  accumulation network, at the end of paths from the sequencer's sweep
  counter. Global-route estimates read +0.08 ns there; the extracted
  layout reads -1.07 ns.
- Hold: the SRAM inputs of rs1, rs2, rs6 and smp1 and 30 scan inputs, by up
  to 0.077 ns: the repair at global route aimed at 0.02 ns.
- Both would be repaired on the routed database, but that stage does not
  route (``runs/signoff_base_l8.rst`` section 5).
- Clock: the output registers ``sym_data`` are clocked up to 0.6 ns after
  the tree's mean, which breaks the port skew limit and the own 3.0 ns
  insertion bound; their leaf hangs at the end of the tree's longest branch
  to the east edge. Seven packer registers keep a slow clock pin.
- The descriptor SRAM's outputs drive up to 86.7 fF against the 64 fF of
  its Liberty: nothing buffers them.
- DRC: the east edge of ``u_desc`` is clean, but the same three well
  rules now fail along the east edges of smp0 and smp1 (x 837.80) and the
  west edges of sym0 and sym1 (x 1,859.40): NW.b1 412, NBL.d 209, NBL.c 24.
  Those edges passed in ``route_base_l8`` at the same 1.28 to 1.44 um gap,
  so it is the cells that abut, not the rows' phase alone, that decide it.
  A 5 um keep-out at every side edge, cut before legalisation, would take
  about 15,000 um2 of rows from the field, which stands at 61.8% of its
  62%.
- ``scan_out[0]``, ``[3]`` and ``[6]`` are driven by the last flop of their
  chains without a buffer: the chains are stitched after the flow buffers
  the ports. The same stood in ``route_base_l8``.

The layout picture is ``runs/route_base_l8_leaves/layout.png``.
