First sign-off runs on the routed block
=======================================

``signoff run signoff/tmc_top.toml --only slack,electrical,clocks`` on the first routed layout stopped in ten seconds in every check:

::

   ERROR slack   error run: openroad exited with 1: [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0)
                 has no rule for layer M8.; see .../layout/export.log

Sign-off reads the DEF with the kit's nine-metal technology LEF, and the tree builder's non-default rule for the clock trunk named M1 to M7 only.
The tree is now built with ``-apply_ndr none``.

The next run passed slack (42 items, worst setup +63.2 ps, worst hold +2.9 ps) and clocks (16 items), and failed one electrical item:

::

   fail port_buffers: 34 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ...

``repair_design`` had buffered the ports with large loads and left the rest.
The placement stage now runs ``buffer_ports`` on inputs and outputs before ``repair_design``, which adds about 360 cells, and the electrical check passed in the next complete run.

That complete run (all checks, on the layout with SRAM clock buffers and the first end-fed grid) gave:

============  ===============================================================================
check         result
============  ===============================================================================
slack         pass, setup +58.1 ps (func, SS), hold +2.5 ps (FF)
clocks        pass
electrical    pass
routing       pass, no router violation
lvs           pass (fakerams as black boxes at their LEF pins)
drc           fail, M7.W.2: M7 straps of 1.0 um over the deck's 0.64 um
ir            fail, 5.56% on VDD at a track SRAM (see ``power_grid_end_feed.rst``)
structure     fail, ``ahb_htrans[0]`` is an unread input (since listed under ``[[allow]]``)
record        error, no ``runs/signoff.csv`` yet
============  ===============================================================================

The clocks check took 875 s of the 15 minutes of the ``--only`` run, and the complete run took about 20 minutes.
