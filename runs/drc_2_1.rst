DRC draws of release 2.1
========================

The sign-off's drc check runs the kit's deck on 94 of the grade top's 468
windows of 10 um (a grid of 52 x 9), and ``--seed`` draws another 94. The
top of release 2.0 had 172 windows checked by its whole run and two draws. On
the final GDS of release 2.1's top (equal byte for byte to the release
build's), ``make drop-eco-drc-draws`` ran seeds 1 to 19, one to three at a
time beside other work, and later seeds 20 to 28 and 46 to 48, two at a time
at 3 threads each beside the layout work of release 2.2. ``make
drop-eco-drc-coverage`` counted the windows that the whole run (``--record``
run of commit ``b66cd08``) and the draws checked. Every draw passed::

   seed 1: PASS  drc          3 of 3 items passed, 518 s
   ...
   seed 28: PASS  drc          3 of 3 items passed, 1093 s
   seed 46: PASS  drc          3 of 3 items passed, 946 s
   ...
   seed 48: PASS  drc          3 of 3 items passed, 1044 s
   whole run and 31 finished draws
   426 of 468 windows checked by at least one draw (91.0 %)
   not checked: 42 windows

The draws took 6.6 h of the check's own time: 3.5 h for the first 19 (470 to
990 s each, on a machine shared with the release build of release 2.1) and
3.1 h for the next 12 (831 to 1,093 s each at 3 threads). The draws are not
uniform: about a third of each falls in the top row (row 8), and 33 windows
were in every one of the first four draws, so each further draw added fewer
new windows (259 after six draws, 360 after sixteen, 382 after nineteen, 426
after thirty-one). Further seeds were left running when this count was
taken, and the list below is the count's.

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
   c1r1 c3r1 c6r1 c12r1 c15r1 c17r1 c18r1 c48r1 c51r1
   c3r2 c5r2 c6r2 c16r2 c20r2 c32r2 c42r2 c51r2
   c2r3 c8r3 c12r3 c13r3 c31r3 c39r3
   c0r4 c3r4 c6r4 c11r4 c17r4 c34r4 c42r4
   c10r5 c25r5 c38r5 c39r5 c46r5
   c1r6 c18r6 c25r6
   c28r7 c50r7 c51r7

Most of them lie over the tiles (columns 0 to 20 and 31 to 51), whose own
layout every tile draw of release 2.0 covered in all 48 windows. The draws
resume where they stopped: ``make drop-eco-drc-draws`` skips a seed whose
finished draw still matches the layout.
