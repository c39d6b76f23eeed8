Layer density of the ECO layouts
================================

Sign-off's DRC leaves the kit's density rules out. ``make density`` runs the
kit's density deck on each level's GDS of release 1.1 (the ECO layouts of
the clean release run, ``runs/release-1.1.rst``), prints every layer's
density against its window and fails on any violated rule. Neither level
carries metal or active fill, and the measurement shows what fill must add.

Results
-------

Density over the whole cell, in percent, with the deck's window:

==========  ===============  ===============  ============
Layer       port_partition   belukha_fce      Window
==========  ===============  ===============  ============
Activ       33.33            31.63            35 to 55
GatPoly     20.09            19.92            at least 15
Metal1      29.74            27.56            35 to 60
Metal2      15.87            14.66            35 to 60
Metal3      18.70            18.57            35 to 60
Metal4      19.64            17.87            35 to 60
Metal5      6.99             9.84             35 to 60
TopMetal1   13.81            14.66            25 to 70
TopMetal2   0.00             59.06            25 to 70
==========  ===============  ===============  ============

::

   density: port_partition: FAIL, Violated rules are : {'M2.j', 'M1.j', 'M5.j', 'M4.j', 'M3.j', 'AFil.g', 'TM1.c', 'TM2.c'}
   density: belukha_fce: FAIL, Violated rules are : {'M1.j', 'M5.j', 'M3Fil.h', 'M2.j', 'M5Fil.h', 'M4Fil.h', 'M3.j', 'M4.j', 'M2Fil.h', 'TM1.c', 'AFil.g'}

Activ and every metal layer miss their minimum, except TopMetal2 at the
top, whose supply grid covers 59% of the die. The partition has no
TopMetal2 of its own, because the top's grid runs over it, so its TM2.c miss
holds for the block alone. At the top, the window rules ``M2Fil.h`` to
``M5Fil.h`` also fail, in each of the 21 windows of 800 x 800 um that step
400 um across the die. The deck reports no window in the partition, which is
narrower (749.76 um) than one window. No layer is over its maximum. The
partition took 1.5 minutes and the top 11, at four threads (``make density``
as committed in ``a2ea983``, which fails as these lines show).

What it means
-------------

The GDS of both levels is the hand-off as routed, without fill. Fill for
Activ, GatPoly and Metal1 to TopMetal2 has to be added before tape-out, at
the block or at chip assembly. The kit's fill script fills only inside a seal
ring, so for these blocks fill belongs with chip assembly. Fill shapes add
capacitance to every signal net, so timing must be read again on the filled
layout. Neither was done here, and the density rules stay open.
