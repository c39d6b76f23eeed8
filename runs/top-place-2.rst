Partition reset budget
======================

The first top placement (run ``top-place-1``) missed by 3.63 ns on the path from the core reset synchronizer to
each partition's ``rst_n`` pin. The partition's timing model asked for the reset 6.66 ns before the clock:

::

   8.08 ^ u_port3/clk (port_partition)
  -6.66    1.42   library setup time
          -5.05   data arrival time
          -3.63   slack (VIOLATED)

The partition's SDC had bound ``rst_n`` only by ``set_max_delay 8.33``, as for an asynchronous input. Some
partition registers take the reset synchronously, so repair let those paths grow to the bound, and the model then
carried them to the top. At the partition, ``rst_n`` leaves the top's synchronizer register, so it is now timed as
a register-driven input at 40% of the period, and the exception is gone from the partition.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
rst_n setup in model   6.66 ns      -0.60 ns
Top WNS                -3.63 ns     -1.37 ns
=====================  ===========  ===========

The -0.60 ns came from an abstract with ideal clocks, which has since been replaced by one written after the
partition's clock tree.
