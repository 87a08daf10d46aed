Images
======

These pictures are generated, so you rebuild them rather than edit them.
``flow/common/layout_image.py`` draws all three in KLayout, and each PNG
names its make target and source files in its ``Comment`` text. A target
reruns when its sources, the script or ``flow/images.mk`` change, and
``make images`` rebuilds all three.

In every picture a cell takes the colour of the unit its instance name
starts with, such as ``u_pe0`` in the tile or ``g_permute[3]`` in the
spine. Synthesis leaves most logic cells and buffers without such a name,
so each of these takes the unit that most of its neighbours on small
signal nets belong to. Cells still without a unit are drawn as the rest of
the level, which holds the clock tree.

``cgra_row.png`` shows the routed row tile. It colours the cells by unit
(``u_pe0``, ``u_pe1``, ``u_context``, ``u_load``, ``g_bank[0]``,
``g_bank[1]`` and the rest of ``cgra_row``), outlines the two
``fakeram_256x64`` banks and the ``fakeram7_128x64`` context memory, and
marks the pins on the port edge by group. Only M6 is drawn, faintly.
``make image-row`` writes it from ``build/cgra_row/final.def`` and
``build/cgra_row/final.gds``.

``cgra_top_assembly.png`` shows the routed top as assembled, with the
eight copies of the tile's own layout placed as in the top's GDS. Each
tile shows its outline, its cells in one colour and its three SRAM macros.
The spine's cells are coloured by unit, the power stripes on M7 to M9 are
drawn as thin lines, and the labels name the tiles and the pins on the
north and south edges. ``make image-assembly`` writes it from
``build/cgra_top/final.gds`` and ``build/cgra_top/final.def``, with the
tile's cells and macros from ``build/cgra_row/final.def``.

``cgra_top_place.png`` shows the top after placement, with the spine's
cells coloured by unit and the eight tiles as abstracts. ``make
image-top`` writes it from ``build/cgra_top/3_place.def``.
