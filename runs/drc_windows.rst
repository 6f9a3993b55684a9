DRC on further draws of windows
===============================

Sign-off runs the DRC deck on a draw of 52 of the die's 256 windows (the die cut into 32 x 8 equal windows of 9.96 x 9.96 um), and ``--seed`` draws others.

Derivative layout
-----------------

The derivative's die of 335.88 x 83.97 um holds 306 windows, and a sign-off draw checks 62 of them.
Sign-off's DRC alone ran with seeds 1 to 24 on the derivative's final layout in the working tree (``signoff run signoff/tmc_top_h8.toml --only drc --seed N -j 4``, 9 to 14 minutes a draw beside other runs), whose DEF and GDS are identical to those of run ``release_3_0``.
Every draw passed with no violation, with 140,700 to 154,400 markers in 12 or 13 rules that stock blocks break too, and ``flow/drc_windows.py`` counted the windows over the release's default draw and the 24 seeds: 242 of the 306 windows were checked.

::

   drc windows: together 242 of the die's 306 windows
   drc windows: unchecked in row 0 (y from 0.0 um), x from: 98.8 108.7 237.1 266.7 316.1 326.0
   drc windows: unchecked in row 1 (y from 9.3 um), x from: 9.9 19.8 29.6 39.5 49.4 69.2 79.0 98.8 108.7 138.3 158.1 197.6 237.1 266.7
   drc windows: unchecked in row 2 (y from 18.7 um), x from: 9.9 19.8 39.5 49.4 69.2 79.0 88.9 108.7 118.5 128.4 138.3
   drc windows: unchecked in row 3 (y from 28.0 um), x from: 39.5 69.2 79.0 108.7
   drc windows: unchecked in row 5 (y from 46.6 um), x from: 0.0
   drc windows: unchecked in row 6 (y from 56.0 um), x from: 0.0 158.1
   drc windows: unchecked in row 7 (y from 65.3 um), x from: 158.1 177.8 187.7 217.3 247.0 276.6 286.5 306.2 326.0
   drc windows: unchecked in row 8 (y from 74.6 um), x from: 0.0 118.5 148.2 158.1 167.9 187.7 197.6 217.3 227.2 247.0 266.7 276.6 286.5 296.4 306.2 316.1 326.0

Most of the 64 windows never drawn lie over the lookup SRAMs of the stations (rows 1 to 3, x below 160 um) and along the north edge over the north row of weight SRAMs (rows 7 and 8).

Release 2.1 layout
------------------

Release 2.1 is a new layout, so the count started again on it (run ``release_2_1``, whose DRC draw is the default one).
Sign-off's DRC alone ran on the release run's own checkout and build with seeds 1 to 24, three draws at a time, each with the command line of ``make drc-seeds`` (``signoff run signoff/tmc_top.toml --only drc --seed N -j 4``), 8 to 9.5 minutes a draw.
Every draw passed with no violation, and ``flow/drc_windows.py`` counted the windows over all 25 draws: 203 of the 256 windows were checked.

