Top grid on six supply taps a rail
==================================

The requirements feed the top from six TopMetal2 taps a rail, two each on the
north, east and west edges. The first sign-off on six taps (top run 4) read
31.2 mV (2.6%) on VDD at the south edge against 1.0%, and ``make ir-shift``
read 25.4 mV at 1.25 times the power against 15 mV. The grid then had 4 um
TopMetal2 straps at a 40 um pitch (10% of the layer a rail) and its west and
east taps on straps at y = 527.56 and 1047.56 um, so the south band drew its
current through 400 um of TopMetal1 and then along thin straps. The sign-off
sources were afterwards widened to every strap end, which no chip grid gives.
They are back at six taps a rail.

Design
------

``doc/flow.rst`` (Grid budget) estimates each path from a tap to its farthest
load, from the kit's sheet and via resistances, at 95.9 mA a rail. Three
changes follow from it:

- TopMetal2 straps 12 um wide at the same 40 um pitch (60% of the layer, 8 um
  apart), so that a strap has 1.21 mohm/um instead of 3.6 and six TopVia2 cuts
  join it to each TopMetal1 strap that it crosses instead of two.
- One west and one east tap a rail on a south-band strap (y = 87.56 um VDD,
  67.56 um VSS), the other at the partitions' mid height (727.56 and
  747.56 um), so that neither the south band nor the partition row draws its
  current across a band.
- 12 um stubs from each rail's top strap to the north edge at the north taps,
  the VSS stubs passing through 22 um gaps in the VDD top strap. The six taps
  are the top's only supply pins.

The TopMetal1 straps stay as they were (3.28 um pairs). A trial with 5 um
TopMetal1 gained 0.5 mV, but its pairs no longer fell inside the channels.

Before and after
----------------

The ``before`` drops are the former grid with the six taps, on the routed
cells of ``9d486c4`` (run 4 printed only the failing VDD item, so its VSS drop
is not recorded). The ``after`` drops are the rebuilt layout at
``2bd4210``, solved by ``make ir-shift`` (scaled) and ``make ir-taps``.

==================================  ===============  ===============
Rail, check                         Before           After
==================================  ===============  ===============
VDD, 1.25 x func power (114.9 mW)   23.58 mV         4.84 mV
VSS, 1.25 x func power              9.32 mV          4.09 mV
VDD, func power (91.9 mW)                            3.87 mV
VDD, shift power (82.2 mW)                           3.40 mV
VDD, sign-off (workload, 83.8 mW)   31.2 mV (run 4)  4.08 mV (run 7)
VSS, sign-off (workload)            not recorded     3.55 mV (run 7)
Partition, 1.25 x func power        4.78 mV          4.78 mV
==================================  ===============  ===============

The worst VDD drop now sits at a clock buffer in the channel between
``u_port0`` and ``u_port1`` near the north band (803.5, 1327.2 um), and the
middle partitions read within 0.3 mV of it. Before, it sat at the south edge
(720.9, 11.5 um) and the whole south band read 12 to 24 mV. VSS is worst at
the south band's crossbar registers (1781.8, 22.4 um).

Tap currents, unscaled (``make ir-taps``, typical corner):

=====  ==================  =====  ===========  ==========
Rail   Tap (x, y um)       Edge   Func (mA)    Shift (mA)
=====  ==================  =====  ===========  ==========
VDD    6.0, 87.56          west   8.89         7.81
VDD    6.0, 727.56         west   22.01        19.31
VDD    3163.92, 87.56      east   10.14        8.96
VDD    3163.92, 727.56     east   26.42        23.23
VDD    1037.0, 1579.08     north  3.92         3.51
VDD    2093.0, 1579.08     north  5.19         5.69
VSS    6.0, 67.56          west   9.09         8.00
VSS    6.0, 747.56         west   21.15        18.60
VSS    3163.92, 67.56      east   5.66         5.04
VSS    3163.92, 747.56     east   19.80        17.48
VSS    1077.0, 1579.08     north  10.55        9.34
VSS    2133.0, 1579.08     north  10.33        10.06
=====  ==================  =====  ===========  ==========

The taps carry 76.6 mA a rail together at functional power and 68.5 mA at
shift power, the currents that the powers draw. The largest, 26.4 mA, is 14% of
what a 12 um strap may carry (192 mA).

.. image:: ../doc/images/belukha_fce_grid.png
   :width: 100%

.. image:: ../doc/images/belukha_fce_grid_north.png

The second picture shows the north taps at x = 1037 um (VDD, on the top strap)
and 1077 um (VSS, through the gap).

Top sign-off run 7
------------------

A whole run at ``2bd4210`` with ``--record`` (``runs/signoff.csv``):

::

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  goals        4 of 4 items passed
   OPEN  levels       0 of 1 items passed
         fail port_partition: build/signoff/port_partition/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN belukha_fce (not signed off): 29 passed; open: levels

``drop/VDD`` read 0.34% (4.08 mV) at a clock buffer in the channel between
``u_port0`` and ``u_port1`` (803.5, 986.1 um), and ``drop/VSS`` 0.30%
(3.55 mV) at ``u_port2``, against 1.0%. The rebuilt layout kept 0 router
violations, passed DRC and LVS, and met setup by +0.241 ns (func, slow; run 6
read +0.377 ns on the former layout) and hold by +0.110 ns (fast). Shift setup
is +2.066 ns. The chains now end on registers of ``clk`` (``flow/scan.tcl``),
and the crossings check passed without the former entry for the TDO register.

Checks
------

The floorplan check (``make flowcheck-top``) passed on the placed top: 106
items, among them six taps a rail, two on each named edge, each on TopMetal2 of
its net that reaches the edge and inside one of its supply pins. ``make
flowcheck-taps-negative`` shows it refusing a seventh VDD tap ("VDD has 3 taps
on the west edge") and a VSS tap moved to the south edge ("VSS has 1 taps on
the south edge"). The tap-current sum in ``make ir-shift`` was seen to fail
once, when its squares around the north taps were too small to hold the
solver's source node ("the taps of VDD carry 84.54 mA, but the power draws
95.90 mA").

Not run here: the kit's density rules (sign-off runs DRC without fill). The
new straps keep TopMetal2 at 60%, inside the 25 to 70% window.
