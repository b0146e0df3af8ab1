==================================
Thermal and droop sensor views
==================================

The thermal and droop sensor (``thermal_droop_sensor``, instance ``u_sensor``)
is a black box designed by the customer's analog team. The unit places it at
the centre of the bank array and writes its abstract, timing and simulation
views from the figures in the requirements. The views are:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/thermal_droop_sensor.lef``
   * - timing and power, slow, typical and fast corners
     - ``views/thermal_droop_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - port declaration for synthesis and layout
     - ``rtl/thermal_droop_sensor.sv``
   * - simulation model
     - ``views/sim/thermal_droop_sensor.sv``

Figures from the requirements
=============================

Every figure that the requirements give for the sensor is written into one
view, as below. The slow corner's Liberty carries the timing figures as they
are given, and the typical and fast views scale them (*Timing*).

.. list-table::
   :header-rows: 1

   * - requirement
     - view
     - how it stands in the view
   * - 18 x 18 um body
     - LEF
     - ``SIZE 18.000 BY 18.000``, class BLOCK
   * - 4 um cell-free halo
     - the top's floorplan settings
     - ``sensor_halo`` of the top's settings, kept by a placement blockage
       over the body and halo, which the floorplan check measures
   * - no signal routing on M1 to M5 over the body
     - LEF, and the top's abstract
     - one obstruction over the whole body on each of M1 to M5, and no pin
       on those layers
   * - supply pins on M6, dropped straight from the M8 and M9 grid
     - LEF
     - ``VDD`` and ``VSS`` as POWER and GROUND pins on M6 only, two straps
       each across the body
   * - clock pin with 110 ps of internal insertion
     - Liberty
     - ``clk`` with ``clock : true`` and a ``min_clock_tree_path`` and
       ``max_clock_tree_path`` arc of 110 ps at SS
   * - 10-bit code valid 250 ps after the clock
     - Liberty, simulation model
     - bus ``code[9:0]`` with a ``rising_edge`` arc from ``clk`` of 250 ps at
       its largest load (20 fF) at SS
   * - 2-bit trim with 120 ps of setup
     - Liberty, simulation model
     - bus ``trim[1:0]`` with a ``setup_rising`` check of 120 ps against
       ``clk`` at SS
   * - 3 mW
     - Liberty
     - ``cell_leakage_power`` of 3 mW at every corner

Abstract
========

The body is 18 by 18 um, class BLOCK, and is placed with a 4 um cell-free
halo. M1 to M5 are obstructed over the whole body, so no signal of the top is
routed there. M6 and M7 stay open between the pins, because the top's buses
cross the centre of the die on M6.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - layer
     - place (um from the lower left corner)
   * - ``code[9:0]``
     - out
     - M6
     - west edge, ``code[i]`` centred at y = 7.440 + 0.256 i
   * - ``clk``
     - in
     - M6
     - west edge, y = 10.256
   * - ``trim[1:0]``
     - in
     - M6
     - west edge, y = 10.768 and 11.024
   * - ``VDD``
     - supply
     - M6
     - straps 1.6 um wide across the body, y = 4.8 to 6.4 and 15.2 to 16.8
   * - ``VSS``
     - supply
     - M6
     - straps 1.6 um wide across the body, y = 1.2 to 2.8 and 11.6 to 13.2

Signal pins are 0.48 um long at the body edge, on M6 tracks of the 64 nm
pitch, with three free tracks between neighbours and seven on each side of
``clk``. They are reached by M6 wires that come in from the halo. The macro
may be mirrored about either axis, so the pin edge can face the spine on
either side of the site.

The supply straps are 1.6 um wide, so that a full via array fits under every
crossing of the M7 pairs that the top draws over the sensor every 5.4 um, and
the supply drops from M8 and M9 through M7 straight onto them. The sensor draws 3 mW,
which is about 4.3 mA at 0.7 V, and its supply pins must stay within 1% of
the supply.

Timing
======

Every figure is taken at the sensor's ``clk`` pin. Liberty times each arc from
a pin, and the requirements give the 110 ps of internal insertion as a
property of that pin, which only the clock tree uses. The clock tree therefore
drives the pin 110 ps ahead of the unit's registers, and the figures below are
the arcs in the views with no further arithmetic.

.. list-table::
   :header-rows: 1

   * - figure
     - SS 0.63 V 100 C
     - TT 0.7 V 25 C
     - FF 0.77 V 0 C
   * - internal insertion of ``clk`` (min and max clock tree path)
     - 110 ps
     - 75 ps
     - 55 ps
   * - ``clk`` to ``code`` valid, at 20 fF
     - 250 ps
     - 170 ps
     - 120 ps
   * - ``trim`` setup to ``clk``
     - 120 ps
     - 80 ps
     - 60 ps
   * - ``trim`` hold after ``clk``
     - 20 ps
     - 20 ps
     - 20 ps

The customer's figures are the slow corner's. The typical and fast figures
are scaled by the ratio of the kit's flip-flop clock-to-output delays
(0.68 and 0.48), and the hold is kept at 20 ps at every corner.

Taken at the pin, ``trim`` must arrive 230 ps before the edge at the unit's
registers, and ``code`` is valid 140 ps after it. If the analog team's
figures refer to the sensor's internal clock instead, ``code`` comes 110 ps
later and the setup of ``trim`` is 110 ps looser. The top captures the code
in a register, so the other reading is also met as long as the paths from
``code`` keep 110 ps of setup slack at the slow corner.

Pin capacitance is 2 fF on ``clk`` and 0.6 fF on each ``trim`` bit. Each
``code`` bit drives up to 20 fF.

Power
=====

The Liberty views give the sensor's 3 mW as leakage at every corner, because
the sensing front end draws its bias current whether or not it is clocked.
Power analysis and the static IR drop therefore see it without any further
setting, and the sign-off configuration adds no macro power for it.

Simulation model
================

The model counts ``clk`` cycles from power-up, with no reset. Bits 9:2 of
``code`` rise by one every 64 cycles and wrap, and bits 1:0 return the
``trim`` value of the cycle before. A testbench can thus see that the trim
reaches the sensor and that a later read of SENSOR_CODE gives a larger
reading, without looking inside the model.

Check
=====

``make sensor-views`` (``checks/sensor_views.py``, part of ``make check``)
reads the LEF, the three Liberty views, the simulation model and the top's
floorplan settings, and fails if any figure of the table above is missing or
differs, if a typical or fast figure exceeds the slow one, or if a view
cannot be parsed. A copy of the views with the code delay set to 260 ps and
the body to 18 by 20 um failed on both figures and on the five keep-out
layers that no longer cover the body.