===================================  =======  =======================  ============================================
draw                                 windows  drc verdict, violations  markers in rules that stock blocks break too
===================================  =======  =======================  ============================================
default draw of run ``release_2_1``  52       PASS, 0                  137,557 in 12 rules
seed 1                               52       PASS, 0                  132,668 in 12 rules
seed 2                               52       PASS, 0                  133,677 in 12 rules
seed 3                               52       PASS, 0                  134,856 in 15 rules
seed 4                               52       PASS, 0                  132,464 in 12 rules
seed 5                               52       PASS, 0                  130,085 in 12 rules
seed 6                               52       PASS, 0                  134,940 in 14 rules
seed 7                               52       PASS, 0                  139,144 in 15 rules
seed 8                               52       PASS, 0                  131,852 in 13 rules
seed 9                               52       PASS, 0                  134,045 in 12 rules
seed 10                              52       PASS, 0                  129,956 in 12 rules
seed 11                              52       PASS, 0                  129,212 in 12 rules
seed 12                              52       PASS, 0                  136,613 in 12 rules
seed 13                              52       PASS, 0                  134,099 in 13 rules
seed 14                              52       PASS, 0                  133,941 in 12 rules
seed 15                              52       PASS, 0                  134,537 in 12 rules
seed 16                              52       PASS, 0                  132,192 in 14 rules
seed 17                              52       PASS, 0                  126,945 in 12 rules
seed 18                              52       PASS, 0                  132,669 in 13 rules
seed 19                              52       PASS, 0                  139,831 in 13 rules
seed 20                              52       PASS, 0                  129,207 in 12 rules
seed 21                              52       PASS, 0                  129,451 in 15 rules
seed 22                              52       PASS, 0                  136,616 in 13 rules
seed 23                              52       PASS, 0                  132,099 in 12 rules
seed 24                              52       PASS, 0                  129,241 in 14 rules
===================================  =======  =======================  ============================================

The counter printed ``FAIL 1 clips of build/signoff_drc/seed11/drc fell on a window already counted`` and exited 1: two clips of seed 11 (``window45`` and ``window51``) have the centre of their cell shapes in the same window, x 159.3 to 169.3 um and y 0 to 10 um, beside the south clock pin.
The counter places a clip by the centre of its cell shapes, so one of the two was drawn on a window it cannot name, and the union may be one window larger than counted.
The 53 windows never drawn, by their lower left corner::

  unchecked in row 0 (y from 0.0 um), x from: 19.9 109.5 169.3 248.9 298.7 308.6
  unchecked in row 1 (y from 10.0 um), x from: 0.0 19.9 29.9 39.8 49.8 79.7 109.5 119.5 169.3 209.1 248.9 308.6
  unchecked in row 2 (y from 19.9 um), x from: 39.8 49.8 59.7 69.7 79.7 109.5 119.5 139.4 149.3
  unchecked in row 3 (y from 29.9 um), x from: 10.0 39.8 49.8 79.7 109.5
  unchecked in row 6 (y from 59.7 um), x from: 0.0 169.3 229.0 258.9 288.7 298.7 308.6
  unchecked in row 7 (y from 69.7 um), x from: 0.0 10.0 169.3 179.2 199.1 209.1 219.0 229.0 258.9 268.8 278.8 288.7 298.7 308.6

Release 2.0 layout
------------------

Release 2.0 is a new layout, so the count started again on it (run ``release_2_0``, whose DRC draw is the default one).
Sign-off's DRC alone ran with seeds 1 to 6 (``make drc-seeds DRC_SEEDS="1 2 3 4 5 6" DRC_JOBS=4``) and, beside it, seeds 7 to 12 with the same command line as the target (``signoff run signoff/tmc_top.toml --only drc --seed N -j 4``), 7 to 8.5 minutes a draw.
Every draw passed with no violation, and ``flow/drc_windows.py`` counted the windows over all thirteen draws.

==========================================  =======  ===========  ================================================
draw                                        windows  drc verdict  markers in rules that stock blocks break too
==========================================  =======  ===========  ================================================
default draw of run ``release_2_0``         52       PASS, 0      138,758 in 13 rules
seed 1                                      52       PASS, 0      132,903 in 14 rules
seed 2                                      52       PASS, 0      134,745 in 13 rules
seed 3                                      52       PASS, 0      136,681 in 13 rules
seed 4                                      52       PASS, 0      132,355 in 13 rules
seed 5                                      52       PASS, 0      128,064 in 13 rules
seed 6                                      52       PASS, 0      134,767 in 12 rules
seed 7                                      52       PASS, 0      136,162 in 13 rules
seed 8                                      52       PASS, 0      132,270 in 13 rules
seed 9                                      52       PASS, 0      133,217 in 15 rules
seed 10                                     52       PASS, 0      130,282 in 13 rules
seed 11                                     52       PASS, 0      132,433 in 13 rules
seed 12                                     52       PASS, 0      136,371 in 13 rules
==========================================  =======  ===========  ================================================

