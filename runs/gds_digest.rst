GDS digest of release 1.1
=========================

The digest holds one line for each GDS layer and datatype of the top
cell, flattened. Each line gives the kit's layer name and purpose (from
the kit's KLayout layer properties, read at run time), the shape count
and a 128-bit hash of the layer's content. It is written by
``scripts/gds_digest.py write`` and read back by
``scripts/gds_digest.py compare``, which is run by ``make digest-check``.
The committed digest ``signoff/release_1_1.digest`` is that of run
clean-1.1's sealed and filled GDS (commit 3af5484), so that a metal-only
revision can be shown to change no mask outside its own layers.

Forming the digest
------------------

Every shape is taken to the top cell. A box, polygon or path counts as
its outline polygon, and a text counts as its string and position. The
outline is written in KLayout's normalized text form relative to the
lower left corner (x, y) of its bounding box, and that form is hashed
with BLAKE2b to a 128-bit number g. The shape then contributes
g · X\ :sup:`x` · Y\ :sup:`y` modulo the prime 2\ :sup:`127` − 1, where X
and Y are fixed constants, and the layer's hash is the sum of its shapes'
contributions. A sum does not depend on the order of its terms, and each
term depends on the flattened shape alone. The record order, the cell
order, the names of via and fill cells and the hierarchy therefore do not
enter the hash, and the date stamps are never read.

Hashing each of the 78,394,807 flattened shapes on its own (``--flat``)
took 28 min 39 s, nearly all of it Python work for each shape. The
default method instead hashes each cell once for each orientation in
which it is placed. A placement at (dx, dy) multiplies the cell's sum by
X\ :sup:`dx` · Y\ :sup:`dy`, so the chip needs 3.1 million shape terms
and one factor for each of its 1,162,641 placements (array members
counted one by one). A profile then showed
half of the remaining time in modular powers, and these are now cached
for each coordinate value. Both methods give the same digest by
construction, and the self-test and run digest-flat confirm it. A layout
with magnified or rotated placements other than multiples of 90° is
digested flat.

``compare`` digests a GDS in the same way and prints each layer whose
count or hash differs from the digest's, with both counts. It fails when
such a layer, or a layer that is present on one side only, lies outside
the layers named by ``--may-differ``. A name covers every datatype of
that kit layer (``Metal2`` covers 10/0, 10/2, 10/22 and so on). It also
fails on a digest that cannot be read or parsed, on a name that is not a
kit layer, and on a different top cell or database unit. The report
(``--report``) lists the differing layers under the heading ``masks`` and
ends in ``digest: PASS`` or ``digest: FAIL``.

Runs
----

The runs used ``$PYTHON_EXE`` (KLayout 0.30.12) on one thread, on
``6_final.gds`` of clean-1.1 (139 MB, 62 layers, 78,394,807 shapes).

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - What was run
     - Result
   * - digest-1.1
     - ``scripts/gds_digest.py write`` on clean-1.1's GDS, written to
       ``signoff/release_1_1.digest``
     - 62 layers, 32.9 s, 0.48 GB peak
   * - digest-repeat
     - the same again, and on a copy read and written by KLayout (cell
       order changed, 47 million bytes different, new date stamps)
     - both identical to digest-1.1 but for the generated line
       (32.8 s and 32.0 s)
   * - digest-flat
     - ``write --flat``, every flattened shape hashed on its own, before
       and after the powers were cached
     - identical to digest-1.1, 1,718.6 s and 817.4 s
   * - digest-unchanged
     - ``make digest-check`` on clean-1.1's GDS and on the KLayout copy,
       Metal1 to Metal4 and Via1 to Via3 allowed to differ
     - ``digest: PASS 62 layers, none changed`` for both (35 s and 34 s)
   * - digest-moved
     - the same on a scratch copy with one Metal5 shape of the top cell
       moved by 0.1 um in x (a VSS path at 1237.595 um, 2109.240 um)
     - ``digest: FAIL``, make exits non-zero; with Metal5 added to the
       allowed layers, ``PASS`` with Metal5 listed under ``masks``
   * - digest-missing
     - ``make digest-check`` with a digest file that does not exist
     - ``digest: FAIL cannot read the digest``
   * - digest-test
     - ``make digest-test`` (eight cases on small GDS files that the test
       writes), then the same test on two copies of the script, one
       with the shape position left out of the hash and one that places
       a child cell in its own orientation instead of the composed one
     - ``OK`` in 4.3 s; the copies fail 2 and 1 of the 8 cases

Lines printed by digest-moved::

    digest of build/digest/moved_metal5.gds: top fdbaq_chip, 62 layers, 78394807 shapes, 36.0 s
    Metal5 drawing 67/0: 62936 shapes in the GDS, 62936 in the digest, outside --may-differ
    digest: FAIL 1 of 62 layers changed outside --may-differ

For a metal-only revision the check is run as::

    make digest-check DIGEST_GDS=<revision GDS> DIGEST_REPORT=<report> \
      DIGEST_MAY_DIFFER="Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4"

Note that the filler datatypes belong to their metal layer, so a revision
that fills again must leave the fill of Metal5 and the top metals as it
was in release 1.1.

Limits
------

The digest compares flattened shapes, not the area they cover. The same
layer content split into other shapes (two abutting boxes merged into
one, a polygon cut differently, fill drawn as one array or as single
shapes of another size) reads as different. A path counts as its outline
polygon, so a path and the polygon that KLayout makes of it read the
same. Text orientation, size and font, GDS properties such as the net
names on routing, cell names and any cell that the top cell does not
place are not hashed. Two different contents of a layer can give the
same hash only by chance, with a probability of the order of
2\ :sup:`-127` for each comparison.
