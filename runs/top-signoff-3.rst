Top sign-off on the frozen RTL
==============================

The third whole sign-off of the top (``top-signoff-3``, 22 minutes) ran on ``top-route-5``, the layout of the
frozen RTL (aa1d5c6), with the shift and capture constraints of commit 5ab884b and the ``[[crossing]]`` entries
that had been added to ``signoff/belukha_fce.toml`` by then:

::

   FAIL  crossings    11 of 13 items passed, 238 s
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  slack        84 of 90 items passed, 289 s
         fail setup/func/slow_1p08V_125C: -0.042638 ns (at least 0), scan_in[33] to u_port3/scan_in[1]
         fail hold/shift/slow_1p08V_125C: -0.92595 ns (at least 0), rx1_data[29] to u_port1/rx_data[29]; 71 of 6231 endpoints miss
   OPEN  power / ir / gatesim
   PASS  clocks, constrained, exceptions, sdc, electrical, routing, drc, lvs, mutants
   FAIL  levels       build/signoff/port_partition/report.json says FAIL
   SIGNOFF FAIL belukha_fce (not signed off): 24 passed; failed: crossings, slack, levels; open: gatesim, power, ir

The setup miss runs from the scan input pin in the middle of the north edge to the east partition. In the
functional modes sign-off times the scan inputs on ``clk`` at 3.35 ns, while ``scan_flow.sdc`` replaces that
delay in the flow by the shift-phase budget, so repair never saw the 3.35 ns budget on this path.

The hold misses come from the receive buses, which 5ab884b times on their partition's phase in shift. The path
report shows the input delay counted from 0.62 ns, the phase's mean arrival, while the partition's clock pin is
reached at 1.32 ns and its view asks 0.58 ns of hold behind the pin:

::

   0.6192    5.6192   clock network delay (propagated)
   0.0000    5.6192 v input external delay
                       5.9504   data arrival time
   0.0032    6.3160 ^ u_port1/clk (port_partition)
   0.5755    6.8763   library hold time
                      -0.9259   slack (VIOLATED)

=============================  ==============  ==============  ==============
Figure                         slow            typical         fast
=============================  ==============  ==============  ==============
Setup slack, func              -0.043 ns       +1.674 ns       +2.354 ns
Setup slack, shift             +1.916 ns                       +3.569 ns
Hold slack, func               +0.352 ns       +0.201 ns       +0.110 ns
Hold slack, shift              -0.926 ns                       -0.487 ns
=============================  ==============  ==============  ==============

Clock latency 2.59 ns, clock skew of the top's own registers 0.195 ns, clock slew 53 ps, port skew 0.105 ns,
cell area 330,005 um², utilization 85.3%, wire length 2,190,466 um, router violations 0. DRC ran without the
kit's extra rules. Both misses are in ``signoff/pending``, and neither was repaired for lack of time.
