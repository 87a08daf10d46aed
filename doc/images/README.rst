Images
======

These pictures are generated, so you rebuild them rather than edit them.

``cgra_row.png`` shows the routed row tile on M2 to M6. ``make image-row``
writes it from ``build/cgra_row/final.gds`` with
``flow/common/layout_image.py``.
