====================================
spadefish_smx static IR drop, 1 to 3
====================================

Run signoff-2 ended with the top's static drop at 4.60% on VDD (32.2 mV, at the register file
``u_row_stats.g_bank[0]``) and 4.73% on VSS (33.1 mV, at ``u_row_stats.g_bank[1]``), against the
top's share of 2.7%. We traced it from signoff's ``ir/NET.voltage.csv`` and ``NET.current.csv``
with ``scripts/ir_trace.py``, which takes the resistances from the database and the per-layer
values of the check's own script, finds the least-resistance path from the feed points, and
follows it to the median pin of the macro. The trace lands within 1 to 11% of the check's figure
at that macro, since via arrays that the solver merged are shared out evenly.

Trace
=====

Drop in mV from the bump to the register file's M4 pins, before (signoff-2) and after the grid
change (trial ir-2):

.. list-table::
   :header-rows: 1

   * - Part
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - M9
     - 11.77
     - 2.01
     - 0.00
     - 4.13
   * - V8
     - 0.79
     - 0.29
     - 0.34
     - 0.22
   * - M8
     - 10.44
     - 3.31
     - 11.62
     - 4.86
   * - V7
     - 0.16
     - 0.09
     - 0.30
     - 0.02
   * - M7
     - 3.86
     - 4.77
     - 12.38
     - 0.24
   * - V6
     - 0.17
     - 0.21
     - 0.83
     - 0.21
   * - M6
     - 0.37
     - 0.49
     - 3.44
     - 0.24
   * - V5
     - 1.63
     - 2.17
     - 2.21
     - 2.68
   * - M5
     - 0.42
     - 0.85
     - 1.49
     - 1.00
   * - V4
     - 0.27
     - 0.31
     - 0.15
     - 0.34
   * - M4 (pins)
     - 1.04
     - 1.09
     - 0.55
     - 1.28
   * - traced total
     - 30.93
     - 15.60
     - 33.31
     - 15.22
   * - check's figure at that macro
     - 32.18
     - 14.87
     - 33.08
     - 13.66

Cause and fix
=============

The vias into the pins (V4, under 0.3 mV) and the register files' own M5 to M7 grid were not the
problem. The bump rows are 25 um apart and the M8 straps were 21.6 um apart, so most bumps sat
between two M8 straps of their rail, and the VDD bump next to the register files sent 13.1 mA along
about 4 um of 1.6 um M9 strap (11.8 mV). On VSS only one M8 strap met the register file's M7
straps, and the current ran about 28 um along M7 (12.4 mV).

``flow/spadefish_smx/pdn.tcl`` now lays the M8 straps in pairs every 10 um, with the offset taken
from the die so that each bump row has a strap of its own rail right under it. The M9 straps and
the feed points are unchanged (``scripts/bump_sources.tcl`` gives the same points on the new grid).
This also makes M8 denser over the SRAM block, which the plan asked for.

Trials
======

Each trial rebuilt only the grid on a copy of signoff-2's routed database (M8 and M9 carry no
signals) and ran ``signoff run signoff/spadefish_smx.toml --only power,ir`` on it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VDD
     - VSS
   * - ir-0
     - as in signoff-2, rebuilt in the trial folder
     - 4.56%
     - 4.71%
   * - ir-1
     - M8 pairs every 10 um, aligned with the bump rows
     - 2.23%
     - 1.95%
   * - ir-2
     - as ir-1, with the M9 straps as the flow lays them (the change committed)
     - 2.23%
     - 1.95%
   * - ir-3
     - M8 every 10.8 um, not aligned with the bump rows
     - 2.96%
     - 2.50%

In ir-2 the worst VDD point moved to a clock buffer (``delaybuf_66_clk``), with the register file at
14.9 mV. ``--only grid,routing`` passed on the rebuilt database (no shorts, no router markers).
The kit's DRC deck, LVS and timing were not run on these trial databases; the full pass that
follows builds the grid from the floorplan and runs them. ``spadefish_smx_ir_trial.png`` is the
IR map of ir-2.

Run closure-1
=============

Run closure-1 built the grid of ir-2 from the floorplan. Sign-off's ir check read 2.13% on VDD
and on VSS (14.9 mV), within 2.7%, with LVS and the DRC deck run on the same layout. The trace of
VDD from the feed point at (7.760, 219.351) to ``u_row_stats.g_bank[0].u_ram.u_ram``'s M4 pins::

    part        mV  % of supply   sum mV  segments  length um  peak mA
    M9        1.91         0.27     1.91         5       26.9     0.63
    M8        3.21         0.46     5.43        23       30.8     2.02
    M7        4.80         0.69    10.34         5       22.0     1.43
    V5        2.18         0.31    13.22         1        0.0     0.37
    M4        1.09         0.16    15.47         2        3.4     0.11
    traced 15.47 mV (2.21%); the ir check gives 14.91 mV at u_row_stats.g_bank[0].u_ram.u_ram and 14.91 mV at worst

The IR map of closure-2's VDD rail (2.12% at worst; closure-1 read 2.13%) was written by
``openroad -python -exit scripts/ir_trace.py build/signoff/spadefish_smx/ir VDD``. Since run
closure-9, ``doc/images/spadefish_smx_ir.png`` is that run's recovered top's VDD map, written the
same way from ``build/signoff/spadefish_smx.recovered/ir`` (2.12% on VDD, traced 15.48 mV in
``runs/reports/closure-9_ir_trace_VDD.txt``).
