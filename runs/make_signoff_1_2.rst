.. ============================================================================
.. make_signoff_1_2.rst : release 1.2 rebuilt from a clean checkout
.. ============================================================================

=========================================
Release 1.2 rebuilt from a clean checkout
=========================================

1 Run
=====

``make signoff PAIR_CORES=7`` ran in a clean clone of commit ``4a88a00``
with an empty build folder. It rebuilt both revisions from their RTL, the
base's and the final revision's flows side by side at 7 threads each, with
the repair stage on the routed database as a stage of ``make final``. It
then ran the base's own checks and full sign-off once the base's flow had
ended, and the final revision's once both had ended. No stage was restarted
or edited by hand.

For parts of the run the machine also carried a landing check and bench and
mutant runs at 2 or 3 threads, so the durations below are longer than on an
idle machine. The repair stage logs
no duration and is not in the totals.

.. table:: Flow durations

   ======================  ===========  ===========
   Stage                   Base (s)     Final (s)
   ======================  ===========  ===========
   synthesis               94           100
   floorplan               39           43
   placement               782          934
   clock tree              267          309
   global route            1,990        2,515
   detailed route          3,854        6,834
   fill cells              6            7
   report and GDS          442          521
   total                   7,474        11,263
   ======================  ===========  ===========

2 Repair stage
==============

On the base the repair stage found nothing to repair and kept the routed
database::

   worst slack max 0.75
   worst slack min 0.07
   [INFO FLW-0503] nothing to repair: 5_route.odb is 5_3_fillcell.odb unchanged

On the final revision it made the same repair as the run of record
``route_final_l8_mends``, one round, from the routed and filled database::

   worst slack max -0.50
   [INFO FLW-0502] violations on the extracted routed database: setup 20 hold 0 slew 0 load 0 {far clock} 1; fanout over the limit, diodes counted, 6
   [INFO FLW-0506] u_datapath/u_accumulation_network/pipe_word\[0\]\[1\]$_DFF_P_: own leaf buffer clkbuf_leaf_eco_1_wire40846 on net40845
   [INFO FLW-0501] 34 cells new, resized or moved; 66 nets rerouted
   worst slack max 0.13
   worst slack min 0.03

3 Sign-off
==========

Both sign-off runs ended in ``SIGNOFF PASS``, and every own check passed on
both. The table compares this run's figures with those of the runs of
record (``runs/signoff.csv``).

.. table:: Clean checkout against the runs of record

   ==========================  ===================  ===================
   Figure                      Base, both runs      Final, both runs
   ==========================  ===================  ===================
   verdict                     SIGNOFF PASS, 29     SIGNOFF PASS, 30
   setup, slow corner          +0.746816 ns         +0.128066 ns
   hold, fast corner           +0.069347 ns         +0.034787 ns
   clock slew, typical         110.75 ps            102.513 ps
   IR drop, worst rail         0.173%               0.104%
   power                       110.276 mW           113.595 mW
   cell area                   1,574,305.9 um2      1,733,082.2 um2
   wire length                 5,418,462.8 um       5,900,768.1 um
   synthesized cells           83,835               93,295
   longest window              29,624 cycles        29,675 cycles
   mutants, control mutants    28 of 30, 18 of 20   26 of 30, 19 of 20
   clock insertion (own)       2.580 ns             2.938 ns
   ==========================  ===================  ===================

Every figure of this run equals the run of record's, to the digits that
sign-off reports. The final revision's ``frozen`` check and ``make
compare-floorplans`` passed against this run's base database, and the
``record`` check of each run found its figures equal to ``runs/signoff.csv``.
The ``lock`` check found no locked copy of the limits beside this clone and
reads not applicable; the runs of record passed it. The output of
``make signoff`` ended::

   SIGNOFF PASS alytus_pic-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS alytus_pic-final: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: base PASS, final PASS

4 Not checked
=============

The databases of the runs of record were not kept, so this run's
``6_final.odb`` and GDS were not compared with theirs byte for byte. Every
figure above stands in for that comparison. The bench runs added after
``4a88a00`` (``abort_config``, window 13 of ``final_blend``) are not part
of this run.