Together the thirteen draws checked 186 of the 256 windows.
The 70 windows never drawn, by row of 9.96 um from the south edge and the west edge of each window in um::

  row 0 (y from 0.0):   19.9 39.8 49.8 79.7 109.5 139.4 189.2 199.1 239.0 248.9 258.9 298.7 308.6
  row 1 (y from 10.0):  10.0 19.9 29.9 39.8 49.8 69.7 79.7 89.6 99.6 109.5 119.5 129.4 139.4 169.3 209.1 248.9 258.9 308.6
  row 2 (y from 19.9):  39.8 49.8 79.7 109.5 119.5 149.3 308.6
  row 3 (y from 29.9):  10.0 39.8 49.8 79.7 109.5 119.5
  row 5 (y from 49.8):  0.0 79.7
  row 6 (y from 59.7):  0.0 159.3 169.3 189.2 199.1 229.0 248.9 258.9 298.7 308.6
  row 7 (y from 69.7):  10.0 79.7 159.3 169.3 179.2 199.1 209.1 229.0 258.9 268.8 278.8 288.7 298.7 308.6

Most of them lie over the station SRAMs and the south weight SRAMs (rows 0 to 3) and over the north weight SRAMs and along the north edge (rows 6 and 7), where the draws seldom fall.

Release 1.1 layout
------------------

The spare cells changed the layout, so the count started again on the layout of release 1.1 (runs ``spares_release`` and ``release_1_1``, which are the same layout).
Sign-off's DRC alone was run with seeds 1 to 26 (``make drc-seeds DRC_SEEDS=... DRC_JOBS=3``), in up to four chains side by side beside the release runs, 19 to 37 minutes a draw.
Every draw passed with no violation.

==========================================  =======  ===========  ================================================
draw                                        windows  drc verdict  markers in rules that stock blocks break too
==========================================  =======  ===========  ================================================
default draw of run ``release_1_1``         52       PASS, 0      138,332 in 13 rules
seed 1                                      52       PASS, 0      132,998 in 12 rules
seed 2                                      52       PASS, 0      134,326 in 13 rules
seed 3                                      52       PASS, 0      136,851 in 15 rules
seed 4                                      52       PASS, 0      130,723 in 12 rules
seed 5                                      52       PASS, 0      129,119 in 12 rules
seed 6                                      52       PASS, 0      135,584 in 15 rules
seed 7                                      52       PASS, 0      136,017 in 15 rules
seed 8                                      52       PASS, 0      132,966 in 15 rules
seed 9                                      52       PASS, 0      135,958 in 13 rules
seed 10                                     52       PASS, 0      132,943 in 12 rules
seed 11                                     52       PASS, 0      132,155 in 13 rules
seed 12                                     52       PASS, 0      136,236 in 13 rules
seed 13                                     52       PASS, 0      132,682 in 13 rules
seed 14                                     52       PASS, 0      134,819 in 13 rules
seed 15                                     52       PASS, 0      135,288 in 13 rules
seed 16                                     52       PASS, 0      134,698 in 14 rules
seed 17                                     52       PASS, 0      129,209 in 13 rules
seed 18                                     52       PASS, 0      132,206 in 13 rules
seed 19                                     52       PASS, 0      138,142 in 13 rules
seed 20                                     52       PASS, 0      128,985 in 13 rules
seed 21                                     52       PASS, 0      131,839 in 13 rules
seed 22                                     52       PASS, 0      135,893 in 13 rules
seed 23                                     52       PASS, 0      132,052 in 12 rules
seed 24                                     52       PASS, 0      128,586 in 14 rules
seed 25                                     52       PASS, 0      134,371 in 12 rules
seed 26                                     52       PASS, 0      136,583 in 12 rules
together                                    207      
==========================================  =======  ===========  ================================================

