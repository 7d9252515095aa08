Hand-off of both layouts, Release 1.8
=====================================

Each folder's files come from ``make handoff`` (``OUTLINE=base`` or ``OUTLINE=compact``) in the
release build of 522197a, from a clean checkout with an empty build folder. ``MANIFEST.txt`` is
written by ``scripts/handoff_manifest.py`` and gives each view's size and SHA-256 with the
commit it was built at; ``ffe_spares.txt`` is written by ``scripts/spare_map.py`` from the
layout's final DEF and lists every spare cell with its type, place, cluster and state (48
clusters, all 528 spares free, in each layout). Both layouts were placed anew, so 239 of the
base's and 400 of the compact layout's 576 cluster cells (spares and ties) lie elsewhere than
in Release 1.7's maps, by up to 16.7 um and 46.3 um. The views themselves are build products
and are not committed.

The working build of the same layouts in another folder gave the same final def, v and odb and
the same views, all but the GDS, whose header carries its date.
