.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=======================
Alytus-PIC flow runs
=======================

1 Runs
======

Each run below decided something. Slack is at the slow corner with 5% OCV and
0.26 ns of setup uncertainty, hold at the fast corner, both with ideal clocks
until a clock tree exists. Area is the standard-cell area at the stage
reached. A dash means the figure does not exist at that stage.

.. table:: Runs

   =======================  ==========  ===========  =========  ==========  ==========  =======  ==============
   Run                      Stage       WNS (ns)     TNS (ns)   Hold (ns)   Overflow    DRC      Area (um2)
   =======================  ==========  ===========  =========  ==========  ==========  =======  ==============
   synth_lanes12            synthesis   -            -          -           -           -        1,687,000
   place_lanes12_planned    floorplan   -            -          -           -           -        1,687,000
   place_lanes12_grown      placement   -0.50        -0.76      -           -           -        not recorded
   place_lanes8_planned     floorplan   -            -          -           -           -        1,124,943
   place_lanes8_trial       placement   +0.13        0.00       -0.54       -           -        not recorded
   place_base_l8            placement   -0.642       -2.082     -0.206      -           -        1,416,551
   place_base_l8_select     placement   +1.14        0.00       -0.20       -           -        1,433,808
   cts_base_l8              global rt.  +0.065       0.00       +0.028      4,131       -        1,577,753
   grt_base_l8_passage      det. route  -            -          -           0           9        1,597,580
   route_base_l8            sign-off    -4.189       -746.3     -0.412      0           682      1,599,800
   place_wells_all          placement   -            -          -           -           -        not recorded
   place_wells_fp           placement   -            -          -           -           -        not recorded
   route_base_l8_grt        det. route  -1.20        -69.17     -0.16       0           0        not recorded
   route_base_l8_leaves     sign-off    -1.073       -11.69     -0.077      0           645      1,621,460
   place_wells_sides        placement   -            -          -           -           -        not recorded
   closure_tree0            det. route  -            -          -           0           stopped  not recorded
   route_base_l8_closure    sign-off    +0.649       0.00       -0.092      0           12       1,565,300
   place_final_trial        global rt.  -5.22        -1,223     -           0           -        not recorded
   route_base_l8_trees      sign-off    +0.666       0.00       -0.066      0           12       1,561,400
   route_base_l8_corners    sign-off    +0.657       0.00       -0.017      0           0        1,558,600
   route_base_l8_release    sign-off    +0.703       0.00       -0.013      0           0        1,560,400
   route_final_l8           sign-off    +0.350       0.00       -0.012      0           0        1,740,100
   route_base_l8_hold       sign-off    +0.574       0.00       +0.029      0           0        1,569,500
   route_final_l8_hold      sign-off    +0.417       0.00       +0.025      0           0        1,750,100
   route_base_l8_recheck    sign-off    +0.569       0.00       +0.024      0           0        1,570,400
   route_final_l8_recheck   sign-off    +0.445       0.00       +0.032      0           0        1,750,800
   eco_base                 sign-off    +0.567       0.00       +0.072      0           0        1,571,000
   place_final_recovery     placement   +1.00        0.00       -           -           -        1,495,349
   route_final_l8_recovery  sign-off    +0.462       0.00       +0.041      0           0        1,688,600
   route_base_l8_mends      sign-off    +0.747       0.00       +0.069      0           0        1,574,300
   route_final_l8_mends     sign-off    +0.128       0.00       +0.035      0           0        1,733,100
   make_signoff_1_2 base    sign-off    +0.747       0.00       +0.069      0           0        1,574,300
   make_signoff_1_2 final   sign-off    +0.128       0.00       +0.035      0           0        1,733,100
   route_base_l8_lists      sign-off    +0.381       0.00       +0.057      0           0        1,575,600
   route_final_l8_lists     sign-off    +0.314       0.00       +0.011      0           0        1,734,000
   place_final_caps         placement   +0.47        0.00       -           -           -        not recorded
   route_final_l8_caps      sign-off    +0.207       0.00       +0.049      0           0        1,731,600
   =======================  ==========  ===========  =========  ==========  ==========  =======  ==============

The records are:

