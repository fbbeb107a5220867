Partition views in a fixed order
================================

The lane's sign-off compares the committed partition views (``views/tical_lane``) with those that its own run
delivers (``rebuilt``), entry by entry. A ``make signoff`` from a clean clone of commit b099c66 was reported to
end the lane in SIGNOFF FAIL on that check alone: 330, 374 and 368 entries differed in the slow, fast and
typical models, the first being ``tical_lane/cal_rst_n/timing/related_pin`` (``rx_clk`` against ``cal_clk``).
Sorted by pin and related pin, the timing groups of both sets were the same: only the order of the
``timing()`` groups of a pin related to more than one clock had changed (``cal_rst_n``, and the pins related to
both ``rx_clk`` and ``rx_hclk``). The closing run on commit 0a8c250 had written them in the committed order.

Cause
-----

The view step (``flow/tical_lane/views.tcl``) calls OpenSTA's ``write_timing_model`` once a corner, each in a
session of its own. Read in OpenSTA's source (``search/MakeTimingModel.cc``), the model keeps a pin's setup and
hold margins, and an output's clock-to-output delays, in a ``ClockEdgeDelays`` map keyed by the address of the
clock edge, and makes the pin's timing arcs by walking that map. The groups of a pin related to several clocks
therefore come out in the order of the clock edges' heap addresses, which depend on what the session
allocated and freed before the constraints were read, and not on the design. Nothing that the view step sets
fixes that order, so the project's own step cannot make the tool write it.

Fix
---

``scripts/liberty_order.py`` sorts the ``timing()`` groups that share a parent group by ``related_pin``,
``timing_type``, ``timing_sense`` and then by their whole text, and leaves every other line where it stands.
It runs on each model right after it is written, in ``make handoff`` (whose files sign-off compares and which
are copied to ``views/tical_lane``) and in ``make lane-views`` (which the top's build reads), and the models'
first line names it as part of their generator. ``tests/test_liberty_order.py`` checks that every order of
the groups of the test case (``tests/cases/liberty_order_shuffled.lib``) gives one file, that no line is lost,
that ``--check`` fails on the written order of that case and passes after the rewrite, that a broken file
fails, and that the committed views are in the fixed order.

The committed views were put through the step in place (they are lane run 22's, which lane run 23 rebuilt
equal); their figures did not change, and 396 lines moved in each model.

Two writes in separate sessions
-------------------------------

On a database of the lane built again from the committed flow to its clock tree (``4_cts.odb``, with the
placement's parasitics), each corner's model was written twice, each write in a session of its own, before
and after the order step:

.. list-table::
   :header-rows: 1

   * - Corner
     - Written twice
     - After ``scripts/liberty_order.py``
   * - slow
     - same, 691,906 bytes
     - same
   * - typical
     - same, 689,895 bytes
     - same
   * - fast
     - same, 688,755 bytes
     - same

A third write of the slow model into a folder with a longer name was also the same. The tool's order did not
change between these sessions, so what changed it between the two whole runs above was not found; the order
step makes the result independent of it. The routed database's models, written with their parasitics, were
not written twice.

Lane run 32: the views on a second database
-------------------------------------------

The committed views are lane run 32's, written by ``make handoff-lane`` in the closing run's clone on commit
193b8ee from its final database. A second final database was then built in a clone of its own on the same
commit: from lane run 32's router database (``5_2_route_router.odb``) through the chain on the routed database
(the routing ECO, the threshold recovery and ECO) and the flow's final stage, each in sessions of their own, and
``make handoff-lane`` wrote its views. The synthesis to detailed routing was not repeated.

.. list-table::
   :header-rows: 1

   * - File
     - First database
     - Second database
   * - ``6_final.odb``
     - c4a93ad4...
     - the same, byte for byte
   * - ``tical_lane_slow.lib``
     - b31bc898...
     - the same, byte for byte
   * - ``tical_lane_typical.lib``
     - 3853665b...
     - the same, byte for byte
   * - ``tical_lane_fast.lib``
     - b4668bd4...
     - the same, byte for byte
   * - ``tical_lane.lef``
     - f5a8d5b0...
     - the same, byte for byte

``signoff run signoff/tical_lane.toml --only rebuilt`` in the second clone, with the views delivered from the
first database as the committed ones, passed 4 of 4 items. The committed models carry the header that ``make
handoff LANE_RUN=32`` writes, which the check does not compare.
