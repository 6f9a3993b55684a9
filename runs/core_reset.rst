Core reset repair
=================

``core_rst_n`` is asserted asynchronously (interface specification, section Clocks and resets), so its fall may come at any point of either clock's period.
In releases 2.1 and 3.0 it reached logic in two places where flops and macro pins could take it at different edges.

Cause
-----

- The hclk side's copy of the core reset was a reset synchronizer whose stages the pin clears, and its output went straight into the slave's and the bridge's next-state logic.
  ``core_in_reset`` therefore rose at the pin's fall, anywhere in the hclk period, and fed ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``core_pending``, ``issued``, ``loaded``, ``settled``, the bridge's ``request`` and ``orphan`` and the request clock gate.
  At an edge where ``core_pending`` took the fall and ``issued`` did not, ``issued`` stayed set for good, the next core access never raised its request, and ``ahb_hreadyout`` stayed low until the next reset.
  The functional constraints said that the pin reaches only the clears of the synchronizers, and sign-off's crossing entry gave only its release as its reason.
- Every SRAM wrapper drove ``ce_in`` and ``we_in`` with ``ce & rst_n`` and ``we & rst_n``, where ``rst_n`` is the core synchronizer's output, which the pin clears at once.
  A fall just before a core edge put both pins of all 17 macros (19 in the derivative) in their setup window, so a lookup write, the writing cycle of a weight half write or a track write could leave a word that is neither old nor new.

A search of the netlist for every path from the synchronizers' stages (``flow/reset_reach.py``, ``make reset-reach-bad`` on the RTL before the repair) found these two and nothing else::

   rule macro_pin: a macro pin is reached, 34 endpoints
   rule gate_enable: a clock gate enable is reached, 1 endpoints
   rule hclk_data: an hclk flop other than the STATUS read takes the fall, 54 endpoints
   reset reach: FAIL macro_pin (34), gate_enable (1), hclk_data (54)

Its 803 core flops that the synchronous reset clears as a whole are as intended: flops that take the fall at the first edge apart are all cleared at the second.

Repair
------

- The hclk copy (``tmc_reset_sync`` with ``SYNC_ASSERT``) still catches a reset of any length in the stages that the pin clears, and two more flops take their fall to hclk (``seen``).
  Everything in the slave and the bridge reads ``seen[1]``, which is set at the second or third hclk edge after the fall.
  The second stage is released only once ``seen[1]`` is set and clears ``seen`` as it rises, so the copy is released at the second hclk edge after the pin rises, or one edge after it was set.
- ``STATUS.CORE_RESET`` reads the caught stages, which fall at once, into ``ahb_hrdata[0]`` alone.
  The locked testbench polls ``STATUS`` after a one-cycle core reset and then expects the next core access to be served, and a ``STATUS`` read taken from the synchronized copy read 0 before the copy was set (``bridge_reset`` and ``mask_review`` failed).
- A core access that the copy meets raises no request from then on and ends with ERROR in the fourth cycle of its data phase at the earliest.
  An access taken between the pin's fall and the copy would otherwise end with ERROR after two or three wait states, which the interface table has for no transfer (``station_mask`` failed).
- The bridge's core half keeps an answer given before a core reset while its request is up, and loads the error response after the reset only when its acknowledge is low.
  With a synchronized copy the hclk side may still take that answer after the fall, and loading the error response again would change it under that read.
- Each SRAM wrapper blocks ``ce_in`` and ``we_in`` with a flop of ``rst_n`` (``enable_q``), so the macro pins change only at core clock edges.
  A hidden column of the array selects its load address with its own load flop, which also enables the write, so flops that a fall parts at one edge never write load data to a pipeline address.

The constraints' comment and sign-off's crossing entry for ``core_rst_n`` now say what the pin reaches, and the entry names ``seen[1]`` and the second stage as the gates of the copy's chain.
The rebuild of release 1.2's final layout, the start of ``tmc_top``'s frozen check, reads the release 1.2 text of every changed file from ``eco/rtl_1_2``.

Tests
-----

=====================================  =====================================================  ==================================================
check                                  on the repaired RTL                                    on the RTL before the repair
=====================================  =====================================================  ==================================================
locked testbench, 12 runs              all pass, both simulators                              all pass
bridge unit testbench, 4 seeds         all pass, both simulators                              all pass
``make reset-edges``, 48 falls         pass, ``tmc_top`` and ``tmc_top_h8``, both simulators  418 findings (``tmc_top``), 411 (``tmc_top_h8``)
``make reset-reach``                   pass, ``tmc_top`` and ``tmc_top_h8``                   fails on 34 macro pins, 1 gate enable, 54 flops
=====================================  =====================================================  ==================================================

