Top DRC with the kit's extra rules
==================================

Sign-off leaves the kit's extra DRC rules out at the top, as a release of over
10,000 cells does, because they run on one core for over an hour. They were
run once on the top's GDS of the six-tap grid (layout of ``2bd4210``, the same
final DEF as top sign-off run 7):

::

   signoff run signoff/belukha_fce.toml -D decks=extra_rules --only drc -j 1 --out build/signoff/top_drc_extra

   PASS  drc          3 of 3 items passed, 6334 s
         note: black boxes, not checked inside: port_partition (passed in .../port_partition/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked

=====================  ======================  ======================
Figure                 Main rules (run 7)      Main and extra rules
=====================  ======================  ======================
KLayout rules run      590                     862
Markers                0                       0
Time                   about 5 minutes         106 minutes, one core
=====================  ======================  ======================

The partitions are black boxes in this run, as in every top run. The
partition's own sign-off runs the main and extra rules (862) on its GDS, and
passed them in run 8. The density rules were not run at either level.

ECO of release 1.1
------------------

The same rules were run on the top's ECO layout (``build/belukha_fce_eco/``,
the final DEF of the ECO's whole sign-off run, which equals the release
run's), with the ECO partition as the black box:

::

   signoff run signoff/belukha_fce_eco.toml -D decks=extra_rules --only drc -j 2 --out build/signoff/t_eco_drc_extra

   PASS  drc          3 of 3 items passed, 4136 s
         note: black boxes, not checked inside: port_partition (passed in .../port_partition_eco/report.json)

It ran 862 rules and found no marker in 69 minutes. The ECO partition's own
sign-off runs the main and extra rules on its GDS.
