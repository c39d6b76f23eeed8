Layer density of the ECO layouts
================================

A release run of sign-off leaves the kit's density rules out. Each ECO
configuration has the variable ``density``, which selects
``signoff/decks/density_off.toml`` by default (``decks.density = false``, as
at a release) or ``signoff/decks/density_on.toml`` with ``-D density=on``.
Sign-off's DRC then runs the kit's density deck on the GDS beside the main
rules. ``make density`` runs both ECO configurations this way, one after the
other:

::

   signoff run signoff/port_partition_eco.toml -D density=on --only drc -j 4 --out build/signoff/density_port_partition_eco
   signoff run signoff/belukha_fce_eco.toml -D density=on --only drc -j 4 --out build/signoff/density_belukha_fce_eco

It prints every layer's density against its window from the deck's log
(``drc/density.log`` in each run's folder), takes the deck's rules from its
report (``drc/density.lyrdb``) and the failed items from ``report.json``, and
fails on any broken rule or a missing report or line. It ran on the ECO
layouts of the clean release run of 1.1 (``runs/release-1.1.rst``), which it
did not rebuild. Neither level carries metal or active fill, and the
measurement shows what fill must add.

Results
-------

The figures below come from sign-off's run of the kit's density deck. Density
is taken over the whole cell, in percent, with the deck's window:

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

Both runs end in ``SIGNOFF FAIL`` with ``drc`` as the only check run, and
``make density`` fails:

::

   density: port_partition_eco: Metal1      29.74%  [Min = 35.00%, Max = 60.00%]
   density: port_partition_eco: DRC fail in 552 s, verdict FAIL
   density: port_partition_eco: FAIL, broken: AFil.g M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c
   density: belukha_fce_eco: density rule M2Fil.h fail: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 1185.08) in belukha_fce, ...
   density: belukha_fce_eco: DRC fail in 969 s, verdict FAIL
   density: belukha_fce_eco: FAIL, broken: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M4Fil.h M5.j M5Fil.h TM1.c

Activ and every metal layer miss their minimum, except TopMetal2 at the top,
whose supply grid covers 59% of the die. The partition has no TopMetal2 of
its own, because the top's grid runs over it, so its TM2.c miss holds for the
block alone. At the top, the window rules ``M2Fil.h`` to ``M5Fil.h`` also
fail, in each of the 21 windows of 800 x 800 um that step 400 um across the
die (91 markers in all). The deck reports no window in the partition, which is
narrower (749.76 um) than one window. No layer is over its maximum. The main
rules found nothing at either level: 862 rules at the partition, whose 11,414
logic cells take the kit's extra rules outside a release, and 590 at the top,
without them as at a release. The top's main rules take the partition as
checked by its own ECO run, while the density deck reads the top's whole GDS,
partitions included.

Against the direct call
-----------------------

The earlier record ran the kit's ``run_drc.py --density_only`` directly on the
same two GDS files, at four threads (``make density`` as committed in
``a2ea983``). Every figure in the table above equals the one that it printed,
at both levels, and the broken rules are the same eight at the partition and
eleven at the top. The two runs agree. The only difference in the deck's log
is how the die is found. The direct call found no ``prBoundary`` and measured
the layout's extent, and sign-off draws a ``prBoundary`` over that extent
before it runs the deck, so the areas are the same (899,712 and 5,024,576.79
um2).

Sign-off runs the density deck on one thread, beside the main rules, which
makes it slower:

==============  ===================  ====================  ===================
Level           Direct call          Sign-off DRC run      Density deck in it
==============  ===================  ====================  ===================
port_partition  1.5 min              552 s                 87 s
belukha_fce     11 min               969 s                 793 s
==============  ===================  ====================  ===================

``make density`` took 1,527 s (25.5 min) in all.

What it means
-------------

The GDS of both levels is the hand-off as routed, without fill. Fill for
Activ, GatPoly and Metal1 to TopMetal2 has to be added before tape-out, at
the block or at chip assembly. The kit's fill script fills only inside a seal
ring, so for these blocks fill belongs with chip assembly. Fill shapes add
capacitance to every signal net, so timing must be read again on the filled
layout. Neither was done here, and the density rules stay open.
