DRC draws of release 2.2
========================

The sign-off's drc check runs the kit's deck on 89 of the derivative top's
442 windows (a grid of 26 x 17, column 0 to 25 from the west, row 0 to 16
from the south), and each ``--seed`` draws another 89. The release build of
``2bcb47b`` drew seeds 1 and 2 beside its whole run (151 windows, run record
"Release 2.2").

On the final GDS of the derivative's top in the working build (MD5
``520bf485...``, equal byte for byte to the release build's), ``make
g2x4-drc-draws`` ran seeds 1 to 46, four or five at a time at 3 threads
each, beside the release build for its first two hours. ``make
g2x4-drc-coverage`` counted the windows that a whole run of the same layout
in the working build (``signoff run signoff/eps_top_1100_2x4.toml -j 3``)
and the finished draws checked. Every draw passed::

   seed 1: PASS  drc          3 of 3 items passed, 1138 s
   seed 2: PASS  drc          3 of 3 items passed, 1011 s
   seed 3: PASS  drc          3 of 3 items passed, 2362 s
   ...
   seed 46: PASS  drc          3 of 3 items passed, 921 s
   whole run and 46 finished draws
   436 of 442 windows checked by at least one draw (98.6 %)
   not checked: 6 windows

The draws took 13.4 h of the check's own time (728 to 2,362 s each; the
longest ran beside the release build). Seeds 47 and 48 were stopped
unfinished to land, and are not counted. The draws of earlier sessions
(the whole run and 12 draws, 304 windows, run record "Release 2.2: closure,
port buffers after legalization") were on the same layout, but their files
were lost with their machine, so they are drawn again here and not counted
twice.

The whole run used for the count passed its drc check on the same 89
windows as the release build's, but failed two checks that do not bear on
DRC: ``levels`` (no run of the tile's own had judged the working build's
tile GDS, which differs from the release build's only in the time stamps
that the GDS writer puts in its library and structure headers) and
``record`` (the block's power without the tiles' share, which that tile run
gives). The release build's whole run of the same layout gave SIGNOFF PASS.

Windows of the top that no draw checked, as column and row::

   c0r4 c23r4 c9r9 c19r9 c21r13 c15r14

All six lie over tiles (tiles 0, 6, 3, 5, 7 and 5), whose own layout every
tile draw of release 2.0 covered in all 48 of the tile's windows; what they
leave unchecked is the top's wiring over those tiles. The draws resume where
they stopped: ``make g2x4-drc-draws`` skips a seed whose finished draw still
matches the layout.
