Hand-off of the compact layout, Release 1.5
===========================================

Both files come from ``make handoff OUTLINE=compact`` in the release build of 468d6bf, from a
clean checkout with an empty build folder. ``MANIFEST.txt`` is written by
``scripts/handoff_manifest.py`` and gives each view's size and SHA-256; ``ffe_spares.txt`` is
written by ``scripts/spare_map.py`` from the compact layout's final DEF and lists every spare cell
with its type, place, cluster and state (48 clusters, all 528 spares free). Against Release 1.4's
map, 65 of the 576 cells (spares and ties) moved by at most 0.7 um. The views themselves are
build products and are not committed. The base layout's hand-off is Release 1.3's
(``runs/r17_handoff``), since its final database is unchanged.

The working build of the same layout in another folder gave the same final def, v and odb and
the same views, all but the GDS, whose header carries its date.