``flow/drc_windows.py`` counted the windows over the default draw and the 26 seeds and printed ``drc windows: together 207 of the die's 256 windows``.
The 49 windows that no draw has checked, by the lower-left corner of each (x and y in um):

::

   row 0 (y 0.0):   x 19.9 49.8 109.5 248.9 298.7 308.6
   row 1 (y 10.0):  x 0.0 19.9 29.9 39.8 49.8 69.7 79.7 109.5 129.4 169.3 209.1 248.9 308.6
   row 2 (y 19.9):  x 39.8 79.7 99.6 109.5 119.5
   row 3 (y 29.9):  x 10.0 39.8 79.7 109.5
   row 6 (y 59.7):  x 0.0 169.3 199.1 229.0 258.9 298.7 308.6
   row 7 (y 69.7):  x 0.0 10.0 149.3 169.3 179.2 199.1 209.1 229.0 258.9 268.8 278.8 288.7 298.7 308.6

40 of the unchecked windows lie in the two rows along the north edge and the two along the south edge, and 9 in rows 2 and 3 over the stations' lookup SRAMs; 11 of them are more than half covered by SRAM macros, of the die's 32 such windows.
These 49 windows have not been checked by the deck on the release 1.1 layout.
A draw still running when the count was taken (seed 27) is not counted.

Release 1.0 layout
------------------

On the layout of release 1.0 (runs ``signoff_scan_order`` and ``release_1_0``, which are the same layout), sign-off's DRC alone was run with seeds 1 to 16 and 41 to 46, each in its own folder (``signoff run signoff/tmc_top.toml --only drc --seed N -j 4 --out build/signoff_drc/seedN``, or ``-j 3`` for seeds 41 to 46), two or four draws side by side, 20 to 35 minutes a draw.
Every draw passed with no violation.

==========================================  =======  ===========  ================================================
draw                                        windows  drc verdict  markers in rules that stock blocks break too
==========================================  =======  ===========  ================================================
default draw of run ``signoff_scan_order``  52       PASS, 0      138,103 in 12 rules
seed 1                                      52       PASS, 0      133,161 in 12 rules
seed 2                                      52       PASS, 0      131,736 in 13 rules
seed 3                                      52       PASS, 0      136,806 in 15 rules
seed 4                                      52       PASS, 0      130,613 in 11 rules
seed 5                                      52       PASS, 0      129,072 in 11 rules
seed 6                                      52       PASS, 0      135,427 in 14 rules
seed 7                                      52       PASS, 0      134,843 in 15 rules
seed 8                                      52       PASS, 0      132,954 in 15 rules
seed 9                                      52       PASS, 0      133,757 in 12 rules
seed 10                                     52       PASS, 0      132,616 in 11 rules
seed 11                                     52       PASS, 0      132,090 in 12 rules
seed 12                                     52       PASS, 0      136,206 in 12 rules
seed 13                                     52       PASS, 0      132,531 in 13 rules
seed 14                                     52       PASS, 0      134,826 in 12 rules
seed 15                                     52       PASS, 0      135,183 in 13 rules
seed 16                                     52       PASS, 0      132,896 in 14 rules
seed 41                                     52       PASS, 0      134,993 in 13 rules
seed 42                                     52       PASS, 0      130,861 in 15 rules
seed 43                                     52       PASS, 0      133,963 in 12 rules
seed 44                                     52       PASS, 0      132,765 in 15 rules
seed 45                                     52       PASS, 0      136,501 in 11 rules
seed 46                                     52       PASS, 0      128,600 in 15 rules
together                                    206
==========================================  =======  ===========  ================================================

``flow/drc_windows.py`` counted the windows over the 23 folders and printed ``drc windows: together 206 of the die's 256 windows``, followed by the windows that no draw has checked, by the lower-left corner of each (x and y in um):

