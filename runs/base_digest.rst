Base digest of both levels
==========================

The next release puts spare cells into the base layers, so that a later change of function can be made in metal alone, on masks that were already released. Such an ECO first rebuilds the base from the release's sources and holds it to a digest that was committed with the release, and it stops on any difference. ``scripts/base_digest.py write`` makes the digest from a level's final DEF and GDS. ``check`` compares a rebuilt DEF and GDS, or a second digest, with the committed one, and ``compare`` takes two digests. Each difference is printed, at most ten lines per section with a count, and the last line is ``BASE DIGEST PASS`` or ``BASE DIGEST FAIL:`` with the reason. The script exits 0 only on a pass. A missing file, a line that does not parse, a missing section, a section whose count is wrong, a DEF without ``END DESIGN`` and a GDS without the top cell all fail with their reason.

``make base-digest`` writes ``build/digest/irc_tile.digest.gz`` and ``build/digest/biela_irc.digest.gz`` from the routed builds, and ``make check-base-digest`` holds the builds to ``eco/base/irc_tile.digest.gz`` and ``eco/base/biela_irc.digest.gz``. Those are written by ``make base-digest`` at the next release and are not yet committed, so on this branch the check fails with ``BASE DIGEST FAIL: no digest eco/base/irc_tile.digest.gz``.

What the digest holds
---------------------

=============  ==================  ================================================================================
Section        Taken from          Held as
=============  ==================  ================================================================================
Header         DEF and GDS         design name, DEF units, GDS top cell and database unit
Die            ``DIEAREA``         its two corners
Rows           ``ROW``             their count and one hash
Pins           ``PINS``            one line per pin: net, direction, use, every shape with its layer, and the place
Components     ``COMPONENTS``      one line per component, sorted by name: master, status, x, y and orientation
Layers         GDS                 per layer and datatype: name, metal or base, shapes, vias placed, and one hash
Hierarchy      GDS                 one hash over the placements of every cell other than a via
Cells          GDS                 per cell: shapes, instances and one hash
=============  ==================  ================================================================================

Every component counts, fill, decap, taps, tiles and SRAMs included. The header comments name the design and the role of each file, without a date, host or path.

In the GDS, the shapes of each cell on each layer are written in a canonical text form and sorted. A box is given by its corners. Paths and polygons are given by their outlines, a rectangle as a box and any other outline from its lowest left point, clockwise and without collinear points. A text is given by its string and transformation. The placements of each child in a cell are listed by transformation, with arrays expanded. The layer's hash runs over the cells in name order, so the time stamps, the order of the file's records and the form of a shape (a path or a box for the same wire) do not count.

A cell that draws only on M1 to M9 and V1 to V9 is a via cell of the router (``VIA_VIA12``, for example). Its placements count in the hash of each of its layers, and every other placement (standard cells, fill, tiles, SRAMs) counts in the hierarchy's hash. A metal change then shows in the metal and via layers alone, while the front-end layers, which in ASAP7 lie inside the standard cells, are held by the cells' own layer hashes and by their placements. V0 and every layer below M1 count as base, and so does a layer that the layer files do not name. The names come from the platform's KLayout layer properties (19/0 is M1, 7/0 is Gate), and the technology file's layer map gives the few that they lack (235/0 is DIEAREA). The top has one layer that neither names, 31/0, which holds the five soft placement blockages of its DEF as boxes.

Some things are not held. The components' ``SOURCE``, ``WEIGHT`` and ``PROPERTY`` entries and the DEF's nets, special nets, tracks, blockages and vias are left out, because they are either in the GDS or on no mask. GDS properties (instance and net names) are left out, because the DEF holds the names and they draw on no mask. The SRAM view ``fakeregfile_128x64`` has no geometry in the GDS, so the SRAMs are held only by their four placements.

Format and size
---------------

=========  ==========  =======  ===========  ===========
Level      Components  Lines    Text         gzip
=========  ==========  =======  ===========  ===========
irc_tile   58,434      59,330   3,302,023 B  481,008 B
biela_irc  162,530     163,680  9,620,925 B  1,223,991 B
=========  ==========  =======  ===========  ===========

Together the two digests come to 12.9 MB of text, too much to keep plain in the repository, so they are written as gzip files with no file name and a zero time in the header, as ``gzip -n`` writes them. Their names end in ``.digest.gz`` and ``zcat`` shows them. The reader takes a plain digest as well. Note that another zlib can pack the same text into other bytes. The check compares the text, so that only matters to a byte comparison of the files.

Times
-----

Every run is one Python process on one core, with the GDS read and hashed by KLayout's Python module.

=======================================  ===========  ============  ============
Run                                      irc_tile     biela_irc     Peak memory
=======================================  ===========  ============  ============
``write``, reading the DEF               0.7-1.0 s    1.6-2.3 s
``write``, reading and hashing the GDS   3.5-3.7 s    10.4-11.9 s
``write``, whole run                     4.4-4.9 s    12.7-14.8 s   259, 608 MB
``check`` of a DEF and GDS               5.5 s        15.5 s
=======================================  ===========  ============  ============