- ``runs/synth_lanes.rst``: the cell count at each lane count and the choice
  of LANES = 8, with the runs ``synth_lanes12``, ``place_lanes12_*`` and
  ``place_lanes8_planned``.
- ``runs/place_base_l8.rst``: the outline grown to 2,640 x 1,754 um, the
  placed base revision and the fix of its worst paths (``place_lanes8_trial``,
  ``place_base_l8``, ``place_base_l8_select``).
- ``runs/cts_base_l8/summary.txt``: the clock tree, hold repair and the first
  global route, which stopped on overflow in the west column (GRT-0116).
  Its slack is after the tree and repair, on placement parasitics. It started
  from ``place_base_l8`` (commit ``4f57b4e``), before the residual fix.
- ``runs/route_base_l8.rst``: the west passage that cleared global route
  (``grt_base_l8_passage``, commit ``918af6a``, whose detailed route left 9
  shorts at the rs0 and rs2 pin edges), the clock insertion trials, the rows
  cut under the pin keep-outs, and the run of record ``route_base_l8``
  (commit ``55bf50a``).
- ``runs/signoff_base_l8.rst``: the full sign-off run on ``route_base_l8``
  (slack, TNS and hold from sign-off at the slow corner, DRC as markers,
  area from sign-off), the own checks on its final layout, the two well
  keep-out trials cut at the floorplan (``place_wells_all``, a keep-out at
  every SRAM side edge: sample channel 62.2%; ``place_wells_fp``, at the
  descriptor SRAM's east edge alone: 63.6% and top strip west 62.8%), and
  ``route_base_l8_grt`` (the flow of commit ``c9ca4a4`` without its leaf
  correction and well keep-out, on the placement of ``route_base_l8``), whose slack is from
  OpenROAD's extraction of the routed database and whose repair on the
  routed database diverged.
- ``runs/route_base_l8_leaves.rst``: the run of record (commit ``757994f``),
  with the fixes of the first sign-off run, its stages and its full
  sign-off run with ``--record`` (slack, TNS and hold from sign-off, hold at
  the worst corner, DRC as markers, area from sign-off).
- ``runs/route_base_l8_closure.rst``: the closure run (commit ``1f7e7cc``,
  RTL ``f2b076f``), with the well keep-out at every side edge, shared tie
  cells, wire RC fitted to extraction, the registered selects, SRAM output
  and scan_out buffers and the rebalanced clock tree, and its full sign-off
  run with ``--record``. It also records ``place_wells_sides`` (the keep-out
  at all 16 edges on the old RTL, largest region 61.9%) and
  ``closure_tree0`` (the same placement with the previous tree, stopped in
  detailed routing to free cores once the tree comparison was made; its
  figures are the tree comparison at placement parasitics). Its sign-off
  hold is at the slow corner, the worst of the three.
- ``runs/place_final_trial.rst``: the final revision's first cut placed in
  the base floorplan, and a global route of it before any tree or repair
  (slack and TNS with ideal clocks and no repair).
- ``runs/route_base_l8_trees.rst``: the tree and corner fixes after the
  closure run, ``route_base_l8_trees`` (the run of record, tree of
  ``b04fd87``, full sign-off run without ``--record``) and
  ``route_base_l8_corners`` (keep-out past the SRAM corners and the tree of
  ``50feb31``, whose full sign-off run found DRC clean; the run of
  record, signed off with ``--record``).
- ``runs/route_base_l8_release.rst``: the base flow from an empty build
  folder with one commit's scripts (``d01bdec``), with far registers moved
  beyond 200 um and a hold margin of 0.08 ns at global route; clock slew,
  slew and load met, hold open at five rs0 data pins by up to 0.013 ns, and
  the scan capture run's fix for chains of unequal length.
- ``runs/route_final_l8.rst``: the final revision from synthesis to GDS in
  the base floorplan with the base's scripts, its region densities, the
  floorplan comparison, and its full sign-off run (frozen outline, pins and
  pin order pass; hold at two SRAM address pins and load at three pins
  open).
- ``runs/route_base_l8_hold.rst``: both revisions routed again from their
  trees with a hold margin of 0.12 ns at global route
  (``route_base_l8_hold``, ``route_final_l8_hold``); hold met in both, slew
  and load open on a few long nets; both signed off with ``--record``
  (``SIGNOFF OPEN``, electrical open).
- ``runs/route_base_l8_recheck.rst``: the slew and load misses traced to
  nets that the global-route stage changed after its repair, whose final
  guides went round an SRAM; slew and load repaired again on the final
  global routes (``flow/scripts/route_recheck.tcl``), both revisions routed
  again from their trees (``route_base_l8_recheck``,
  ``route_final_l8_recheck``) and signed off with ``--record``:
  ``SIGNOFF PASS`` for both, the runs of record of release 1.0.
- ``runs/route_eco_stage.rst``: the repair on the routed database made a
  stage of ``make final`` (commit ``d55011e``): DRT-1010 traced to
  extraction in the routing session, the SRAM pins' offsets from the track
  pitch, the stage finding nothing to repair on both runs of record
  (``run13`` and ``final4``, rebuilt identical), and one forced round on the
  base (``eco_base``) with its sign-off run.
- ``runs/route_final_l8_recovery.rst``: the final revision's patch broken
  down by unit and kind of cell, the two changes that cut it from +12.2% to
  +8.1% of the base's synthesized area (commit ``9cb58aa``), its placement
  at 47.7% (``place_final_recovery``, the same at 8 and at 7 threads) and
  the run of record of release 1.1 (``route_final_l8_recovery``,
  ``build/flow/final_b``), signed off with ``--record``: ``SIGNOFF PASS``,
  with the final revision's region bounds and the memory of each run.
- ``runs/route_base_l8_mends.rst``: the base with the mends of release 1.2
  (``smp_rst_n`` seen by ``clk`` only through a synchronizer, far lists
  judged at the first half-window flag), the reset-path list before and
  after, and the run of record of release 1.2 (``route_base_l8_mends``),
  signed off with ``--record``: ``SIGNOFF PASS``.
- ``runs/route_final_l8_mends.rst``: the final revision with the three
  mends, placed at 48.8% with four regions above 62.5%; two global routes
  stopped on one Metal5 gcell of the symbol channel, and a third with less
  of Metal5 reserved routed clean. A first repair stage on the routed
  database, reading one SPEF for both corners, left sign-off's setup at
  -0.262 ns and one register clock pin at 328 ps of slew; the stage
  changed to read sign-off's capacitance units and to give far registers
  their own leaf buffer (commit ``476019c``), and the run of record of
  release 1.2 (``route_final_l8_mends``) was signed off with ``--record``:
  ``SIGNOFF PASS``.
- ``runs/make_signoff_1_2.rst``: ``make signoff`` from a clean checkout of
  ``4a88a00`` with an empty build folder rebuilt both revisions, repair
  stage included, and gave ``SIGNOFF PASS`` on both with every own check
  passing, at the figures of both runs of record.
- ``runs/route_base_l8_lists.rst``: the mend of the list slots at the first
  half-window flag after a reset (defect D4), its test in ``far_lists`` on
  three RTLs, and the base's run of record of release 1.3
  (``route_base_l8_lists``, RTL and flow of ``9086fb5``), signed off with
  ``--record``: ``SIGNOFF PASS``, 29 passed. Its hold is at the fast
  corner; the slow corner's is +0.002 ns.
- ``runs/route_final_l8_lists.rst``: the final revision's run of record of
  release 1.3 (``route_final_l8_lists``), whose placement is over three
  region bounds, the repair stage's changes for antenna diodes on a clock
  net (``2ff251b``) and for registers on long branch nets (``9519f9e``),
  a first sign-off that failed on the clock slew at one register, and the
  full sign-off run with ``--record`` after the second change:
  ``SIGNOFF PASS``, 30 passed.
- ``runs/route_final_l8_caps.rst``: partial placement blockages that cap
  the density of nine regions during the final revision's global placement
  (``flow/scripts/place_density.tcl``), set from twenty placement trials
  (``place_final_caps``, trial z1 kept), and the final revision's run of
  record of release 1.3 (``route_final_l8_caps``), whose placement holds
  every region bound, signed off with ``--record``: ``SIGNOFF PASS``, 30
  passed, with all nine own checks passing.
