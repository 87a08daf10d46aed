Images
======

These pictures are generated, so you rebuild them rather than edit them.

``cgra_row.png`` shows the routed row tile on M2 to M6. ``make image-row``
writes it from ``build/cgra_row/final.gds`` with
``flow/common/layout_image.py``.

``cgra_top_place.png`` shows the top after global placement, with the
spine's units coloured by their registers and the eight tiles as abstracts.
``make image-top`` writes it from ``build/cgra_top/3_place.def`` with
``flow/cgra_top/image.tcl``, which also names itself in the picture's text
comment.
