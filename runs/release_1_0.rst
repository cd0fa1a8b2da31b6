Release 1.0
===========

Release 1.0 is commit db3397b. Its layout is the ninth pass's
(``runs/ninth_pass.rst``) with the flow's own metal fill, and its pending
list is empty.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - What was run
     - Verdict
   * - release-signoff
     - ``signoff run signoff/fdbaq_chip.toml --release --out
       build/signoff/release -j 8`` at db3397b, on the ninth pass's
       database with the GDS stage redone at db3397b (18:37 to 19:03)
     - SIGNOFF PASS, 30 checks passing, the release bars included;
       ``record`` 17 of 17, the run's figures equal to
       ``runs/signoff.csv``
   * - release-clean
     - ``make signoff NUM_CORES=10`` from a clean clone of db3397b, its
       ``build`` a link to an empty folder (18:18 to 19:43 for the flow and its sign-off)
     - SIGNOFF PASS, 29 checks passing (the run records its figures,
       so ``record`` is N/A); the 15 recorded figures equal those of
       ``runs/signoff.csv``, line for line

The clean run's GDS stage printed the same fill figures as the GDS
stage of the ninth pass redone at db3397b, window for window::

    metal 10 fill: 0.211 mm2 added, windows at 30.00 to 43.36 %
    metal 30 fill: 0.140 mm2 added, windows at 30.00 to 53.88 %
    metal 50 fill: 0.193 mm2 added, windows at 30.00 to 54.64 %
    metal 67 fill: 0.091 mm2 added, windows at 30.00 to 57.91 %

The release run's last lines::

    PASS  drc          3 of 3 items passed, 1209 s
    PASS  lvs          24 of 24 items passed, 1604 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdbaq_chip: 30 passed; not applicable: lock, frozen, levels, faults

Notes
-----

Lock is N/A in both clones, which have no copy of the specification's
lock beside them; ``signoff lock`` in the working checkout reports LOCK
PASS. The limits of this release and the figures behind each target are
in the README's table, with the run that measured them. Items that are
limited but not failing (FR-1's clock buffers in the bank channel rows,
the kit's extra DRC rules, fill outside sign-off's extraction) are listed
in the README and in the integration notes (Limits and open items).