``make base-digest`` wrote both levels in 19.6 s from the release run and in 20.7 s from the first start, ``make check-base-digest`` checked both levels in 22.3 s, and ``make base-digest-faults`` ran the 14 cases of both levels in 4 min 47 s and, on the final script, in 5 min 30 s.

Determinism
-----------

We wrote both levels' digests from the release run of aed09ca and from the first start of release 1.3 on dfe053a (run record Release sign-off run, section Release 1.3). The design is the same, and the digests are the same byte for byte at both levels (SHA-256 ``f6bd10f4...`` for the tile and ``d13ee42d...`` for the top). ``make check-base-digest``, with the release run's digests in place of the committed ones, passed on the first start's files at both levels, and ``compare`` of the two sets passed as well.

The two builds' DEFs are the same byte for byte. Their GDS files differ in 1,936 bytes (tile) and 3,072 bytes (top), and every difference lies in the ``BGNLIB`` record and in the ``BGNSTR`` records of 241 and 383 cells, which hold the time of writing. There is no random name and no difference in the layout. The hash of the cell ``irc_tile`` in the top's digest is the same as in the tile's own, so the top holds the tile's layout unchanged.

The top's GDS holds the shapes of every library cell that the tile also uses twice. Of the 241 cells that the two GDS files share, 239 have exactly twice the tile's shapes at the top (``INVx1_ASAP7_75t_R`` has 102 against 51), and the copies are exact. The tile's GDS and the cell library are both merged into the same cells when the top's GDS is written. No mask changes, the digest holds the cells as they are, and this is the same in both builds. It should be kept in mind when shape counts are compared between the levels.

Bad inputs
----------

``make base-digest-faults`` writes a digest of a level's unchanged files, makes one damaged copy at a time in ``build/digest/faults/``, and requires the check's verdict, exit code and lines for each. A metal change must also leave the hierarchy, the base layers, the components and the pins unchanged. It ran on the release run's files of both levels, and all 14 cases gave the expected result at each.

============================  ===========================================================  ===================================================================
Case                          Damage (tile)                                                Check's last line (tile)
============================  ===========================================================  ===================================================================
unchanged                     none                                                         ``BASE DIGEST PASS``
instance moved one site       ``_26049_`` (INVx1) moved 54 dbu in x                        ``BASE DIGEST FAIL: 1 difference: 1 component moved``
filler removed                ``FILLER_0_1007`` removed, the count lowered                 ``BASE DIGEST FAIL: 1 difference: 1 component removed``
buffer resized                ``hold3303`` from BUFx2 to BUFx3                             ``BASE DIGEST FAIL: 1 difference: 1 component resized``
pin moved                     ``bc_in_data[0]`` moved 48 dbu in y                          ``BASE DIGEST FAIL: 1 difference: 1 pin changed``
DEF cut in half               first half of the bytes                                      ``BASE DIGEST FAIL: ...: no END DESIGN, the file is cut``
DEF cut in COMPONENTS         ends halfway through the section                             ``BASE DIGEST FAIL: ...: the file ends inside COMPONENTS, it is cut``
GDS written again             read and written by KLayout unchanged                        ``BASE DIGEST PASS``
metal shape moved             one M3 path of the top cell moved 4 dbu (1 nm) in y          ``BASE DIGEST FAIL: 2 differences: 1 layer (M3), 1 cell changed``
via moved                     one ``VIA_VIA12`` placement moved 4 dbu in y                 ``BASE DIGEST FAIL: 4 differences: 3 layers (M1 M2 V1), 1 cell changed``
gate shape moved in a cell    one Gate shape of ``INVx1_ASAP7_75t_R`` moved 4 dbu in x     ``BASE DIGEST FAIL: 2 differences: 1 layer (Gate), 1 cell changed``
GDS without the top cell      top cell renamed ``irc_tile_renamed``                        ``BASE DIGEST FAIL: ... has no cell irc_tile``
GDS missing                   no such file                                                 ``BASE DIGEST FAIL: no GDS ...``
digest cut in half            first 29,665 of 59,330 lines                                 ``BASE DIGEST FAIL: ...: the file ends after line 29665, sections are missing``
============================  ===========================================================  ===================================================================

The top gave the same verdicts on its own cells and pins (``_047194_``, ``FILLER_0_1038``, ``hold13129``, ``chan_tdata[0]``). For the moved M3 shape, the check of the tile printed:

.. code-block:: text

   layers: 1 difference
     M3 (30/0, metal): shapes 124077 -> 124077, vias placed 206019 -> 206019, hash differs
   cells: 1 difference
     irc_tile: shapes 338357 -> 338357, instances 408655 -> 408655
   BASE DIGEST FAIL: 2 differences: 1 layer (M3), 1 cell changed

The DEF cases leave the GDS as it is and the GDS cases the DEF, so each damage is found by its own half of the digest. To see that the fault run itself can fail, we ran it on two altered copies of the script on the tile. With the layers never compared, 3 cases were not as expected, and with every via placement counted in the hierarchy, the via case was not, and both runs exited 1.

Not covered
-----------

No layout with spare cells and no real metal ECO has been digested yet. The split between metal and base was shown with one moved M3 shape and one moved via only. The digests are not checked in CI, because they need the routed builds.