``tests/reset_edges`` drops ``core_rst_n`` between the edges of both clocks with an event in flight, lookup and weight accesses in their address and data phases and SRAM writes under way, and checks that ``core_in_reset``, the slave's and bridge's hclk signals and every macro's ``ce_in`` and ``we_in`` change only at their own clock's rising edges, that no next-state signal moves at the fall, that the copy is set and released at its edges, and that no transfer hangs.
Sign-off's mutants left one survivor in the new logic, the copy's first ``seen`` flop stuck at 1, which sets the copy one edge early and changes nothing that the locked testbench sees; the edge check catches it (``tests/cases/reset_copy_one_stage``, 48 findings).
With the copy synchronized, the locked testbench now reaches the core half's error acknowledge: a bridge without it hangs ``bridge_reset``.
The two bridge copies of ``make bridge-unit-broken`` were rewritten for the new bridge text.

A probe that made each of four consumers of the copy see it one hclk edge late passed for the decode, the load and the request, and hung the bus for the cut alone: the bridge's ``orphan`` is then set after its handshake has ended and hides the next answer.
One flop feeds every consumer, so this cannot happen as built, and the probe is not part of ``make reset-edges``.

Wait states after a cut
-----------------------

``tests/reset_waits`` measured the first core access after a core reset that met a pending one, over 610,560 cases (``make reset-waits``, 29 s in the simulator; Verilator gave the same tables on a subset)::

   next access           table  most  excess  gap 0  gap 1  gap 2
   counter_read         4 or 5     9      +4      9      8      7
   lookup_read          5 or 6     9      +3      9      8      7
   lookup_write         7 or 8    11      +3     11     10      9
   weight_write         8 or 9    13      +4     13     12     11
   most excess: +4, next counter_read with 9 against 5, cut=weight_write length=1 offset=4 phase=0.000 gap=0

On release 3.0's RTL the same sweep gives +2 at most, the figure that the interface specification gave.
The repair adds two cycles: a one-cycle reset that falls before the cut access's request rises leaves the hclk side unaware for two or three hclk edges, the request rises, the core, already out of reset, serves it in full, and the next access waits for that handshake.
Such writes land although the access ends with ERROR (2,760 lookup, 3,336 weight and 399 ``STATION_MASK`` writes in the sweep, 6,912 and 6,336 and none on release 3.0), which the interface specification now says.
No access hung, no next access ended with ERROR or returned a wrong word, and no write landed in part.

Layout
------

Both parts were laid out anew by the flow of release 3.0 from the repaired RTL, at ``THREADS=8``, and signed off with ``--record``; run ``release_3_1`` (record ``release_3_1``) rebuilt both from a clean checkout.
Sign-off's figures, against release 2.1 of ``tmc_top`` and release 3.0 of the derivative:

==========================================  ================  ================  ================  ================
figure                                      ``tmc_top`` 2.1   ``tmc_top`` 3.1   ``h8`` 3.0        ``h8`` 3.1
==========================================  ================  ================  ================  ================
setup slack, SS                             +52.7 ps          +58.0 ps          +54.8 ps          +54.8 ps
hold slack, FF                              +0.8 ps           +4.9 ps           +1.3 ps           +1.3 ps
placed cells                                42,764            42,522            48,023            48,037
cell area                                   7,758.8 um2       7,800.0 um2       8,654.7 um2       8,621.7 um2
core_clk skew, SS                           37.3 ps           44.5 ps           34.4 ps           36.9 ps
mean register insertion delay, SS           222.9 ps          217.6 ps          253.0 ps          240.2 ps
power, workload, TT                         74.51 mW          74.69 mW          83.74 mW          83.36 mW
clock network power                         2.25 mW           2.39 mW           3.17 mW           2.76 mW
static drop, VDD                            2.33%             2.33%             2.33%             2.34%
SLVT share                                  1.60%             4.10%             2.46%             1.97%
==========================================  ================  ================  ================  ================

The skew of ``tmc_top`` rose by 7.2 ps with the new tree, and that of the derivative by 2.5 ps; the cause, and the balance of release 3.2 that mends it, are in the record ``clock_balance``.

Along the way
-------------

- The rebuild of release 1.2's layout failed in its metal-only patch (``eco_patch no pin _43268_/A1``) because it read the repaired shared files; ``eco/rtl_1_2`` now holds their release 1.2 text.
- Sign-off's crossing check took the copy's gated second stage for logic in a reset synchronizer (9 of 10 items) until the entry named its gates.
- The project's equivalence proof refused a gate copy of the derivative whose enable came through one inverter; ``tools/equiv.sh`` now follows buffers and inverters with their parity.
- The floorplan check counted the copy's ``seen`` flops, which have an asynchronous clear and cannot be scan flops, as flops missing from the chains.
- Two sign-off runs side by side with the own checks and the sweeps ran the machine out of memory, and the first sign-off of ``tmc_top`` was killed; it was run again alone.

Not done: the proofs of ``make survivor-proofs`` and the ``--seed 11`` probe were not run on this RTL, and no DRC seed beyond the default draw was run on the new layouts.
