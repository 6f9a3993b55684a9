Choice of HIDDEN
================

The specification sets ``HIDDEN`` to the width whose placed cell count, with the clock tree, repair and hold buffers, comes nearest 50,000.
The first estimate from placed designs at every width (Sizing, in the specification) gave 46,920 at 6 and 49,492 at 7, and pointed to 7.
That estimate took five hold buffers on each SRAM input and 3% of repair, and neither figure had been measured.

We then ran both widths through the ECO stage on the same day.

============  ==========  =========================================  ======================================
``HIDDEN``    cells       setup / hold, slow corner, extracted       flow of the run
============  ==========  =========================================  ======================================
6             48,947      +39.4 ps / +21.2 ps                        final grid and macro placement
7             51,094      +70.2 ps / +19.2 ps                        grid and macro placement of that time
============  ==========  =========================================  ======================================

::

   flow: 6_1_eco cells 51094 (flops 4, scan flops 12507, clock gates 199, buffers 18972), taps 4479, macros 18
   flow: 6_1_eco slow    setup WNS 70.2 ps, TNS 0.0 ps, hold WNS 19.2 ps, TNS 0.0 ps

Hold repair added far more buffers than estimated (8,025 at ``HIDDEN`` = 6, most of them on scan paths), which lifted both widths by about the same share.
``HIDDEN`` = 6 is 1,053 cells under 50,000 and ``HIDDEN`` = 7 is 1,094 over it, and the count scaled from the final ``HIDDEN`` = 6 run gives about 51,400 at 7.
The RTL is therefore frozen at ``HIDDEN`` = 6, which is also the width of the plan (17 SRAM macros).
The ``HIDDEN`` = 7 trial was not repeated with the final grid, and its layout was not signed off.
