Release 1.2 metal change
========================

These files make release 1.2, the metal-only revision of release 1.1, and
the spare-cell rehearsal on the same base. Release 2.0 is a new base and
needs none of them, so at this commit they lie outside the build and CI,
and the Makefile does not include ``eco.mk``. Each folder keeps the place
that its files had in the tree (``flow/``, ``scripts/`` and ``signoff/``
below this folder, the patches and ``eco.mk`` at its top).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Commit at which they run
   * - ``revision_0x11.patch``, ``eco.mk``, ``flow/``, ``scripts/``,
       ``signoff/``
     - 64c0d5b, the release 1.2 commit: check it out and run
       ``make signoff``
   * - ``rehearsal/`` and the spare-cell options of
       ``scripts/eco_copy.py``
     - a6e9c04, where ``runs/spare_rehearsal.rst`` gives the procedure
