=========================================================
Trial closure-5: the top's tree with the port-register round
=========================================================

Trial closure-5 builds the tile and the top from a clean checkout of commit dc0b2bc into an empty
build folder up to the top's placement, with the settings of ``make signoff``, and the top's
clock tree at commit c4c814e, which changes only the tree's balance (``clock_tree.tcl``) and its
setting ``PORT_SKEW_AIM``. Its inputs up to placement are those of run closure-4, so its tree can
be set against closure-4's. It is a trial: it is not a ``make signoff`` and signs nothing off.

Results
=======

Not yet read: the trial was still running when this record was written.
