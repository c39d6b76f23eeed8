Partition placement without timing repair
=========================================

The first placement of the partition's RTL (run ``partition-place-1``) repaired only slew, capacitance and
fanout, and missed the core clock by 4.07 ns at the slow corner with ideal clocks. The worst path ran from the
admission reply register into the steering queues' counters through gates that drove large loads unsized:

::

   0.60    0.60 ^ u_buffer.reply_permit_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.05    2.22 ^ _08917_/Y (sg13g2_a21oi_1)
   1.24    3.74 ^ _08943_/Y (sg13g2_a21oi_1)
   ...
          11.79   data arrival time
          -4.07   slack (VIOLATED)

Synthesis had met this path with 0.01 ns to spare by its own estimate, so the logic depth was not the cause. The
placement stage now runs ``repair_timing -setup`` after ``repair_design`` and legalizes again.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
WNS                    -4.07 ns     +0.33 ns
TNS                    -1964.36 ns  0
Standard-cell area     318,973 um²  313,967 um²
=====================  ===========  ===========

Hold was not looked at in these runs. It is repaired in the clock stage.
