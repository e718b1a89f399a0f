Runs 4 and 5: the channel and the notch pins
============================================

Run 4 was the first to route. The global router overflowed by 1314 tracks,
891 on Metal2 and 422 on Metal4, nearly all of them in the 100.75 um channel
at the level of the middle strips. Its tightest box, from (2491.2, 1051.2) to
(2520.0, 1080.0) um, needed 120% of what the detailed router can fill.

The nets there are the upper engines' symbol and report links to the merge,
their channel registers and the output lanes, as the plan expects, since no
signal can cross a strip from north to south. The channel went to 130.99 um,
and the die grew by 30.24 um in width and lost 22.68 um of upper band in
height to keep 57.3%.

The detailed router left 42 shorts, one for each output pin on the notch's
edges, at x = 2532.48 um on Metal3 and at y = 979.02 um on Metal2. Each pin
ended exactly on the notch's routing obstruction. The obstructions now stand
0.24 um inside the notch. That keeps the spacing rule between a pin's end and
the obstruction, and no wire fits into the sliver (0.20 um of width and
0.21 um of spacing would be needed), so nothing of the block reaches past the
L.

================================= ======== ========
Figure                            Run 4    Run 5
================================= ======== ========
Channel (um)                      100.75   130.99
Global routing overflow           1314     168
Detailed routing violations       42       0
WNS after the tree (ns)           +0.639   +0.653
================================= ======== ========
