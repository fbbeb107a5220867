Lane DRC: patch shapes lost in threshold recovery
=================================================

The sign-off DRC of lane run 16 found 11,660 V1.M2.EN.2, 1,144 M3.S.6, 347 M2.S.6 and 10 V1.S.3
markers, and that of top run 8 found 49,830, 4,236, 1,156 and 33. Every one of the top's markers of
these four classes lies inside a lane outline, so the top's own routing adds none of them, and the
lane's layout is the one to mend.

Cause
-----

A sampled V1.M2.EN.2 marker at (20.925, 46.053) sits on a signal via of net
``fir[7].u_fir/_0436_``, an AO21x1 pin that is taken straight up to M3 through VIA12 and VIA23. In the
GDS of run 16 the M2 at that via is only the two via pads, 28 nm long, so the cut has exactly 5 nm of
M2 on each side and no end cap. The router had drawn a patch there, which the database from before the
threshold recovery stage (``5_2_route_pre_vt.odb``) still holds::

    NEW M1 ( 20925 46053 ) VIA12
    NEW M2 ( 20925 46053 ) VIA23
    NEW M2 ( 20925 46053 ) RECT ( -23 -9 0 9 )  ;

The lane's routed databases, written out as DEF, compare as follows.

==========================================  ============  ====================================
Database of lane run 16                     Patch shapes  VIA12 directly under VIA23 in a path
==========================================  ============  ====================================
``5_2_route_pre_vt.odb`` (router output)    121,571       0
``5_2_route.odb`` (after recovery)          3             49,113
``6_final.odb``                             0             24,182 at a path start, 49,113 in all
==========================================  ============  ====================================

The recovery stage ran ``extract_parasitics`` and then wrote the database from the same session.
Extraction re-encodes every routed wire, and the re-encoding drops the router's patch shapes. Without
its patch an M2 end cap is missing (V1.M2.EN.2), two such vias side by side break V1.S.3, and an M3 via
pad that the patch had extended into a parallel run with its neighbour is left with a corner
19.7 nm away from it (M3.S.6, sampled at (28.539, 141.345)). The cell swaps themselves move no wire.

The same happens on the stock gcd block. Its detailed-routed database, read, extracted and written
again, goes from 510 patch shapes to 3. The platform's rules for the four classes then find 319
V1.M2.EN.2, 16 M3.S.6 and 3 M2.S.6 markers, where the untouched database gives none of them.

The routing settings were compared with the platform's and gave no lead. Detailed routing runs with
the platform's defaults (no via-in-pin layers, the tech LEF's default vias), and both runs route on
M2 to M6 with the platform's tracks. The power grid differs only in its M5 and M6 offsets. Its vias
are not among the markers.

Fix
---

``flow/tical_lane/vt_parasitics.tcl`` now extracts the routed lane in a session of its own and writes
only the SPEF. ``flow/tical_lane/vt_recover.tcl`` reads that SPEF and stops if it is older than
``5_2_route.odb``. ``make lane-vt-recover`` runs the two in turn.

Trial
-----

The fixed stage was run by ``make lane-vt-recover lane_route_cores=2`` on a copy of lane run 16's
``5_2_route_pre_vt.odb``. It made the same choice as in run 16::

    vt_recover: 4000 cells swapped, 23.37 % SLVT, worst setup slack -20.0 ps, worst hold slack -7.4 ps
    vt_recover: wrote 5_2_route.odb

The components of its DEF are identical to those of run 16's ``5_2_route.odb``, and its nets and
special nets are identical to those of ``5_2_route_pre_vt.odb``, all 121,571 patch shapes included. Both databases were streamed to GDS by the flow's ``def2stream.py``, and four flat
windows of 10 x 10 um (lower left corners (20, 30), (50, 110), (60, 150) and (30, 100), in the two
crowded bands and the top band) were cut from each with a 1 um margin and checked with the platform's
KLayout deck. Markers are counted inside the windows only.

===========  ==================  ====================  ==================
Class        Sign-off of run 16  Run 16, before fix    Trial, after fix
===========  ==================  ====================  ==================
V1.M2.EN.2   1,077               1,402                 0
M3.S.6       123                 165                   0
M2.S.6       47                  69                    18
V1.S.3       1                   16                    11
===========  ==================  ====================  ==================

The sign-off's list has no marker at all in the window at (60, 150), which is why its column is lower.
In the other three windows the platform deck agrees with it within 26 markers on V1.M2.EN.2, exactly
on M3.S.6, and within 5 on M2.S.6.

Open
----

The 18 M2.S.6 and 11 V1.S.3 markers left in the trial windows are in the router's own output, since
the trial's wiring is that of ``5_2_route_pre_vt.odb``. They are corner-to-corner markers between
shapes that the router drew, and they need a routing fix of their own, which was not looked into. The V1.S.3 count of the windows is higher
than the sign-off's, and that difference was not traced.

Not run: the lane was not routed again, and neither the sign-off DRC of a repaired lane nor the top
with such a lane's GDS has been run. The figures above rest on the trial windows only. The other
classes that the platform deck reports on a clipped window (front-end layers cut at the window edge)
were not compared. A trial of the recovery stage on an SLVT build of gcd did not end: its cell swaps
did not change the share, and the stage's loop has no guard against that.
