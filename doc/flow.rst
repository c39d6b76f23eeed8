Physical flow
=============

Belukha-FCE is built in two levels. The partition ``port_partition`` is placed and hardened once, and the top
``belukha_fce`` places four copies of it (``u_port0`` to ``u_port3``) as macros from the views of the routed
partition. Both levels are in IHP SG13G2 at 120 MHz (8.33 ns). Placement is closed at the slow corner
(``slow_1p08V_125C``), and the clock tree and routing stages repair the slow and fast (``fast_1p32V_m40C``)
corners together. The flow is a small library of OpenROAD Tcl scripts in ``flow/``, driven by the ``Makefile``.
The tools that run each step are listed in ``tools/README.rst``.

Running the flow
----------------

You build a level by naming its last stage. Every stage saves a database and a DEF in ``build/<level>/``, and
the next stage starts from that database.

================================  =====================================================================
Target                            What it does
================================  =====================================================================
``synth-partition``               synthesizes the partition to ``build/port_partition/synth.v``
``place-partition``               floorplan, power grid, scan swap, placement with stitched chains
``gate-partition``                fails on an unconstrained endpoint, a constraint that matches nothing,
                                  an illegal macro or an unconnected supply
``clock-partition``               clock tree, setup and hold repair at the slow and fast corners
``route-partition``               global and detailed routing, antenna repair, fill and the final database,
                                  netlist and SPEF
``gds-partition``                 the partition's GDS, merged with the kit's cell and SRAM layouts
``views-partition``               the hand-off views: GDS, LEF, Liberty for each corner and the views' SDC
``abstract-partition``            LEF and slow, typical and fast Liberty of the routed partition
``equiv-partition``               proves the placed netlist equal to the RTL, with scan held off
``synth-top``, ``place-top``      the same stages at the top, with the partition's views
``gate-top``, ``clock-top``       the placement gate and the clock tree at the top
``route-top``, ``gds-top``        routing and the GDS of the top, which takes the partition's GDS in and
                                  checks that the top's wires reach every connected partition pin
``views-top``                     the top's own GDS, LEF, Liberty for each corner and views' SDC
``equiv-top``                     proves the placed top equal to its RTL, the partitions taken at their pins
``pictures-routed``               small pictures of both routed levels in ``doc/images/``
``signoff``                       builds both levels to their views and runs ``signoff run`` on the partition,
                                  then on the top
``early``                         ``signoff run --early`` on both placed levels
``flowcheck``                     holds both placed levels to the floorplan and scan targets, and shows
                                  the check refusing a faulty partition from ``tests/cases/``
``ci-flow``                       the partition through the gate, the floorplan check and equivalence
================================  =====================================================================

A stage runs again only when the content of one of its inputs changes. Each stage has a fingerprint file
(``<stage>.inputs``) that holds the SHA-256 sums of its scripts, constraints and upstream database. Make rewrites
the fingerprint on every call but touches it only when the sums differ, so a changed date alone rebuilds nothing.

The partition's RTL files are listed in ``designs/port_partition.json``. The top's come from ``rtl/files.f``,
to which ``rtl/port_partition.sv`` is added for the partition's black box. To try the flow on other module
bodies without touching ``rtl/``, name a folder with ``RTL_OVERRIDE=DIR``. Its files then stand in for RTL files
of the same name.