::

   row 0 (y 0.0):   x 39.8 49.8 79.7 109.5 139.4 248.9 298.7 308.6
   row 1 (y 10.0):  x 19.9 29.9 39.8 69.7 79.7 109.5 119.5 129.4 139.4 169.3 209.1 248.9
   row 2 (y 19.9):  x 39.8 79.7 99.6 109.5 119.5 149.3
   row 3 (y 29.9):  x 39.8 79.7 109.5 119.5
   row 6 (y 59.7):  x 169.3 199.1 229.0 258.9 288.7 298.7 308.6
   row 7 (y 69.7):  x 10.0 149.3 159.3 169.3 199.1 209.1 229.0 258.9 268.8 278.8 288.7 298.7 308.6

The draws do not fall evenly.
Of the 51 windows that the SRAM macros cover by more than half, 30 are among the 50 left, against 20 of the other 205; over the macros the GDS holds only the grid straps and the wires that cross them, since the macros are empty cells there.
Further draws found ever fewer new windows (the last eight added 16), and the 50 windows above stay unchecked by the deck.
Given a folder without clips the counter printed ``drc windows: FAIL no window clips in /tmp/nonexist`` and exited 1.

Earlier layout
--------------

On the layout of run ``signoff_clean_checkout`` (ECO stage, commit ``92b9a60``), sign-off's DRC alone was run with seeds 1 to 6, each in its own folder (``signoff run signoff/tmc_top.toml --only drc --seed N --out ...``, which ``make drc-seeds`` runs), seeds 1 and 2 side by side with 6 cores each (16 minutes), seeds 3 to 6 side by side with 3 cores each (36 minutes).

==========================  =======  ===========  ================================================
draw                        windows  drc verdict  markers in rules that stock blocks break too
==========================  =======  ===========  ================================================
full run (default draw)     52       PASS, 0      138,300 in 12 rules
seed 1                      52       PASS, 0      133,357 in 11 rules
seed 2                      52       PASS, 0      132,005 in 13 rules
seed 3                      52       PASS, 0      136,992 in 15 rules
seed 4                      52       PASS, 0      130,578 in 12 rules
seed 5                      52       PASS, 0      128,750 in 11 rules
seed 6                      52       PASS, 0      135,198 in 15 rules
together                    167                   
==========================  =======  ===========  ================================================

``flow/drc_windows.py`` counted the windows: it finds the window of each clip from the centre of its cell-level shapes, and printed ``drc windows: together 167 of the die's 256 windows`` for the seven folders.
It judges no rule; each verdict above is sign-off's own.
Given a folder without clips it printed ``drc windows: FAIL no window clips in /tmp/nonexist`` and exited 1.
The other 89 windows of that layout were not checked by the deck. That layout was replaced by the release layout, whose draws are above.

Release 1.2
-----------

On the layout of release 1.2 (run ``release_1_2``, the same layout as ``eco_station_mask``) the default draw of a sign-off run and draws with ``--seed`` 1 and 2 (``make release-drc-seeds``, each about 25 minutes beside other runs) found no violation, and together checked 118 of the 256 windows.
``flow/drc_windows.py --changed`` lists the windows that hold a wire or via that differs from release 1.1: 90 windows, of which these draws checked 55.
A third draw was stopped unfinished and is not counted.
The 35 windows with changed wires that no draw checked:

