===========
Release 1.1
===========

Release 1.1 is commit a863894. It adds the register DUPLICATE at 0x1C, which names the beat that
set ERROR.duplicate, and ID reads 0x534D5802 (Interface document, section "Registers";
Specification, section "Error registers"). It is built as a functional ECO on release 1.0.1's
recovered, routed top, so that ``make signoff`` still builds 1.0.1 first from the same RTL,
benches and flow, and 1.1 then from 1.0.1's recovered top by the ECO's own stages (``make
signoff-eco``). "ECO of release 1.1" records how the ECO works, its six runs and the routing fix
that came before it.

What the release commit holds against 1.0.1
===========================================

``git diff 295a5bb a863894`` leaves ``rtl/``, the benches, ``model/`` and ``designs/`` as they
were. Under ``flow/`` it changes only the ECO's routing of touched nets: ``eco_route.tcl`` now
routes through ``flow/spadefish_smx/route_touched.tcl``, which holds the untouched clock-root
nets under the default rule while the router runs. The closed top's ECO chooses no edit, so
``eco_route.tcl`` returns before that routing and 1.0.1's build is unchanged by it. The commit
adds:

- ``eco/``: the RTL, bench and design-file patches, the stages of 1.1 (``eco/eco.mk``), the patch
  finder, the database patch, the ECO's timing stage and its record scripts;
- ``signoff/spadefish_smx.v1_1.toml``, 1.1's sign-off configuration: the locked limits of
  ``spadefish_smx`` unchanged, ``files.synth`` the patched RTL's netlist, the bench and mutants of
  the patched copy, ``[frozen]`` against 1.0.1's recovered top (placement, pins, pin order,
  outline and clock tree, with the 35 removed gates and the 17 new flops excepted) and its own
  goals;
- 1.1's hand-off LEF and SS/FF Liberty in ``handoff/v1_1`` and its figures in
  ``runs/signoff.csv``;
- ``make check`` runs 1.1's function checks (``make function-eco``) and the patch finder's planted
  fault (``make cone-diff-fault``); ``design`` moved from ``signoff/spadefish_smx.common.toml``
  into the two 1.0.1 configurations, so that 1.1's can name its own design file.

The commits after a863894 are records only.

The run
=======

Run eco11-6 ran the ECO's stages on a copy of run closure-11's build of 1.0.1, on the machine of
"Release 1.0.1" (15 cores, 47 GB), at the pinned thread counts. Closure-11's stages are byte for
byte those of a clean ``make signoff`` of 1.0.1 ("Release 1.0.1", closure-11 against closure-12).

.. list-table::
   :header-rows: 1

   * - Step
     - eco11-6 (UTC, 24 December 2026)
   * - patched copies, synthesis, patch finder (``eco-sources``, ``eco-synth``, ``eco-diff``)
     - before 06:19, unchanged since the first run
   * - patch, repair of the new nets and routing of 340 nets (``eco-route``)
     - 06:19:38 to 06:38:46 (detailed routing 16 min 38 s)
   * - flavour swaps for setup (``eco-timing``)
     - 06:38:46 to 06:39:40
   * - finish and GDS (``eco-finish``)
     - 06:39:40 to 06:48:11
   * - hand-off views (``handoff-v1_1``)
     - 06:51 to 06:53
   * - sign-off (``signoff-v1_1``), with scan shift, Vt mix and leakage beside it
     - 06:53 to 07:10
   * - flat timing (``flat-timing-v1_1``)
     - 07:10 to 07:11

Sign-off: SIGNOFF PASS, 31 checks passed, ``antenna`` (no rules in the kit), ``faults`` (none
listed) and ``record`` (figures written) not applicable (``runs/reports/v1_1_signoff.txt``).
Setup +3.2 ps at SS, hold +2.4 ps at FF, +15.7 ps at TT, +26.9 ps at SS; port skew 39.5 ps;
``electrical`` passes at every corner; ``equiv`` proves 8,430 registers and 1,149 outputs against
the patched netlist; ``frozen`` passes with the 35 removed gates and 17 new flops excepted;
``goals`` passes with 228 cells added, 35 removed and 420 nets rerouted.

The project's own checks (``runs/reports/v1_1_own_checks.txt``): flat timing func setup +5.0 ps at
SS, hold +2.4 ps at FF, shift hold +12.1 ps at FF; the scan shift passes through all nine top
chains (chains 0 and 3 are 9 and 8 flops longer); the Vt mix is SLVT 0.8% and RVT 75.9% of
44,239 cells at the top; TT leakage is 2.36066 mW at the top (2.36058 mW in 1.0.1) and 2.475 mW for
the block with its eight tiles.

The release run
===============

``signoff run signoff/spadefish_smx.v1_1.toml --release`` (``make release-v1_1``) ran on eco11-6's
build, on the work tree of a863894, into ``build/signoff/release_spadefish_smx.v1_1``, from 07:06
to 07:26: SIGNOFF PASS, 32 checks passed, ``record`` 18 of 18 (``runs/signoff.csv`` holds this
run's figures) and ``rebuilt`` 3 of 3, with ``antenna`` and ``faults`` not applicable
(``runs/reports/v1_1_release.txt``). The tile's released sign-off of 1.0.1 stands, since the tile
does not change.

What this release does not show
===============================

- The single ``make signoff`` of both releases from a clean checkout into an empty build folder
  came later, as run closure-13 of fc7590a (whose commits after a863894 are records only). Every
  step passed, 1.1's sign-off wrote the same figures into ``runs/signoff.csv``, ``rebuilt``
  found the same hand-off views and the layout picture was byte for byte eco11-6's ("Release
  1.1.1", section "The runs").
- The first two passes of the ECO's detailed routing still work over the whole die (7 to 8
  minutes each), and the router moved 45 neighbouring nets, which sign-off judged with the rest.
- The two bench weaknesses of 1.1 (``duplicate_hold_once``, ``duplicate_reg_reset_idle``) and the
  earlier items of ``tb/pending`` stand.
