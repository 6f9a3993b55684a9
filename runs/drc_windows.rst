DRC on further draws of windows
===============================

Sign-off runs the DRC deck on a draw of 52 of the die's 256 windows (the die cut into 32 x 8 equal windows of 9.96 x 9.96 um), and ``--seed`` draws others.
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
The other 89 windows have not been checked by the deck.