::

   x 258.9 to 268.8 um, y 0.0 to 10.0 um
   x 268.8 to 278.8 um, y 0.0 to 10.0 um
   x 288.7 to 298.7 um, y 0.0 to 10.0 um
   x 308.6 to 318.6 um, y 0.0 to 10.0 um
   x 258.9 to 268.8 um, y 10.0 to 19.9 um
   x 308.6 to 318.6 um, y 10.0 to 19.9 um
   x 219.0 to 229.0 um, y 19.9 to 29.9 um
   x 229.0 to 239.0 um, y 19.9 to 29.9 um
   x 268.8 to 278.8 um, y 19.9 to 29.9 um
   x 99.6 to 109.5 um, y 29.9 to 39.8 um
   x 159.3 to 169.3 um, y 29.9 to 39.8 um
   x 219.0 to 229.0 um, y 29.9 to 39.8 um
   x 229.0 to 239.0 um, y 29.9 to 39.8 um
   x 268.8 to 278.8 um, y 29.9 to 39.8 um
   x 79.7 to 89.6 um, y 39.8 to 49.8 um
   x 119.5 to 129.4 um, y 39.8 to 49.8 um
   x 139.4 to 149.3 um, y 39.8 to 49.8 um
   x 159.3 to 169.3 um, y 39.8 to 49.8 um
   x 229.0 to 239.0 um, y 39.8 to 49.8 um
   x 239.0 to 248.9 um, y 39.8 to 49.8 um
   x 159.3 to 169.3 um, y 49.8 to 59.7 um
   x 169.3 to 179.2 um, y 49.8 to 59.7 um
   x 229.0 to 239.0 um, y 49.8 to 59.7 um
   x 258.9 to 268.8 um, y 49.8 to 59.7 um
   x 268.8 to 278.8 um, y 49.8 to 59.7 um
   x 59.7 to 69.7 um, y 59.7 to 69.7 um
   x 119.5 to 129.4 um, y 59.7 to 69.7 um
   x 139.4 to 149.3 um, y 59.7 to 69.7 um
   x 159.3 to 169.3 um, y 59.7 to 69.7 um
   x 169.3 to 179.2 um, y 59.7 to 69.7 um
   x 199.1 to 209.1 um, y 59.7 to 69.7 um
   x 209.1 to 219.0 um, y 59.7 to 69.7 um
   x 258.9 to 268.8 um, y 59.7 to 69.7 um
   x 109.5 to 119.5 um, y 69.7 to 79.7 um
   x 119.5 to 129.4 um, y 69.7 to 79.7 um

Later draws on the same layout (run ``drc_seeds_release_1_2_r2``): the default draw and ``--seed`` 1 to 8 (``make release-drc-seeds``, seeds 1 and 2 again with ``signoff run signoff/tmc_top_eco.toml --only drc --seed N -j 3``), 20 to 26 minutes a draw, each passed with no violation.
``flow/drc_windows.py --changed`` over the nine draws printed ``together 175 of the die's 256 windows`` and ``90 windows hold changed wires, 77 of them checked``.
The 13 windows with changed wires that no draw checked:

::

   x 258.9 to 268.8 um, y 0.0 to 10.0 um
   x 268.8 to 278.8 um, y 0.0 to 10.0 um
   x 288.7 to 298.7 um, y 0.0 to 10.0 um
   x 308.6 to 318.6 um, y 0.0 to 10.0 um
   x 308.6 to 318.6 um, y 10.0 to 19.9 um
   x 268.8 to 278.8 um, y 29.9 to 39.8 um
   x 79.7 to 89.6 um, y 39.8 to 49.8 um
   x 229.0 to 239.0 um, y 49.8 to 59.7 um
   x 139.4 to 149.3 um, y 59.7 to 69.7 um
   x 159.3 to 169.3 um, y 59.7 to 69.7 um
   x 169.3 to 179.2 um, y 59.7 to 69.7 um
   x 199.1 to 209.1 um, y 59.7 to 69.7 um
   x 258.9 to 268.8 um, y 59.7 to 69.7 um

Release 1.2, draws of run ``drc_seeds_release_1_2_r3``
------------------------------------------------------