Other parts of the project add their own targets in ``mk/*.mk``, which the ``Makefile`` includes.

Stages
------

======================  ==============================================================================
Stage                   Scripts and what they do
======================  ==============================================================================
synthesis               ``tools/synth.tcl``. Registers keep their names and polarity, flops stay plain.
floorplan               ``flow/<level>/floorplan.tcl``. Sizes the outline, swaps flops for scan flops,
                        places the macros by master name, cuts rows and blocks the halos, places pins.
power                   ``flow/<level>/power.tcl``. Core grid and macro grids, then ``check_power_grid``.
place                   ``flow/<level>/place.tcl``. Global placement, scan stitching by location, a
                        second timing-driven placement, ``repair_design``, ``repair_timing`` and
                        legalization. Writes ``gate.v`` and ``scan_chains.txt``.
gate                    ``flow/gate.tcl``. The placement gate described above.
clock                   ``flow/<level>/clock.tcl``. Tree with a skew bound, port delays against the built
                        tree, setup and hold repair with both corners loaded.
route                   ``flow/<level>/route.tcl``. Global routing, judged and repaired there, antenna
                        diodes, detailed routing, repair on extracted wires, filler cells.
final                   ``flow/final.tcl``. Final database, DEF and netlist, then extraction, the SPEF and
                        the timing reports of both corners.
gds                     ``scripts/merge_gds.py``. The final DEF with the kit's cell and SRAM layouts.
abstract                ``flow/abstract.tcl``. From the final database and SPEF, with propagated clocks, one
                        corner a session, from the views' SDC.
======================  ==============================================================================

Every script finds its objects by query: SRAMs by master name, partitions by instance name from
``flow/belukha_fce/setup.tcl``, ports by name patterns. All sizes and margins of a level stand in its
``setup.tcl``, which the floorplan check reads too.

Partition floorplan
-------------------

The two exchange-table SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 by 118.78 um) stand upright at the
north end of the west and east edges, so their 784.48 um side runs north to south. The west one is turned R90
and the east one R270, which puts their pins, all on the bottom edge in the LEF, towards the logic between them.
The bitmap SRAM (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 by 118.78 um) lies flat (R0) under the west one,
10 um below it, with its pins facing south. Receive logic, the lookup buffer, the steering queues and the
egress scheduler then fill the band along the south edge and the middle between the upright SRAMs.

Each SRAM has a keep-out of 20 um on its pin side and 10 um on its other sides. Rows are cut 10 um around
every SRAM, and a placement blockage covers the wider pin-side halo.

The height is fixed at 1200 um. The SRAM column needs 784.48 + 10 + 118.78 + 20 = 933.26 um, and the south band
below it takes the receive path and the queues. The core is inset by 10.08 um at the sides and 7.56 um at the top
and bottom, and is cut to whole rows of 3.78 um, which gives 313 rows (1183.14 um).

The width follows from the synthesized area at a starting utilization of 52%. The utilization counts the
standard-cell area with every flop taken as its scan twin, over the core less the SRAMs and their keep-outs:

.. math::

   W_\mathrm{core} = \frac{A_\mathrm{cells} / 0.52 + A_\mathrm{keep\text{-}out}}{H_\mathrm{core}}

with the keep-out area

.. math::

   A_\mathrm{keep\text{-}out} = 2\,(118.78 + 20)(784.48 + 10) + (416.64 + 10)(118.78 + 20) = 279{,}725\ \mathrm{um^2}.

The floorplan script computes this on every run and rounds the core width up to ten sites (4.8 um). The table
gives the figures of the RTL at commit 71a2fce.

=================================================  ==================
Figure                                             Value
=================================================  ==================
Synthesized cells                                  12,182
Cell area with scan flops                          301,352 um²
Core                                               729.60 × 1183.14 um
Die                                                749.76 × 1200.00 um
Starting utilization                               51.6%
Scan flops                                         3,430
=================================================  ==================

Partition pins
--------------

The receive and egress pins (``rx_*``, ``egress_*``) are spread along the south edge, and the admission,
register, BIST, scan, test, clock and reset pins along the north edge, all on Metal2. Signals route on Metal2 to
Metal5 only.

Top floorplan
-------------

The four partitions stand in one row, ``u_port0`` at the west, with 30.24 um channels between them (the limit is
40 um). A south band of 140 um under them carries the receive buses and holds the crossbar's output stages
under the queue pins. A north band of 245 um above them holds the four top SRAMs along the north edge, pins
facing south (R0): the two login SRAMs at the west end and the two LUN-mask SRAMs at the east end. The admission,
configuration, BIST, TAP and clock logic sits between the SRAMs and the partitions.

The die height is the sum of the bands and the partition, 140 + 1200 + 245 = 1585 um, and the width is twice
that, 3170 um. The partition row takes 4 × 749.76 + 3 × 30.24 = 3089.76 um, which leaves 40.08 um at each side.
If the partition grows so that the row no longer fits, the script widens the die to the row plus 20 um at each
side and raises the height with it, which widens the north band. After snapping to the grid the die is
3169.92 × 1585.08 um.

The south edge holds the 486 wide-bus pins, from west to east:

#. receive pins in the PCS quad's lane order: for each byte lane 0 to 3, the byte of port 0 to port 3 in bit
   order (``rx0_data[0]`` to ``rx0_data[7]``, then ``rx0_ctrl[0]``, then ``rx1_data[0]`` and so on), and at the
   end ``rx0_valid`` to ``rx3_valid``;
#. the queue pins in queue order, ``queueQ_data[0]`` to ``[35]``, ``queueQ_valid``, ``queueQ_ready``;
#. ``config_data[0]`` to ``[31]``, ``config_valid``, ``config_ready``.

The 91 north pins (``clk``, ``rst_n``, ``test_clk``, ``scan_phase``, ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``,
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``) stand in that order in the gap between the login and LUN
SRAMs, so that none has to cross an SRAM. Top signals route on Metal2 to TopMetal1, and TopMetal2 carries power
only.

Power grid
----------

In the partition, Metal1 rails follow the rows and reach TopMetal1 straps (3.28 um wide at a 45.6 um pitch) by
stacked vias. The TopMetal1 straps are the partition's supply pins. Metal5 runs east to west like the rails, so
its core straps (1.8 um, a VDD and a VSS strap every 45.36 um, which is twelve rows) tie only into TopMetal1 and
carry current between the TopMetal1 straps. Each lies midway between two rails: laid over a rail, a strap met the
Metal5 landings of the other net's rail-to-TopMetal1 via stacks, which left 556 Metal5 shorts after routing, and
midway it keeps 0.7 um from them. They take 8% of Metal5. Over the flat bitmap SRAM, Metal5 straps
(1.8 um at 22.68 um) cross its Metal4 supply stripes and are fed from TopMetal1. Over the upright SRAMs the
Metal4 stripes run east to west, and the TopMetal1 straps reach them by stacked vias through a macro grid.

At the top, Metal1 rails in the bands and channels reach TopMetal1 straps (3.28 um, in pairs at a 45.6 um
pitch, so that every channel and margin holds a full-height strap of each rail), and TopMetal2 straps 12 um wide
run east to west over the whole die at a 40 um pitch a rail (VDD centred at y = 47.56 + 40k um, VSS at
27.56 + 40k um). They take 60% of TopMetal2, under the kit's 70% density limit, and stand 8 um apart, which
TM2.bR asks of lines over 5 um wide. A macro grid joins the TopMetal2 straps to each partition's TopMetal1 supply
pins, and Metal5 straps cross the top SRAMs' stripes as in the partition.

The chip grid feeds six TopMetal2 taps a rail, two each on the west, east and north edges, and these are the top's
only supply pins. The west and east taps sit on strap ends: one in the south band, one at the partitions' mid
height. The north taps sit on 12 um stubs that run from each rail's top strap to the edge. The outer (VDD) top
strap is cut 5 um clear of each VSS stub. ``supply_taps`` in ``flow/belukha_fce/setup.tcl`` places them, and the
``[power]`` sources of ``signoff/belukha_fce.toml`` name the same points.

====  ==================================  ==================================  ====================
Rail  West taps (x = 6.0 um)              East taps (x = 3163.92 um)          North taps (y = 1579.08 um)
====  ==================================  ==================================  ====================
VDD   y = 87.56, 727.56 um                y = 87.56, 727.56 um                x = 1037.0, 2093.0 um
VSS   y = 67.56, 747.56 um                y = 67.56, 747.56 um                x = 1077.0, 2133.0 um
====  ==================================  ==================================  ====================

Grid budget
~~~~~~~~~~~

The grid was sized for 1.25 times the functional power, which was above the shift power as first estimated (92.1
against 82.2 mW at typical, ``make power-estimate``): 115.1 mW, or 95.9 mA a rail, about 16 mA a tap. The partitions draw 82.5 mA
(20.6 mA each), the north band 7.0 mA (0.7 mA of it in the SRAMs), the south band 6.4 mA and the channels under
0.1 mA. Since release 1.3 the shift estimate counts an SRAM access through the BIST ports on every shift clock
(``doc/specification.rst``, Power), which makes the shift power the higher, 129.7 mW for the whole block at
typical on the 1.1 layouts. ``make ir-shift`` solves both powers, and the top's worst drop is 6.45 mV of 15 mV at
1.25 times the shift power. The kit gives these resistances and current limits:

=================  ========================  ==============================
Layer or cut       Resistance                Current limit (DC, average)
=================  ========================  ==============================
TopMetal2 (3 um)   0.0145 ohm/square         16 mA/um
TopMetal1 (2 um)   0.021 ohm/square          15 mA/um
TopVia2            2.2 ohm a cut             10 mA a cut
TopVia1            4.0 ohm a cut             1.4 mA a cut
=================  ========================  ==============================

A 12 um TopMetal2 strap has 1.21 mohm/um, and a 3.28 um TopMetal1 strap 6.4 mohm/um. Where they cross, six
TopVia2 cuts join them (0.37 ohm), against two cuts (1.1 ohm) under a 4 um strap. The drop along each path from
a tap to its farthest load, VDD, at 95.9 mA:

=====================  ===========================================================================  =======
Path                   Estimate                                                                     Drop
=====================  ===========================================================================  =======
South band             6.4 mA spread over 3170 um of the band's three VDD straps, fed from the      1.0 mV
                       south taps at both ends (I R / 8)
South tap's strap      12 mA along 45 um of the tapped strap, before the TopMetal1 pairs share it   0.7 mV
Partition row          82.5 mA spread over 3170 um of the 30 straps that cross the partitions,      1.3 mV
                       fed from the mid-height taps at both ends
Spreading at a tap     30 mA from a mid-height tap's strap into the others through the 16           1.5 mV
                       TopMetal1 pins of u_port0 or u_port3, 0.37 ohm at each crossing
North band             7.0 mA over 1000 um of the two top straps, from the north stubs              0.6 mV
Stacked vias           TopMetal1 down to the Metal1 rails, Via1 to Via4 at 20 ohm a cut             0.3 mV
=====================  ===========================================================================  =======

The worst path, to the middle partitions, comes to about 3 to 4 mV, against the top's share of 15 mV (1.25% of
1.2 V). The taps carry well under their limit: a 12 um strap takes 192 mA. With the former 4 um straps and the
taps on straps at y = 527.56 and 1047.56 um, the south band drew its 6.4 mA through 400 um of TopMetal1 and then
along 4 um straps, and the routed top dropped 23.6 mV at 1.25 times the power (25.4 mV in ``make ir-shift`` and
31.2 mV in sign-off, ``runs/top-signoff-4.rst``). ``runs/top-grid.rst`` holds the measured drops and tap
currents of the new grid.

``make ir-shift`` solves each rail from the six taps at 1.25 times the higher power, reports the current through
each tap, and fails unless the taps together carry the current that the power draws (within 5%). The floorplan
check holds the sign-off configuration to exactly six taps a rail, two on each of the west, east and north edges,
each on TopMetal2 of its net that reaches that edge and inside a supply pin of the net, and ``make
flowcheck-taps-negative`` shows it refusing a seventh tap and a tap on the south edge.

Constraints
-----------

Each level has one folder in ``constraints/`` with files by clock and by interface. A mode is a list of files,
in the order clocks, case analysis, margins and loads, port budgets, exceptions, which the ``[[mode]]`` entries
of the sign-off configurations give. Port delays are written against the mean clock arrival at the registers
with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``.

=========  ===========  ============  ==============================================
Mode       test_mode    scan_enable   Clocks
=========  ===========  ============  ==============================================
func       0            0             ``clk``, ``tck`` (and ``test_clk`` for the phase ring)
shift      1            1             ``test_clk``, ``shift_phase0`` to ``shift_phase3``, ``tck``
capture    1            0             ``clk`` (and ``test_clk``, ``tck``)
bist       0            0             ``clk``, ``tck`` (and ``test_clk``)
=========  ===========  ============  ==============================================

The shift phases are generated clocks on the outputs of the four phase gates
(``u_clock_control.u_gate_phaseN.u_cell/GCLK``), each one ``test_clk`` pulse in four (edges 1, 2, 9 for phase 0,
then shifted by two edges a phase). The clock muxes are resolved by case analysis in every sign-off mode, so no
generated clock sits on a mux.

The TAP's ``tdo`` register has a clock mux of its own (``u_tap_controller.u_mux_tdo``). It takes the falling edge
of ``tck`` in func and bist, and the rising edge of the top's clock in test modes (``clk`` in capture,
``shift_phase0`` in shift), like the rest of its scan chain. The case analysis on ``test_mode`` selects it, so no
mode needs a constraint of its own for it.

In shift mode every port is timed on the phase whose registers take or drive it, at 8 ns, which is 40% of the
20 ns phase period:

=============================  ==================  ==============================================
Ports                          Clock               Registers
=============================  ==================  ==============================================
scan bits 0 to 15              ``shift_phase0``    the top's chains 0 to 7, ``u_port0``'s 8 to 15
scan bits 8N+8 to 8N+15        ``shift_phaseN``    ``u_portN``'s chains (N = 1 to 3)
``rxN_*``                      ``shift_phaseN``    ``u_portN``'s receive registers
every other port               ``shift_phase0``    the top's registers
=============================  ==================  ==============================================

No scan chain leaves its phase, so every path between ``shift_phase0`` and another phase is a functional path
between the top's registers and a partition: allows, admission requests and replies, the register bus, BIST steps
and fail flags, and queue words. While ``scan_enable`` is high, every flop takes its scan input and every clock
gate is open through its test enable, so none of these paths carries data. ``clocks_shift.sdc`` declares them
false in both directions, from clock to clock. No path runs between two partition phases.

``reset.sdc`` bounds ``rst_n`` and ``trst_n`` to 8.33 ns with ``-ignore_clock_latency``, the longest
``set_max_delay`` that the limits allow. In func and bist ``rst_n`` reaches only its synchronizer and the phase
ring. In test modes it bypasses the synchronizer and drives the reset of every flop, and the synchronous reset of
the SRAM enable registers, through a mux and a buffer tree of up to 6.2 ns at the slow corner. The bound then
cannot be met, because the input delay counts from the mean clock arrival (about 2.4 ns) while the latency of the
capturing clock is ignored. Shift and capture therefore hold ``rst_n`` released by case analysis
(``mode_shift.sdc`` and ``mode_capture.sdc``), and func and bist keep it free and bounded, because the sign-off
refuses a reset that keeps one value in every mode. ``trst_n`` meets its bound and stays timed in every mode.

The case analysis puts a rule on the test program, which the scan testbench (``tests/gate/scan_shift_tb.sv``)
follows. ``rst_n`` must stay high while the chains shift and around each capture pulse, and it may change only
with the clocks stopped, with its release at least 8.33 ns before the next ``clk`` or ``test_clk`` pulse. That
time covers the 6.2 ns tree, the 0.32 ns recovery time and the 0.25 ns setup uncertainty without any credit for
the clock tree.

The flow uses its own list (``flow.sdc`` in the build folder), which leaves ``test_mode`` and ``scan_enable``
free so that shift and functional paths are repaired together. Both clocks then reach every register behind
a mux, so the flow declares the core clock and the shift clocks physically exclusive, keeps TCK and the core clock
apart, and leaves out paths between phases by clock groups. It also times ``test_mode`` and ``scan_enable`` from
the clock edge, as they only change with the clocks stopped. The scan pins get both budgets: the core clock's,
which sign-off holds them to in the functional modes, and their shift phase's, added by ``scan_flow.sdc``. The
flow shares ``scan_idle.sdc`` with those modes. Its cut of ``scan_in`` into the partitions names the core clock,
so that the same paths keep their hold repair on the shift phases. Apart from ``scan_idle.sdc``, none of these
settings is in a sign-off mode.

Partition port budgets
----------------------

The partition has no locked port budgets, so they are derived from the top's and written in
``signoff/port_partition.toml``. Each budget is the time outside the partition, counted from the mean clock
arrival.

=========================  =========  =============================================================
Ports                      Budget     Reason
=========================  =========  =============================================================
``rx_*`` in                4.8 ns     3.3 ns outside the top, then the top's receive wire to the
                                      partition's input register (up to about 2.9 mm, 1.5 ns)
``egress_allow`` in        2.5 ns     a top register's clock-to-output and a short wire from the
                                      south band, since it drives the pop logic combinationally
``admit_reply_*`` in       4.2 ns     LUN-mask SRAM output register, its 64:1 mux (about 1.8 ns) and
                                      the wire across the north band to the farthest partition
``admit_login_*``,         4.2 ns     the top's arbiter logic behind the wire
``admit_lun*`` out
``scan_*`` in shift        9.5 ns     8 ns outside the top and 1.5 ns across it, on the 20 ns phase
``rst_n`` in               3.35 ns    it leaves the top's reset synchronizer, a register
every other port           40%        from or to a top register (3.35 ns of 8.33, 8 ns of 20)
=========================  =========  =============================================================

The estimates behind the budgets take a slow-corner clock-to-output of about 0.6 ns for a top register and about
0.5 ns a millimetre for a buffered wire on the top's upper metals. The worst receive bus runs about 2.9 mm from
the south pins to the far partition, because the lane order interleaves the ports, which gives 3.3 + 1.5 ns. The
allow comes from the allocator in the south band, no more than about 1.2 mm from any partition's south pins, so
0.6 + 0.6 ns and some buffering stay well inside 2.5 ns, which leaves the partition 5.6 ns for its pop logic. The
reply leaves the LUN mask's output register (0.6 ns), passes the 64:1 mux (about 1.8 ns) and crosses up to
2.5 mm of the north band (1.3 ns), 3.7 ns in all against 4.2 ns. The requests leave the partition from registers,
and the 4.2 ns outside cover the wire back across the north band and the arbiter that samples them at the end of
the cycle.

``rst_n`` is timed as a register-driven input, because the top releases it from its own synchronizer and some
partition registers take it synchronously. A ``set_max_delay`` on it would let its synchronous paths run to
8.33 ns, which the partition's timing model then shows to the top as a setup time of 6.6 ns.

Exceptions
----------

==================================================  ===========  ==============================================
Exception                                           Modes        Reason
==================================================  ===========  ==============================================
``set_max_delay 8.33 -ignore_clock_latency`` and    all          ``rst_n`` and ``trst_n`` at the top are
``set_false_path -hold`` from the reset pins                     asynchronous, and their spread is bounded to
                                                                 one core period
the same between ``tck`` and ``clk``                func, bist   every crossing goes through a synchronizer or
                                                                 a handshake held by one
false paths between ``shift_phase0`` and phases 1   shift        no scan chain crosses a phase, and with
to 3, both ways                                                  ``scan_enable`` high every flop takes its scan
                                                                 input, so no functional path carries data
case analysis holding ``rst_n`` released            shift,       the tester changes ``rst_n`` only with the
                                                    capture      clocks stopped, and the bypassed synchronizer
                                                                 cannot meet the bound in test modes
false path from ``scan_in`` to the partitions'      func,        the scan multiplexers take their functional
``scan_in`` pins                                    capture,     input while ``scan_enable`` is low, which the
                                                    bist         partitions' timing views cannot show
``set_max_delay 8.33 -ignore_clock_latency`` and    shift        the receive buses carry no data in shift, and
``set_false_path -hold`` from the receive buses                  no register of phases 1 to 3 at the top gives
                                                                 their mean arrival
==================================================  ===========  ==============================================

There is no false path or multicycle path inside one clock, and no blanket exception.

Scan
----

After the floorplan, every flop of the level's main shift domain is rebuilt as its scan twin under the same
name (``dfrbpq`` to ``sdfrbpq``, ``dfrbp`` to ``sdfrbp``), with ``SCE`` on ``scan_enable``. The domain of a flop
is found by following its clock back through buffers, inverters, clock gates and the clock muxes' shift inputs
(``A1``) to a port and, at the top, the phase gate. The four flops of the phase ring on ``test_clk`` make the
shift clocks and stay plain.

After a first global placement the flops are stitched into 8 chains per level. The flops are sorted from west
to east and cut into slabs of equal length, then each chain runs south through the west half of its slab and
back north through the east half, so that both ends are near the north edge with the scan pins. Chain lengths
differ by at most one. A synchronizer's two stages are kept together, first stage then second, so that no chain
leaves a first stage for another flop. Falling-edge flops are put at the tail of their chain, because the scan
pins are timed from the phase's rising edge and the falling edge follows it by only 2.5 ns. Each chain ends on a
flop of ``clk``: the last such flop is moved to the tail, and the flow stops if a chain would end elsewhere. A TAP
register on ``tck`` at the end would be a clock-domain crossing to ``scan_out`` outside shift, and a different
one at each restitch. The
partition's chains use ``scan_in[7:0]`` and ``scan_out[7:0]``, and the top's own chains ``scan_in[7:0]`` and
``scan_out[7:0]`` of the top, the other 32 being wired to the partitions in the RTL. Each chain is written to
``build/<level>/scan_chains.txt`` as a header line (number, scan input, scan output, length) and one flop a line.

============  ========  =================  ==============
Level         Chains    Flops              Lengths
============  ========  =================  ==============
partition     8         3,434              429 to 430
top           8         3,028              378 to 379
============  ========  =================  ==============

Clock trees
-----------

Each level's tree is built with buffers of strength 4, 8 and 16, leaf clusters of at most 8 registers (the kit's
fanout limit) and a skew bound of 0.3 ns in the partition and 0.2 ns at the top. The tree builder reads each
partition's own latency from the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its Liberty view, so
the top delivers ``clk`` to a partition's pin early by that latency. The top's bound is the tighter one, because
its registers sit about 2.3 ns down the tree at the slow corner, where the 5% derates alone spread them by another
0.2 ns. The tree balances a partition's pin against the latest register inside it, which leaves the partition's
earliest registers about 0.2 ns ahead of the top's. A ``sg13g2_buf_4`` is therefore put in front of each
partition's clock pin once the tree is built, which moves the partition's registers 0.12 ns later at the slow
corner.

The partitions' own envelope then still reaches later than the top's registers. On sign-off's extraction of the
release 1.1 layouts the top's flops were clocked from 1.971 to 2.341 ns at the slow corner (early and late
arrivals, with the 5% derates), and the partitions' from 2.078 ns (``u_port0``) to 2.618 ns (``u_port3``), a
spread of 0.647 ns against 0.6 ns. The partitions' envelope comes from the arrival at their four clock pins. The top
fits inside it when its own tree is delayed by a nominal Δ with 2.078 <= 1.971 + 0.95 Δ and 2.341 + 1.05 Δ <= 2.618,
that is 0.113 ns <= Δ <= 0.264 ns. One ``sg13g2_buf_1`` (``top_clock_delay``) between the top's clock mux
(``u_clock_control.u_mux_top``) and the root buffer of the top's own tree adds about 0.17 ns at the slow corner
and 0.06 ns at the fast one, in the middle of that range, and the clock stage inserts it once the tree is built.
Every top flop, the eight SRAMs of the north band and the TAP's clock mux lie below that root buffer and no
partition does, so the delay moves the whole top together and only interface paths change: paths into the top
gain setup and lose up to the fast-corner delay of hold, and paths out of it gain hold, ``tdo`` in capture mode
among them.

In shift, phase 0 clocks the top's flops and port 0's alone, and port 0 is the partition clocked earliest, so the
top's delay leaves the phase's spread over its flops wider than that of ``clk``. A second ``sg13g2_buf_1``
(``port0_phase_delay``) on the phase input of port 0's clock mux (``u_clock_control.u_mux_port0``, pin ``A1``)
moves port 0's shift clock alone, by about 0.09 ns at the earliest register at the slow corner; ``clk`` reaches
the partition through the mux's other input and keeps its arrival.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival at the registers (``at_mean_arrival``), and setup and hold are repaired with both corners loaded,
hold with a margin of 0.1 ns. The SRAMs' hold times (0.4 ns at the fast corner, 0.9 ns at the slow one) make
this margin worth having.

The stages print their clock figures as ``figures:`` lines: for each clock, the earliest and latest arrival at
its registers, the registers inside the partitions included (by their Liberty latency), and for each shift phase
the time from its latest register to the earliest register of the next phase. The targets are:

============================================  ===================
Figure                                        Target
============================================  ===================
Spread of a clock or phase at its registers   0.6 ns at most
Insertion delay                               5.1 ns at most
Adjacent shift phases, at the registers       4.0 ns apart at least
============================================  ===================

Routing
-------

The partition routes its signals on Metal2 to Metal5 and keeps TopMetal1 for its supply pins. The top routes its
signals on Metal2 to TopMetal1 and keeps TopMetal2 for power. The global router holds back 65% of Metal2, 50% of
Metal3 and 15% of the layers above, which leaves room for pin access on the lower layers.

The routing stage prints the timing at the global routes (``global_setup.rpt``), repairs the slew, setup and
hold that the routes break and routes the touched nets again. Antenna ratios are repaired with
``sg13g2_antennanp`` diodes at a margin of 30% while the routes are still global. At the top, a diode is first
put beside each partition input and beside each gate that a partition output drives, because the partition's
abstract does not show the whole of the gates behind its pins. After detailed routing, the design is extracted
and repaired again with the same hold margin, and the rows are filled with ``sg13g2_fill_*`` cells. Decap cells
are not used, because they break rule M1.b of the kit's deck.

The top's route stage gives each cut the resistance that sign-off's extraction takes (20 ohms for Via1 to Via4,
4 and 2.2 ohms for the top vias, 22 ohms for contacts), because the extraction rules hold none; the database keeps
them for the final stage. Without them the flow read a 2 mm wire from a partition to the crossbar 0.5 ns faster
than sign-off. Its repair on extracted wires aims for 0.6 ns of setup slack, which covers what the flow still
does not see on the long wires between the partitions, the crossbar and the SRAMs: sign-off's 12% more
capacitance at the slow corner, the partitions' own clock arrivals in flat timing, and the fill. The partition,
with 0.59 ns of sign-off slack and short wires, repairs to zero slack on the rules' values.

The final stage writes ``final.odb``, ``final.def`` and ``final.v`` before extraction, then writes and reads back
``final.spef`` and reports both corners on it.

GDS and views
-------------

``scripts/merge_gds.py`` reads the final DEF with the LEF views and the kit's layer map (``sg13g2.map``), then
fills every cell from the kit's GDS files (``libs.ref/sg13g2_stdcell`` and ``libs.ref/sg13g2_sram``). The top
takes the partition's GDS in the same way. The merge fails on a placed cell that is left without a layout.
The SRAM's inner bit-cell views, which the kit leaves empty, are allowed.

``scripts/check_pin_reach.py`` then looks at every connected pin of each partition in the top's GDS, on the pin
layer (Metal2, datatype 2), and fails unless a wire or via of the top touches it.

The views are written from the final database and SPEF, one corner a session, so that the fast view carries the
fast clock-to-output. Their SDC is the level's flow SDC without the ``set_driving_cell`` lines, which would
count into every arc, and with ``test_mode`` and ``scan_enable`` left free, so that both the functional and the
scan arcs are present.

========================  ====================================================================
File                      Contents
========================  ====================================================================
``<level>.gds``           the merged layout
``<level>.lef``           the abstract, written with the slow view
``<level>_<corner>.lib``  timing view for ``slow``, ``typ`` and ``fast``
``final.v``               the final netlist
``final.spef``            the extracted parasitics
``views.sdc``             the SDC that the views were written from
========================  ====================================================================

The SRAMs' Liberty is read from the kit's folder. The platform's copy of the 256x64 SRAM gives its data outputs
``max_capacitance : "6.4e-14"``, which is no load at all in pF, so both the flow and the sign-off configurations
name the kit's files.

Sign-off
--------

``make signoff`` builds both levels to their views and runs ``signoff run`` on the partition first, then on the
top, each into ``build/signoff/<level>``. The partition run takes about 16 minutes. Open misses are listed in
``signoff/pending`` with their cause. The power of both levels is taken over the traffic window of the workload
run (``traffic_start_ns`` to ``traffic_end_ns``).

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF, its floorplan DEF, the chain file, the level's ``setup.tcl``
and its locked limits, and checks the starting utilization (52% within 2 points), the SRAM places,
orientations, pin sides and keep-outs, the pin edges and the top's pin order, the 2:1 die and the channels, the
top's supply taps (six a rail, each on a TopMetal2 strap of its net), the chains (count, balance,
synchronizers, one shift clock each) and the routing layers against the limits. It
exits 1 when a check fails and 2 when it cannot read its inputs. ``make flowcheck-negative`` runs it on
``tests/cases/partition_wrong_floorplan.def``, which has a flat exchange SRAM, a bitmap SRAM facing north,
cells in a keep-out, pins on the wrong edge and layer and unbalanced chains, and passes only if the check
refuses it.

Parasitics of the project's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's checks that read parasitics (flat timing, clock targets, shift phases and the hold share) read
sign-off's extraction at each corner's scale, 1.12 at the slow corner and 0.88 at the fast one, on every set of
layouts. The flow's own ``final.spef`` is one file at nominal capacitance for both corners and serves only the
views and the flow's reports.

==========================  ==========================================================================================
Layouts                     Parasitics that the checks read
==========================  ==========================================================================================
Routed levels               sign-off's own files, ``build/signoff/<level>/parasitics/<corner>.spef``, because
                            ``make signoff`` runs the checks after each level's sign-off (``TIMING_FROM=signoff``)
Filled layouts              the same extraction with every fill shape joined to ``VSS`` (``make fill-checks``) and
                            without fill (``make fill-timing-unfilled``); floating fill lies between the two
==========================  ==========================================================================================

Shift IR drop reads the routed databases and the shift activity, and no parasitics.

Results
-------

The run records are in ``runs/``, with one row a run in ``runs/runs.csv``. The figures below are those of
release 1.6 from ``make signoff`` in a new clone of ``383bb63`` (``runs/release-1.6.rst``): sign-off's slacks,
with 5% derates and 0.25 ns of setup uncertainty, and the project's flat checks on sign-off's extraction without
fill. Clock spreads count the SRAMs' clock pins, and at the top the partitions' registers.

==========================  ==============  ==============
Figure                      Partition       Top
==========================  ==============  ==============
Setup WNS (sign-off)        +0.590 ns       +0.192 ns
Setup TNS                   0               0
Hold WNS (sign-off)         +0.114 ns       +0.126 ns
==========================  ==============  ==============

============================================  ==============  ==============
Figure, across the hierarchy                  Slow            Fast
============================================  ==============  ==============
``clk`` insertion at the flops                2.22-2.77 ns    0.91-1.19 ns
``clk`` spread over all flops                 0.548 ns        0.282 ns
``shift_phase0`` spread                       0.527 ns        0.263 ns
Adjacent phases, least                        4.472 ns        4.735 ns
============================================  ==============  ==============

=====================================  ==================  ==================
Figure                                 Partition           Top
=====================================  ==================  ==================
Global route overflow (gcell edges)    7                   1,973
Router markers after detailed routing  0                   0
Antenna violations                     0                   0
Cell and macro area                    581,221 um²         4,229,105 um²
Utilization                            67%                 86%
=====================================  ==================  ==================

.. image:: images/port_partition_routed.png
   :alt: the routed partition

.. image:: images/belukha_fce_routed.png
   :alt: the routed top with its four partitions

``make pictures-routed`` draws both levels again. The top's area and utilization count the four partitions as
macros. Each level goes from placement to its final database in one to two minutes, and the partition's
sign-off run takes about 16 minutes, the top's about 20.

Earlier ECOs
------------

Releases 1.1 to 1.4 changed the routed layouts of release 1.0 by ECO: the exchange close in the partition, with
spare cells at both levels (release 1.1), and one clock delay cell at the top (release 1.4). Release 1.5 takes both
into the RTL and the clock stage, and releases 1.5 and 1.6 lay both levels out from synthesis, so no ECO runs in the build. The ECO
scripts (``flow/eco.tcl``, ``flow/<level>/eco.tcl``, ``flow/belukha_fce/eco_clock.tcl``), their make files and
sign-off configurations (``eco/``) and the patches of release 1.1 stay as the record of those releases. They run at
commit ``5da04d2``, where ``rtl/`` holds release 1.0; their runs are in ``runs/eco-1.rst`` and
``runs/eco-clock-1.rst``.

Fill
----

The fill stage adds fill to the routed layouts of both levels in a stage of its own, which changes no cell, pin
or wire. Each level has a fill folder (``build/port_partition_fill/``, ``build/belukha_fce_fill/``) and a sign-off
configuration (``signoff/port_partition_fill.toml``, ``signoff/belukha_fce_fill.toml``) with the level's locked
limits, the kit's density rules (``[decks] density = true``), a ``[frozen]`` table against the final DEF that it
fills and
goals of no cell added, removed or moved. The table keeps ports, pins, pin order, outline, placement, clock tree and
netlist, and every routing and cut layer with the fill as its only change. Sign-off's wire comparison counts the
fill as one net named ``fill``, so the goal on rerouted nets is 1.

The top's DRC and LVS take the partition's GDS as clean only from a sign-off run in which ``drc`` and ``lvs`` passed
on that file. The partition's full fill sign-off cannot be that run while its global TopMetal2 minimum stays open,
because it is judged at the top, so ``signoff/port_partition_fill_decks.toml`` checks the same GDS
with the main rules and LVS alone (``--only drc,lvs``). ``make signoff`` runs it before the top.

==============================  ==================================================================================
Target                          What it does
==============================  ==================================================================================
``fill-views``                  Both levels filled, extracted, merged to GDS with base-layer fill, and their views
``fill-view``                   Links the filled layouts under the levels' names for the project's checks
``fill-checks``                 Netlists, floorplan, the negative case, flat timing with fill, clock targets, hold
                                share and shift IR drop on the filled layouts
``fill-negative``               Shows the stage refusing a fill that breaks the router's rules
``fill-timing-unfilled``        The same flat timing on the extraction without fill, for comparison
==============================  ==================================================================================

Metal fill
~~~~~~~~~~

``flow/fill.tcl`` reads the routed database and runs ``density_fill`` with rules that
``scripts/fill_rules.py`` writes into the build folder at run time from the platform's fill rules (``fill.json`` in
the platform) and the kit's filler limits. The platform's tiles (2 x 5 um, 1 um from other metal) raised Metal2 of
the partition only from 15.9% to 19.9% against the kit's 35%, so on Metal1 to Metal5 the gaps also take square
tiles of 5, 3, 2 and 1 um, 0.42 um apart and 0.42 um from other metal (the kit's ``MFil_a2``, ``MFil_c`` and the
filler width and space of its extra deck). Metal1 keeps the platform's 1 um from other metal, because its fill
lies between the cells' rails next to their transistors. TopMetal2 carries the top's supply straps over the whole
die, partitions included, so the partition may draw nothing there and neither level fills it. The straps cover
59% of the die, within the kit's 25% to 70%.

Fill adds capacitance to the wires beside it, so the stage takes it off again where timing has no room:

- ``make`` first extracts the routed levels as sign-off does and lists the nets of every path within 0.35 ns of
  setup at the slow corner or 0.05 ns of hold at the fast one, in func and capture mode across the hierarchy
  (``scripts/fill_critical_nets.tcl``, ``build/fill/critical_nets.txt``). The partition's fill keeps off these.
  The top's fill keeps off the nets of a second list made with a setup margin of 0.7 ns
  (``build/fill/critical_top_nets.txt``), because with 0.35 ns the grounded fill slowed an unlisted input,
  ``config_data[9]``, a long net behind small buffers, by 0.49 ns (``runs/fill-2.rst``).
- ``scripts/fill_prune.py`` lists every fill shape within 2 um of those nets on their own layer, or within 1 um
  of them on the layers above and below, and the same round the clock wires, and the stage removes them.
- At the top this holds for every clock wire. The partition's clock leaves take so much of Metal2 to Metal4 that
  any space round them left those layers under 35% (Metal2 33.1% with 0.8 um), so there only the clock wires on
  Metal5 keep their space, and the partition's clock insertion grows with its fill.

The fill shapes stand in the database, so the DEF carries them (``FILLS``) and the GDS merge maps them to the
filler datatype. The stage then runs the router's own check on the filled database and stops on any violation,
and ``make fill-negative`` shows it stopping on a Metal2 fill planted across the partition's core. At the top the
partitions' abstracts block Metal1 to TopMetal1 over their outlines, so the top's fill stays off them.

Base-layer fill
~~~~~~~~~~~~~~~

``scripts/base_fill.py`` adds Activ and GatPoly fill to the merged GDS, in tiles in the level's top cell. The tiles
keep off the outline of every instance, filler cells and SRAMs included, and at the top off the partitions,
because the kit's decks allow no device layer over a cell. Rows full of cells therefore take no base-layer fill,
and the fill goes into the free areas round the SRAMs, the channels and the die's edges.

The kit's fixed pattern of 3.4 um tiles covers only 42% of the free area and leaves Activ under the kit's 35%
(``runs/fill-2.rst``), so the tiles are designed from the kit's filler rules, read at run time from its rule file and from the filler checks of its
deck. Each free area is cut into rectangles, which take Activ tiles of 1 to 5 um (``AFil.a1``, ``AFil.a``), as
large as the rectangle allows, 0.42 um apart (``AFil.b`` as the deck checks it), kept from Activ, Cont, GatPoly and
NWell by their rules. Every other tile of at least 3.4 um takes a GatPoly bar 1.4 um wide across it, which keeps
GatPoly over its 15% minimum. The report in the fill folder lists each rule value with its source.
``make base-fill-negative`` shows the script stopping on a rule file or deck that lacks one of its rules.
``make fill-density`` measures every density rule of the kit's deck on the filled GDS, the global figures and the
worst 800 um window, and at the top a table of Activ by region (``runs/fill-2.rst``).

Parasitics with fill
~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction leaves fill out: on the partition's filled layout it writes the same SPEF as on the layout
without fill, apart from the date line. ``flow/fill_extract.tcl`` therefore extracts each filled level with OpenROAD as
sign-off does (the same rules and cut resistances, and the same result net for net without fill), after it has
joined every fill shape to ``VSS``. Grounded fill gives every neighbouring wire at least the capacitance that
floating fill would, so this extraction bounds the fill's effect from above and sign-off's, without fill, from
below. Hold that depends on a clock that fill slows can be worse with fill, so the project's checks read both. The
partition's views and both levels' hand-off SPEF come from the extraction with fill, and ``make fill-checks`` reads
flat timing on it at each corner with sign-off's scale (1.12 slow, 0.88 fast). ``make fill-timing-unfilled`` reads
the same on the extraction without fill.

Later changes
~~~~~~~~~~~~~

A metal-only ECO on a filled layout removes the fill within the fill rules' spacing of its edits (1 um on Metal1
to Metal5, 4.9 um on TopMetal1) before it routes, or starts from the ECO's database without fill, and then runs
the fill stage again on its result.

Open items
----------

- The kit's extra DRC rules run apart from ``make signoff`` on the filled top (``make drc-extra-top``, over an
  hour on one core, ``runs/release-1.5.rst``). The density rules run in the fill configurations' sign-off. Only
  TopMetal2 in the partition, which the top's straps meet, stands in ``signoff/pending``.
- The ``clk`` spread over all flops keeps 0.009 ns of margin with grounded fill (0.591 ns) and 0.036 ns without.
  Most of it is the 0.17 ns between the arrivals at the four partitions' clock pins.
- The top's global route ends with overflow in the north band between the SRAMs, where the register bus runs
  to all four partitions. Detailed routing clears it, but more logic there would need room.
