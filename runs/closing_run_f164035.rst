The closing run on commit f164035
=================================

``make signoff`` ran from a clean clone of commit f164035 with an empty ``build/`` (lane run 27 and top run 21 in
the run table), started at 20:42:09 UTC. Thread counts are those that the makefiles fix: the lane's flow on 8
threads, its detailed routing on 12 and its routing ECO on 8; the top's flow on 4 and its detailed routing on 8;
the threshold ECO and the cal_clk trim on 4; the lane's sign-off on 6 jobs and the top's on 10; the measurement
scripts on 2. ``scripts/make_signoff.sh`` runs the lane and the top's flow to routing side by side, and since
commit f164035 it starts the top's sign-off only once the lane's has ended, since the top's ``levels`` check reads
the lane's own run. The top was built from synthesis on the committed partition views, which are lane run 24's.

The run did not end. It was stopped at about 02:40 UTC, 6 h after its start, while the lane's routing ECO was in
its fourth try, so neither level reached its final database, views or sign-off, and the project's checks did not
run. What it showed:

- The lane repeated lane run 24 from synthesis through detailed routing: its router read 36,793 violations after
  the first iteration, 12,884 after the second, 85 after the 21st and 9 after the 40th, as lane run 24 did, where
  lane run 24 had started from lane run 23's global placement. Its detailed routing took 3 h 46 min, an hour
  longer than lane run 24's, since it shared the machine with the top's routing for its first hour and, later,
  with a CI run on a clean clone.
- The routing ECO's round stopped on DRT-1231 on the same two pins as lane run 24's, and then, in its third try,
  on a third pin where lane run 24's third try had routed to the end (``lane_route.rst``). The round allowed three
  tries; it now allows six.
- The top was rebuilt from synthesis and routed to 0 violations. Its threshold ECO found no pin over the slew
  limit in the flow's view and nothing to swap (setup +16.0 ps at SS, hold +5.4 ps at FF), and its cal_clk trim
  took the skew in the flow's view from 108.5 to 93.7 ps with every SRAM 44.5 to 56.4 ps ahead of its own
  controller (``cal_clk_skew.rst``). It then waited for the lane's GDS.

Run time by stage
-----------------

From ``build/signoff_stages.log`` and the flow's logs, on this machine's 15 cores with the branches side by side:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Time
   * - lane synthesis to global routing
     - 20:42:09
     - 34.2 min (synthesis 3.1, placement 12.4, clock tree 3.8, global routing 12.3)
   * - lane detailed routing (12 threads)
     - 21:16:18
     - 3 h 46 min 7 s, 25.8 GB at its peak, 9 violations after 40 iterations (1 V3 cut spacing, 5 M3 spacing,
       3 shorts)
   * - top synthesis to global routing
     - 20:42:09
     - 38.6 min (synthesis 1.9, global placement 9.1, clock tree 5.1, global routing 15.7)
   * - top detailed routing (8 threads)
     - 21:20:47
     - 57 min 6 s, 14.4 GB at its peak, 0 violations after 7 iterations (16,133, 2,385, 1,780, 60, 3, 3, 0)
   * - top threshold ECO and cal_clk trim (4 threads)
     - 22:21:10
     - 26.4 min, ending at 22:47:35; the top then waited for the lane's GDS and views
   * - lane routing ECO, round 1 (8 threads)
     - 01:02:27
     - stopped on DRT-1231 about 12 and 33 min in (tries 1 and 2), and in try 3 after its sixth iteration, about
       68 min in; try 4 was routing at the stop

Detailed routing and the routing ECO are most of the run. From the stage times above and those of the closing run
on commit 0a8c250 (lane chain, views and sign-off 45 min, top sign-off 54 min after the lane's), a whole ``make
signoff`` of this flow is estimated at seven hours or more on this machine when the routing ECO stops three
times, so it should start on an otherwise idle machine.