On the same layout (``7_1_metal.gds`` of run ``release_1_2_r3``, identical to that of the runs above), sign-off's DRC alone was run again on this machine with seeds 1 to 32 (``signoff run signoff/tmc_top_eco.toml --only drc --seed N -j 3 --out build/signoff_drc/seedN``), in two or three chains of draws side by side, beside the release and CI runs, 560 to 876 s a draw.
Every draw passed with no violation.

==========================================  =======  ===========  ================================================
draw                                        windows  drc verdict  markers in rules that stock blocks break too
==========================================  =======  ===========  ================================================
default draw of run ``release_1_2_r3``      52       PASS, 0      138,346 in 13 rules
seed 1                                      52       PASS, 0      133,014 in 12 rules
seed 2                                      52       PASS, 0      133,475 in 13 rules
seed 3                                      52       PASS, 0      136,865 in 15 rules
seed 4                                      52       PASS, 0      130,727 in 12 rules
seed 5                                      52       PASS, 0      129,133 in 12 rules
seed 6                                      52       PASS, 0      135,606 in 15 rules
seed 7                                      52       PASS, 0      134,865 in 15 rules
seed 8                                      52       PASS, 0      132,972 in 15 rules
seed 9                                      52       PASS, 0      135,962 in 13 rules
seed 10                                     52       PASS, 0      132,961 in 12 rules
seed 11                                     52       PASS, 0      132,167 in 13 rules
seed 12                                     52       PASS, 0      137,440 in 13 rules
seed 13                                     52       PASS, 0      132,694 in 13 rules
seed 14                                     52       PASS, 0      134,827 in 13 rules
seed 15                                     52       PASS, 0      135,300 in 13 rules
seed 16                                     52       PASS, 0      134,704 in 14 rules
seed 17                                     52       PASS, 0      128,170 in 13 rules
seed 18                                     52       PASS, 0      132,214 in 13 rules
seed 19                                     52       PASS, 0      138,160 in 13 rules
seed 20                                     52       PASS, 0      128,332 in 13 rules
seed 21                                     52       PASS, 0      131,069 in 13 rules
seed 22                                     52       PASS, 0      135,901 in 13 rules
seed 23                                     52       PASS, 0      131,676 in 12 rules
seed 24                                     52       PASS, 0      128,588 in 14 rules
seed 25                                     52       PASS, 0      134,381 in 12 rules
seed 26                                     52       PASS, 0      136,589 in 12 rules
seed 27                                     52       PASS, 0      130,235 in 13 rules
seed 28                                     52       PASS, 0      133,060 in 12 rules
seed 29                                     52       PASS, 0      129,656 in 13 rules
seed 30                                     52       PASS, 0      128,378 in 13 rules
seed 31                                     52       PASS, 0      127,993 in 15 rules
seed 32                                     52       PASS, 0      132,079 in 12 rules
together                                    212
==========================================  =======  ===========  ================================================

``flow/drc_windows.py --def build/tmc_top_eco/7_1_metal.def --changed build/tmc_top_1_1/6_1_eco.def`` over the default draw of run ``release_1_2_r3`` and the 32 seeds printed ``drc windows: together 212 of the die's 256 windows`` and ``drc windows: 90 windows hold changed wires, 85 of them checked``.
Seeds 1 to 8 checked the same windows as in run ``drc_seeds_release_1_2_r2``; seeds 9 to 14 added 7 windows with changed wires, seeds 15 to 23 one more, and seeds 24 to 32 none.
The 5 windows with changed wires that no draw checked:

::

   x 308.6 to 318.6 um, y 0.0 to 10.0 um
   x 308.6 to 318.6 um, y 10.0 to 19.9 um
   x 169.3 to 179.2 um, y 59.7 to 69.7 um
   x 199.1 to 209.1 um, y 59.7 to 69.7 um
   x 258.9 to 268.8 um, y 59.7 to 69.7 um

The first two lie in the east column along the south edge; the other three are in row 6, which the draws on release 1.1 also left unchecked at those places after 26 seeds.
These five windows have not been checked by the deck on the release 1.2 layout.
