===========
Release 1.0
===========

Release 1.0 is commit 95a7ec5. ``make signoff`` ran once on a clean clone of
that commit, with ``build/`` a link to an empty folder outside the checkout
and an empty ``HOME``. It rebuilt both levels from the RTL to GDS, the top's
ECO stage included, ran the sign-off command on the partition and then on the
top, and ran the project's own checks. It took 1 hour and 29 minutes on this machine, from 18:57 to 20:26 on 2026-12-26, and exited 0.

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
     - pass, 21 chains over 2,371 cycles
   * - pass, 4.4% in the partition, 20.8% at the top, 11.8% over the unit share
     - pass, 4.4% in the partition, 20.8% at the top, 11.8% over the unit
   * - flat timing across both levels
     - pass in ``func`` and ``shift`` at both corners; setup +2.1 ps and hold
       +24.5 ps at SS, hold +10.0 ps at FF; insertion 387.5 ps and skew 56.0 ps
       at SS

Report lines
============

::

   PASS  slack        36 of 36 items passed, 95 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vlsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   equiv: vlsu_bank PASS
   reset: PASS, 616 cycles with every control output known
   reset: PASS, 998 core and 99 register cycles with every control output known
   PASS  slack        39 of 39 items passed, 546 s
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1785 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sensor ir: PASS within 1.0%
   floorplan check: passed
   scan: PASS, 21 chains shifted over 2371 cycles
   flat: func slow setup worst 2.1 ps, across partition boundaries 5.8 ps
   flat: clk insertion 387.5 ps at u_bank5/u_control.g_sram[0].u_sram.u_macro/clk, earliest 331.5 ps at u_store_intake.row_data[285]$_DFF_P_/CL

The rebuilt layouts give the same figures as runs vlsu_bank_13 and vlsu_25
(setup, hold, drop, power, wire length and cell counts at both levels, and
flat timing), and the sign-off's record check, which holds the main figures
to 2% of ``runs/signoff.csv``, passed at both levels.
