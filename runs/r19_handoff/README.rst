Hand-off of the compact layout, Release 1.4
===========================================

Both files come from ``make handoff OUTLINE=compact`` in the release build of 6db2a80, from a
clean checkout with an empty build folder. ``MANIFEST.txt`` is written by
``scripts/handoff_manifest.py`` and gives each view's size and SHA-256; ``ffe_spares.txt`` is
written by ``scripts/spare_map.py`` from the compact layout's final DEF and lists every spare cell
with its type, place, cluster and state (48 clusters, all free). The views themselves are build
products and are not committed. The base layout's hand-off is Release 1.3's
(``runs/r17_handoff``), since its final database is unchanged.

A working build of the same commit in another folder gave the same final def, v and odb and the
same views, all but the GDS, whose header carries its date.
