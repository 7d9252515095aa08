Hand-off of Release 1.3
=======================

Both files come from ``make handoff`` in the release build of a4597ac, from a clean checkout
with an empty build folder. ``MANIFEST.txt`` is written by ``scripts/handoff_manifest.py`` and
gives each view's size and SHA-256; ``ffe_spares.txt`` is written by ``scripts/spare_map.py``
from the final layout and lists every spare cell with its type, place, cluster and state. The
views themselves are build products and are not committed.

A second build of the same design in another folder gave the same final def, v and odb and
the same views, all but the GDS, whose header carries its date.
