===========
Release 1.1
===========

Release 1.1 is commit d415689, the RTL mends of f589057 laid out as runs
vlsu_bank_14 and vlsu_31. ``make signoff`` ran once on a clean clone of that
commit, with ``build/`` a link to an empty folder outside the checkout and an
empty ``HOME``. It rebuilt both levels from the RTL to GDS, the top's ECO
stage included, ran the sign-off command on the partition and then on the
top, and ran the project's own checks. It took 45 minutes on this machine,
from 06:34 to 07:19 on 2026-12-27, and exited 0. ``make views`` then built
and read back every hand-off view of both levels on the same clone.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - reference model tests and the exhaustive schedule check with its fault
       variant (``make model-check``)
     - pass
   * - sign-off of ``vlsu_bank``
     - SIGNOFF PASS, 29 checks, the record check among them
   * - equivalence of the placed partition with its RTL
     - pass
   * - scan shift simulation of the partition's chains
     - pass, 2 chains over 1,422 cycles
   * - four-state reset simulation, partition and unit
     - pass, every control output known
   * - sign-off of ``vlsu``
     - SIGNOFF PASS, 30 checks, the record check among them
   * - drop at the sensor's supply pins
     - pass, 0.904% on VDD and 0.846% on VSS against 1%
   * - floorplan and scan check of the top
     - pass
   * - scan shift simulation of the unit's chains
     - pass, 21 chains over 2,373 cycles
   * - SLVT share
     - pass, 4.4% in the partition, 23.5% at the top, 12.9% over the unit
   * - flat timing across both levels
     - pass in ``func`` and ``shift`` at both corners; setup +8.2 ps and hold
       +26.8 ps at SS, hold +10.1 ps at FF; insertion 425.4 ps and skew 54.4 ps
       at SS
   * - hand-off views (``make views``)
     - pass, the timing and layout views of both levels read back

Report lines
============

::

   PASS  slack        36 of 36 items passed, 38 s
   PASS  drc          3 of 3 items passed, 305 s
   PASS  ir           2 of 2 items passed, 319 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vlsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   equiv: vlsu_bank PASS
   reset: PASS, 616 cycles with every control output known
   reset: PASS, 998 core and 99 register cycles with every control output known
   PASS  slack        39 of 39 items passed, 210 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sensor ir: PASS within 1.0%
   floorplan check: passed
   scan: PASS, 21 chains shifted over 2373 cycles
   overall: 150000 cells, SLVT 12.9% (at most 28%) pass
   flat: func slow setup worst 8.2 ps, across partition boundaries 8.2 ps
   flat: clk insertion 425.4 ps at u_bank0/u_control.g_sram[0].u_sram.u_macro/clk, earliest 371.1 ps at u_load_crossbar.top_data[354]$_DFF_P_/CLK, skew 54.4 ps, 31007 sinks
   views: PASS vlsu_bank timing
   views: PASS vlsu_bank layout
   views: PASS vlsu timing
   views: PASS vlsu layout

The rebuilt layouts give the same figures as runs vlsu_bank_14 and vlsu_31,
and the sign-off's record check, which holds the main figures to 2% of
``runs/signoff.csv``, passed at both levels. The top's DRC ran on the sign-off
command's sample of 186 of the die's 928 windows.
