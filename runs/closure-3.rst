============================================================
Run closure-3: a clean run of make signoff, stopped unfinished
============================================================

Run closure-3 is one ``make signoff`` from a clean checkout of commit 7193733 into an empty build
folder (``build`` a link to an empty cache folder), started at 00:56 UTC on 22 December 2026 on
15 cores. It was stopped at 05:16, in the hold round of the top's routed ECO, which had run 20
minutes by then, so that the session's last check of CI could finish before its work had to land.
Its top therefore has no sign-off, flat timing or other own check. What it did reach is recorded
here. A first start at 00:10 on commit 3a7b589 was stopped in the tile's detailed routing
so that the run would carry the ECO's clock round (trial top-eco-6); nothing of it is used.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Notes
   * - tile, synthesis to views
     - 00:56 to 01:45
     - detailed routing 22 minutes; the netlist, DEF and fast view are byte for byte those of
       run closure-1
   * - tile sign-off (beside the top's flow)
     - 01:45 to 01:53
     - SIGNOFF PASS, 27 checks passed: setup +54.1 ps at SS, hold +8.4 ps at FF, the figures of
       closure-1
   * - top, synthesis to placement
     - 01:45 to 01:59
     -
   * - top clock tree
     - 01:59 to 02:12
     - 2,575 tree buffers, 8,182 hold buffers (6,751 in closure-2's tree); SS spread 137.3 ps and
       port skew 40.1 / 38.0 / 36.6 ps at SS / TT / FF, placement estimate
   * - top global routing and repair
     - 02:12 to 03:45
     - no overflow; setup repair left -25.8 ps on ``g_bank[0]``'s enable in the flow's view (-35.5
       ps in closure-2); hold repair found 1,861 endpoints (1,046 in closure-2), inserted 1,223
       buffers and took 3,901 s (865 s in closure-2)
   * - top detailed routing
     - 03:45 to 04:53
     - 14 threads, 63 min 55 s, 0 violations; the machine also ran CI's check and two trials
   * - top routed ECO
     - 04:54 to 05:16
     - stopped in its hold round (see below); finish, sign-off and own checks did not run

Findings
========

- The flow's 15 ps of extra hold uncertainty at the 4,154 registers that the tiles' outputs reach
  (commit 2a5369f) carried their scan-in paths with it: the repair after global routing had 1,861
  hold endpoints, most at ``u_p_output.g_entry[*]`` scan inputs, and its repair_timing ran 3,901
  s, against 865 s for 1,046 endpoints in closure-2. A probe on trial top-eco-6's routed top, with the flow's extraction at
  FF, counted hold endpoints under 10 ps: 69 with the functional constraints (worst -0.6 ps,
  ``u_tile6/sum_out[11]`` into ``capture_sums[185]``), 1,355 with that uncertainty (800 at scan
  inputs, -15.6 ps), and 391 with 6% more early derate on the tiles' arcs instead (7 at scan
  inputs, -10.9 ps on the same path, where flat timing reads -10.0 ps). The flow now uses the
  derate (commit 4f43ad7).
- The path into ``capture_sums[185]`` was read both ways on closure-2's layout. With the tile's
  view, the wire from ``clkbuf_macro_u_tile6_clk`` to ``u_tile6/clk`` reads 36.3 ps with 121 ps of
  slew at FF, and the view's clock-to-output arc 164.1 ps; flat, the same stretch to the tile's
  first clock buffer reads 8.8 ps less. The view's arcs are indexed by load alone, so the slew at
  the tile's clock pin does not reach them.
- Hold repair after global routing cost 3.2 s a buffer here (0.86 s in closure-2), against 0.06 s
  at the clock-tree stage (2,730 buffers in 170 s), so hold is best closed at the tree, with
  margin.
- The routed ECO's first lines read setup -97.7 ps at SS and hold -32.1 ps at FF in the flow's
  view, and one clock pin over its slew limit, ``u_p_output.g_entry[2].g_slice[6].u_gate.u_icg/CLK``
  at 364.3 ps against 320 ps, whose driver is a clock cell that the ECO does not swap. Its clock
  round swapped 12 buffers in front of the gates of banks 0, 1, 3, 4, 5 and 7 to RVT.

The hold round had not printed its first line after 20 minutes: with the uncertainty above, far
more endpoints sat under its 10 ps margin than in closure-2 (346). The run's build folder stays in
the cache, and its top is not signed off. The next clean run is
at a later commit (the derate above, the recovery in ``make signoff``), so closure-3's figures
will not be completed for the record.
