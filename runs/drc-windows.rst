DRC windows of the final layout
===============================

Sign-off runs the kit's deck on 85 of the die's 425 windows of about 10 um
(25 columns of 9.888 um by 17 rows of 9.736 um), and ``--seed`` draws others.
Its report says how many windows it ran on, not which, so
``scripts/drc_windows.py`` finds each window from the layouts that a draw
keeps (``drc/windowN.gds``): the middle of the vertical routing gives the
column and that of the horizontal routing the row. A window whose routing
centres more than 0.4 of a pitch from its middle is refused as ambiguous
(the corner window of seed 11 sits 3.0 um off). The script also refuses a
draw whose count of window layouts differs from the report's.

Every draw below ran on the layout of aacc468 (routed DEF md5
``532c170e75a0f20303e06899ca07f52a``) with

.. code-block:: sh

   signoff run signoff/inc.toml --only drc --seed N -j 8 --out build/signoff-drc-N

except the draw without a seed, which is that of the whole sign-off of the
clean clone of 3c81d08. Draws 100 onwards ran with ``-j 6`` beside the
others. Draw 6 was listed by the same rule before the script was committed.

Coverage
--------

.. code-block:: text

       draw  windows   new  covered  markers  drc
          4       85    85       85        0  pass
          5       85    48      133        0  pass
          6       85    43      176        0  pass
          7       85    27      203        0  pass
          8       85    22      225        0  pass
          9       85    11      236        0  pass
         10       85     6      242        0  pass
         11       85    10      252        0  pass
         12       85     6      258        0  pass
         13       85     9      267        0  pass
         14       85     3      270        0  pass
         15       85     3      273        0  pass
         16       85     3      276        0  pass
         17       85     4      280        0  pass
         18       85     2      282        0  pass
        100       85     3      285        0  pass
        101       85     2      287        0  pass
        102       85     4      291        0  pass
        103       85     3      294        0  pass
        104       85     4      298        0  pass
    default       85     3      301        0  pass
   drc_windows: 301 of 425 windows covered
   drc_windows: of those, 31 lie wholly over an SRAM, 50 partly, 43 clear of them

The windows not covered, as column,row from the lower left:

.. code-block:: text

   0,9 0,10 0,11 0,12 0,13 0,14 0,16 1,1 1,2 1,5 1,16 2,0 2,1 2,2 2,3 2,4 2,10
   2,11 2,12 2,13 2,14 2,15 3,1 3,3 3,4 3,5 3,9 3,10 3,11 3,12 3,13 3,14 3,15
   3,16 4,9 4,10 4,11 4,13 4,14 4,15 4,16 5,14 6,3 6,13 7,8 7,9 7,10 7,11 7,12
   7,13 7,14 7,15 7,16 8,9 8,10 8,11 8,12 8,13 8,14 9,9 9,10 9,11 9,12 9,16
   12,9 12,10 12,11 12,12 12,14 12,16 13,10 13,11 13,12 13,13 13,15 13,16 14,10
   14,11 14,12 14,13 14,14 14,16 15,5 15,12 17,12 17,13 17,14 17,15 17,16 18,9
   18,11 18,13 18,15 19,11 20,1 21,1 21,11 22,0 22,1 22,2 22,3 22,6 22,7 22,8
   22,9 22,10 22,11 22,12 22,14 22,15 22,16 23,0 23,12 23,14 23,16 24,0 24,1
   24,9 24,10 24,11 24,12 24,13 24,14 24,15

What it shows
-------------

No draw found a marker, and every one passed. The draws are not uniform:
the windows of the logic band were drawn up to nine times, while most of
those wholly over an SRAM, and those along the west edge and in column 22
(x from 217.5 to 227.4 um), were seldom or never drawn. New windows
per draw fell from 48 to two to four after a dozen draws, so further draws
would take far longer than this session had to cover the rest. The windows
that are left stay unchecked, and the README lists them as open.

Draws on release 1.0
--------------------

The layout was rebuilt on another machine from clean clones of 9ac6a29 and
of the release commit 214a216, both with the same routed DEF (md5
``532c170e75a0f20303e06899ca07f52a``). Draws 200 to 225 and 1001 to 1007
ran there with

.. code-block:: sh

   signoff run signoff/inc.toml --only drc --seed N -j 4 --out build/signoff-drc-N

