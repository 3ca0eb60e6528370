===============================
Spadefish-SMX integration notes
===============================

Spadefish-SMX is delivered as one hard macro, ``spadefish_smx``, which contains eight hardened
``smx_tile`` instances, sixteen ``fakeram_256x128`` and two ``fakeregfile_128x64``. It is placed
once in each shader core with its west edge facing the tensor unit. The ports and their behaviour
are specified in the Interface document, and the design itself in the Specification.

Views
=====

The Makefile builds the hand-off views of the recovered top into ``build/handoff`` (``make
handoff``), once the top is routed and recovered; ``make signoff`` builds them from a clean checkout with everything else.
Each Liberty corner is written in a session of its own, from the constraints without the port
drivers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - full layout, tiles and SRAM macros included
   * - LEF
     - abstract with the signal pins, the power pins and routing obstructions on M1 to M7
   * - Liberty, SS and FF
     - timing model of the ports at the slow and fast corners
   * - netlist
     - Verilog netlist of the top with the tiles as instances
   * - SPEF
     - extracted parasitics of the top
   * - SDC
     - the constraints of both modes, ``func`` and ``shift``

The Vt mix of each level (``make vt-mix``) and the TT leakage (``make leakage``) are reported by
the project's own scripts. The views are now those of the top after leakage recovery; the
Hand-off notes give what is delivered, how it is rebuilt, and the figures before and after the
recovery.

Outline and pins
================

The macro is a 2:1 rectangle of 218.7 x 437.4 um (95,659 um2), the die that the floorplan at the
specified utilization gives and that the RTL freeze records. The score, P and statistics ports are on the west edge on M4 and M6, each band of
score and P bits at the height of the tiles it serves, with ``p_ready`` at the middle of the P
bits. The register port, the clocks, the resets and the scan ports are on the north edge. The
macro uses M1 to M7 for signals. M8 and M9 carry its power grid, and the chip's grid connects to
it there.

Clocks and resets
=================

``clk`` runs at 900 MHz and ``reg_clk`` at 250 MHz, asynchronous to each other. The macro has no
generated clocks and no divided clocks. Both clocks run at 100 MHz in the ``shift`` mode.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Each is
synchronized inside the macro, so the chip needs no reset synchronizer for them. They are
independent, and either may be asserted alone. With ``scan_mode`` at 1 the synchronizers are bypassed
and the reset pins drive the internal resets. ``scan_mode`` is static in functional use. How
long each reset must be held at power-up and in test mode, and when ``reg_clk`` may be stopped, is
given in the Interface document, section "Resets".
In ``func`` the SDC gives the two resets no input delay. The path from each pin to its
synchronizers is bounded at 1111 ps with no hold check, so the chip's reset tree needs no timing
against ``clk`` or ``reg_clk`` at the macro.

Port budgets
============

The budgets of the ports are in the Interface document, section "Ports". They count from the mean
clock arrival at the macro's port registers, which are balanced to within a few tens of
picoseconds of it. The Liberty views time the ports from the clock pin,
with the macro's insertion delay included. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input
and a 5 fF load on each output. The P port and ``p_ready`` take 720 ps of the 1111 ps cycle
outside the macro, because the tensor unit's operand collector lies across the core.

Power
=====

The macro draws an estimated 170 mW, of which 84 mW is the SRAMs' share used for IR analysis
(5 mW for each ``fakeram_256x128``, 2 mW for each ``fakeregfile_128x64``). The static IR limit of
3% per rail runs from the bumps to the cells and is split inside the macro, 2.7% for the top and
0.3% for the tiles. The chip's own drop above the bumps is not part of it. The power grid is
densest over the SRAM block in the western half.

What is estimated
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Basis
   * - SRAM timing and power
     - typical views only, with a 10% timing derate, so figures that rest on them are estimates
   * - SRAM power for IR
     - the assumed 5 mW and 2 mW per macro, not a measurement
   * - total power
     - estimate until a routed run with the workload activity
   * - outline and cell counts
     - first estimates until the first synthesis and floorplan
   * - bump model
     - derived in the Specification, section "Bump model"

Whether the macro is signed off at 900 MHz is stated in the README with the measured results.
