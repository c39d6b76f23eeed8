Top timing after sign-off run 3
===============================

The third whole sign-off run of the top, on the layout rebuilt from the frozen
RTL, missed setup and hold in ways that were faults of the constraints, not of
the layout:

::

   setup  -0.043 ns  func, capture, bist (slow)
          scan_in[33] -> u_port3/scan_in[1]
   hold   -0.93 ns   shift (slow), -0.49 ns (fast)
          rx1_data -> u_port1/rx_data, and the other receive buses

Scan inputs carry data only in shift. In the other modes ``scan_enable`` is low
and every scan multiplexer in the partitions takes its functional input, but
the partitions' timing views keep the scan arcs for shift, so the top timed
``scan_in`` into each partition's scan pin at the 40% budget of ``clk``. The
path is now false from ``scan_in`` to the partitions' scan pins in func,
capture and bist (``constraints/belukha_fce/scan_idle.sdc``), and a static
crossing entry gives the reason in the sign-off configuration.

In shift the receive buses carry no data either. Timed on the phase of their
partition, their hold check counted the whole phase tree against an ideal edge,
because no register of phases 1 to 3 stands at the top to give the mean
arrival. They are now bounded like asynchronous inputs in shift
(``set_max_delay 8.33 -ignore_clock_latency`` with ``set_false_path -hold``),
since a hold cut on a clocked input is refused.

``signoff run signoff/belukha_fce.toml --only
slack,sdc,constrained,exceptions,crossings`` on the same layout:

=====================  ==============  ==============
Figure                 Run 3           After (497354a)
=====================  ==============  ==============
Setup, slow            -0.043 ns       +0.270 ns
Hold, fast             -0.49 ns        +0.091 ns
Setup, shift, slow     +1.92 ns        +1.92 ns
crossings              fail            13 of 13
constrained            pass            33 of 33
=====================  ==============  ==============

The flat timing of the whole hierarchy (``make flat-timing``), which reads the
partitions' registers directly, met every mode at both corners on the same
build, with +0.097 ns of setup on the same ``scan_in[33]`` path into the
partition's scan flop and +0.065 ns of hold in shift at the fast corner.

Not run here: a whole sign-off run of the top with these constraints, so the
``levels``, gate-level and power checks stand as in run 3.