three side by side, about 15 minutes each; ``release`` is the draw of the
``--release`` run (``runs/release-1.0.txt``). The count starts from the 124
windows that the draws above left (``runs/drc-windows-left-21.txt``, copied
from the list above, since those draws' window lists were not kept) and was
made with

.. code-block:: sh

   python3 scripts/drc_windows.py cover --left runs/drc-windows-left-21.txt LISTS \
       --write-left runs/drc-windows-left.txt --def build/route/inc_final.def \
       --lef fakeram_256x128.lef --lef fakeram_256x64.lef

where each list came from ``scripts/drc_windows.py list`` on a draw's folder.
It printed:

.. code-block:: text

   drc_windows: 301 of 425 windows covered before, as runs/drc-windows-left-21.txt gives
       draw  windows   new  covered  markers  drc
        200       85     4      305        0  pass
        201       85     3      308        0  pass
        202       85     5      313        0  pass
        203       85     1      314        0  pass
        204       85     3      317        0  pass
        205       85     2      319        0  pass
        206       85     2      321        0  pass
        207       85     0      321        0  pass
        208       85     2      323        0  pass
        209       85     1      324        0  pass
        210       85     1      325        0  pass
        211       85     0      325        0  pass
        212       85     3      328        0  pass
        213       85     1      329        0  pass
        214       85     0      329        0  pass
        215       85     1      330        0  pass
        216       85     0      330        0  pass
        217       85     1      331        0  pass
        218       85     0      331        0  pass
        219       85     1      332        0  pass
        220       85     0      332        0  pass
        221       85     2      334        0  pass
        222       85     1      335        0  pass
        223       85     0      335        0  pass
        224       85     2      337        0  pass
        225       85     1      338        0  pass
       1001       85     2      340        0  pass
       1002       85     0      340        0  pass
       1003       85     2      342        0  pass
       1004       85     5      347        0  pass
       1005       85     2      349        0  pass
       1006       85     0      349        0  pass
       1007       85     0      349        0  pass
    release       85     0      349        0  pass
   drc_windows: 349 of 425 windows covered
   drc_windows: of those, 21 lie wholly over an SRAM, 33 partly, 22 clear of them

The windows still not covered (``runs/drc-windows-left.txt``, which the
script wrote):

.. code-block:: text

   0,10 0,11 0,14 0,16 1,1 1,2 1,16 2,3 2,10 2,11 2,12 2,13 3,1 3,9 3,10 3,11
   3,12 3,14 3,15 4,11 4,13 4,14 4,15 4,16 5,14 7,9 7,11 7,13 7,14 7,16 8,10 8,12
   8,13 8,14 9,9 9,10 9,11 9,12 12,10 12,11 12,12 12,14 12,16 13,10 13,11 13,12
   13,13 13,15 13,16 14,10 14,11 14,13 14,16 17,12 17,14 17,16 18,11 18,13 18,15
   21,1 22,0 22,1 22,2 22,3 22,7 22,11 22,12 22,14 22,16 23,0 23,12 23,14 24,10
   24,11 24,12 24,14

No draw found a marker, and every one passed. The 34 draws added 48 windows:
new windows a draw ranged from five to none, and 11 of the 34 added none.
The 76 windows left are those the draws pick least: 21 wholly over an SRAM,
33 partly, and 22 clear of them, mostly along the west edge and in columns 7
to 9, 12 to 14 and 22 to 24 near and between the SRAMs. They stay unchecked
and open in the README.

Draws on release 1.1
--------------------

The layout of release 1.1 (3362d36 and 88293c7, routed DEF md5
``4e52a664b94f6cd325d91a66780eafa5``) starts again from no window. Seeded
draws ran from the moment it was final, two to four side by side beside the
other runs, with

.. code-block:: sh

   signoff run signoff/inc.toml --only drc --seed N -j 4 --out DIR

on seeds 400 to 410, 500 to 507, 700, 701, 800 and 801, and the draws
without a seed are those of the whole sign-off with ``--record``, of ``make
signoff`` in the clean clone of 88293c7 and of its ``--release`` run, which
drew the same 85 windows. None of the 26 draws found a marker.

.. code-block:: text

       draw  windows   new  covered  markers  drc
   record-1.1       85    85       85        0  pass
   clean-1.1        85     0       85        0  pass
   release-1.1      85     0       85        0  pass
        400         85    53      138        0  pass
        401         85    44      182        0  pass
        402         85    21      203        0  pass
        403         85    17      220        0  pass
        404         85    15      235        0  pass
        405         85    14      249        0  pass
        406         85    11      260        0  pass
        407         85     9      269        0  pass
        408         85     6      275        0  pass
        409         85     2      277        0  pass
        410         85     5      282        0  pass
        500         85     7      289        0  pass
        501         85     4      293        0  pass
        502         85     2      295        0  pass
        503         85     4      299        0  pass
        504         85     2      301        0  pass
        505         85     0      301        0  pass
        506         85     2      303        0  pass
        507         85     5      308        0  pass
        700         85     4      312        0  pass
        701         85     2      314        0  pass
        800         85     2      316        0  pass
        801         85     1      317        0  pass

Together they cover 317 of the 425 windows. The 108 left
(``runs/drc-windows-left-1.1.txt``) are 26 wholly over an SRAM, 45 partly
and 37 clear of them. As on release 1.0, the draw favours windows with more
wires, so after the first dozen draws each added five windows or fewer, and
every window could not be checked in the time available.
