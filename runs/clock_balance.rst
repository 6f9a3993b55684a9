Clock tree balance of release 3.2
=================================

The layouts of release 3.1 came out with a core_clk skew at SS of 44.5 ps on ``tmc_top`` and 36.9 ps on ``tmc_top_h8`` by sign-off, against the 37.3 ps (release 2.1) and 34.4 ps (release 3.0) given for the missed 25 ps bound.
Setup and hold still closed, so only the skew was off.
Sign-off's figure is the spread of the late clock arrivals over all core_clk register clock pins at SS, so a few early or late branches set it.

Cause
-----

We rebuilt the trees of releases 2.1 and 3.0 from commit ``b71c11a`` and compared them with those of release 3.1 (``make clock-study``, the tree stage's placement estimate at the slow corner with the flow's 5% derates).
On release 3.1 the final arrivals of ``tmc_top`` came 7.8 +- 2.3 ps below this estimate, and its extremes were the final layout's.

==================================  ====================  =====================  ====================  ====================
tree stage, slow corner, estimate   ``tmc_top`` 2.1       ``tmc_top`` 3.1        ``h8`` 3.0            ``h8`` 3.1
==================================  ====================  =====================  ====================  ====================
cells below the main root           4 BUFx16f             4 BUFx16f, 1 BUFx12    1 BUFx16f             1 BUFx16f
ungated registers, mean arrival     238.4 ps (1,083)      229.9 ps (1,100)       289.9 ps (1,103)      280.2 ps (1,122)
gated registers, mean arrival       253.7 ps              248.0 ps               282.5 ps              270.4 ps
earliest to latest register         230.4 to 273.6 ps     220.1 to 268.6 ps      271.1 to 305.9 ps     257.3 to 301.3 ps
spread                              43.2 ps               48.5 ps                34.8 ps               44.0 ps
==================================  ====================  =====================  ====================  ====================

The repair of release 3.1 added 17 (19) ``enable_q`` flops beside the SRAMs and moved the placement, and the tree builder answered with other top levels.
On ``tmc_top`` the root now drives five buffers where it drove four, the ungated registers arrive 18.1 ps before the gated ones on average (15.3 ps on release 2.1), and the 72 registers of station 1's window gate hang one level up and arrive with them.
At the late end, the trees of three gates reach 266 to 269 ps: the candidate output's track gate, whose parent buffer stands 85 um from the buffer above it, the track input's candidate gate and station 0's lookup gate.
On the derivative the ungated registers now arrive 9.8 ps after the gated ones on average (7.4 ps on release 3.0), and 11 of their leaves, below buffers that the builder made BUFx4 (48.6 ps in one of them), reach 292 to 301 ps, where no gated register comes later than 287.8 ps.
The builder bounds its skew at 40 ps on its own estimate and balances gated against ungated branches coarsely, so these shifts passed unchecked.

Fix
---

Once the tree is built, ``flow/clock_balance.tcl`` brings the register clock arrivals at the slow corner, on the placement estimate, within a window of ``cts(balance_width)`` (specification, section Clocking).
The window is placed where the fewest registers fall outside it, with a late register counting four times.
Starting from the branch furthest outside, it tries, from the register driver upwards:

- for an early branch, a delay buffer ahead of the cell (BUFx4, then BUFx3 and BUFx2);
- for a late branch, the next larger buffer or clock gate.

A change stands only if the registers' total distance outside the window falls, and at most 200 changes are tried.
The new buffers are named ``clkbuf_balance_N`` and their nets ``clk_balance_N``, and the placement is legalized afterwards.
The base of release 1.1, which ``tmc_top``'s frozen check rebuilds, keeps the tree without it.

We judged the window on layouts of both parts laid out to the ECO, each with sign-off's ``clocks`` check alone.
Sign-off's ``clock_skew_ns`` is the largest of the spreads at SS, TT and FF, which were these:

============================  ================  =============  ============  ============  ==========================
layout                        estimate spread   delay buffers  cells sized   setup, flow   skew SS / TT / FF
============================  ================  =============  ============  ============  ==========================
``tmc_top``, release 3.1      48.5 ps           .              .             .             44.5 / 38.4 / 37.4 ps
``tmc_top``, window 24 ps     24.2 ps           52             9             +47.8 ps      27.4 / 26.8 / 28.1 ps
``tmc_top``, window 20 ps     20.4 ps           89             18            +49.4 ps      22.3 / 24.6 / 26.9 ps
``tmc_top_h8``, release 3.1   44.0 ps           .              .             .             36.9 / 30.0 / 28.3 ps
``tmc_top_h8``, window 24 ps  24.5 ps           34             32            +70.7 ps      26.7 / 21.9 / 21.5 ps
``tmc_top_h8``, window 20 ps  21.1 ps           34             66            +65.8 ps      22.9 / 20.7 / 22.7 ps
============================  ================  =============  ============  ============  ==========================

The delay buffers add cell delay, which shrinks at FF to about half, while the branches that stay late are late by their wires, which do not.
So the balance at SS leaves ``tmc_top`` 26.9 ps apart at FF.

Both routed without violations.
The window of 20 ps is the release setting.
On the derivative the balance stopped at its 200 tries, 1.1 ps short of the window.

Sign-off of the derivative's layout then failed hold at FF by 0.4 ps on three track inputs (``trk_data[31]`` to ``u_track_ingest.data_q[31]`` the worst).
The ECO's last hold pass, which mends real misses only, had left them at 0.0 ps on the open extractor's parasitics, and sign-off read 0.4 ps less.
That pass now keeps 1.0 ps on the derivative, which ended it at +1.0 ps and gave +0.6 ps at sign-off.
``tmc_top``'s last pass found +2.6 ps and changed nothing, so its layout is that of the window trial.

Check
-----

Each part's sign-off configuration has a goal on ``clock_skew_ns``: at most 37.3 ps on ``tmc_top`` and 34.4 ps on ``tmc_top_h8``.
On the layouts of release 3.1 (``signoff run ... --only clocks,goals``) both fail::

   fail clock_skew_ns: 0.044499 (at most 0.0373)
   fail clock_skew_ns: 0.036872 (at most 0.0344)

Not checked
-----------

- The window was not tried below 20 ps, and neither the late weight nor the limit of 200 changes was varied.
- The balance reads the slow corner alone. A balance that also holds the fast corner was not tried.
- The balance works on the placement estimate. Sign-off's extraction moves single branches by a few picoseconds, so the release figure is sign-off's on the release layout, not the estimate's.
