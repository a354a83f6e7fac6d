DRC draws of release 2.1
========================

The sign-off's drc check runs the kit's deck on 94 of the grade top's 468
windows of 10 um (a grid of 52 x 9), and ``--seed`` draws another 94. The
top of release 2.0 had 172 windows checked by its whole run and two draws. On
the final GDS of release 2.1's top (equal byte for byte to the release
build's), ``make drop-eco-drc-draws`` ran seeds 1 to 19, one to three at a
time beside other work, and later seeds 20 to 38 and 46 to 50, two or three
at a time at 2 or 3 threads each beside the layout work of release 2.2.
``make drop-eco-drc-coverage`` counted the windows that the whole run
(``--record`` run of commit ``b66cd08``) and the finished draws checked.
Every draw passed::

   seed 1: PASS  drc          3 of 3 items passed, 518 s
   ...
   seed 38: PASS  drc          3 of 3 items passed, 1052 s
   seed 46: PASS  drc          3 of 3 items passed, 946 s
   ...
   seed 50: PASS  drc          3 of 3 items passed, 947 s
   whole run and 43 finished draws
   448 of 468 windows checked by at least one draw (95.7 %)
   not checked: 20 windows

The draws took about 10.9 h of the check's own time: 3.5 h for the first 19
(470 to 990 s each, on a machine shared with the release build of release
2.1) and 7.4 h for the next 24 (831 to 1,093 s each at 3 threads, and 1,580 s
for seed 5, drawn again at 2 threads after its files were lost). The draws are
not uniform: about a third of each falls in the top row (row 8), and 33
windows were in every one of the first four draws, so each further draw added
fewer new windows (259 after six draws, 360 after sixteen, 382 after
nineteen, 426 after thirty-one, 448 after forty-three). Further seeds were
left running when this count was taken, and the list below is the count's.

All 15 windows that the ECO touched were checked (``make
drop-eco-drc-changed``, with the whole run and seeds 1 and 2, which the
release build ran again). The coverage count places a window by its lowest
via layer and files the windows just right of a tile's edge one column to
the left in some draws, so it lists two windows (c25r5 and c25r6) as not
checked that the changed-window check, which places by all via layers,
finds checked by seed 2.

Windows of the top that no draw checked, as column and row from the south
west corner (column 0 to 51, row 0 to 8), not checked::

   c14r0
   c12r1 c15r1
   c6r2 c20r2 c32r2 c51r2
   c2r3 c12r3 c39r3
   c0r4 c3r4 c6r4 c11r4 c34r4
   c10r5 c25r5
   c1r6 c25r6
   c28r7

Most of them lie over the tiles (columns 0 to 20 and 31 to 51), whose own
layout every tile draw of release 2.0 covered in all 48 windows. The draws
resume where they stopped: ``make drop-eco-drc-draws`` skips a seed whose
finished draw still matches the layout.
