run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
partition-place-1,port_partition,place,-4.07,-1964.36,,,,318973,dd15b65
partition-place-2,port_partition,place,0.33,0.00,,,,313967,dd15b65
partition-early-1,port_partition,early sign-off,,,,,,,dd15b65
partition-early-2,port_partition,early sign-off,,,,,,,dd15b65
top-place-1,belukha_fce,place,-3.63,-199.47,,,,326117,dd15b65
top-place-2,belukha_fce,place,-1.37,-199.97,,,,320285,dd15b65
top-place-3,belukha_fce,place,-0.71,-5.44,,,,317065,dd15b65
top-place-4,belukha_fce,place,-0.10,-0.15,,,,315766,dd15b65
top-place-5,belukha_fce,place,0.08,0.00,,,,312991,dd15b65
top-early-1,belukha_fce,early sign-off,,,,,,,dd15b65
partition-clock-1,port_partition,clock,0.78,0.00,0.07,,,,dd15b65
partition-clock-2,port_partition,clock,0.45,0.00,0.06,,,,dd15b65
partition-place-3,port_partition,place,0.28,0.00,-0.59,,,314988,dd15b65
top-place-6,belukha_fce,place,0.09,0.00,-0.47,,,314045,dd15b65
top-clock-1,belukha_fce,clock,-0.18,,0.07,,,,dd15b65
top-clock-2,belukha_fce,clock,-0.10,-0.10,0.07,,,,dd15b65
partition-early-3,port_partition,early sign-off,,,,,,,70125c3
partition-early-4,port_partition,early sign-off,,,,,,,70125c3
top-early-2,belukha_fce,early sign-off,,,,,,,70125c3
top-place-7,belukha_fce,place,-6.24,-6.24,-0.49,,,,70125c3
top-clock-3,belukha_fce,clock,-6.50,-6.50,0.07,,,,70125c3
top-place-8,belukha_fce,place,0.21,0.00,-0.50,,,,70125c3
top-clock-4,belukha_fce,clock,0.50,0.00,0.08,,,,70125c3
partition-early-5,port_partition,early sign-off,,,,,,,70125c3
top-early-3,belukha_fce,early sign-off,,,,,,,70125c3
partition-place-4,port_partition,place,0.31,0.00,-0.51,,,316159,71a2fce
partition-clock-3,port_partition,clock,0.53,0.00,0.05,,,,71a2fce
top-place-9,belukha_fce,place,0.36,0.00,-0.53,,,314203,71a2fce
top-clock-5,belukha_fce,clock,0.46,0.00,0.05,,,,71a2fce
partition-early-6,port_partition,early sign-off,,,,,,,71a2fce
top-early-4,belukha_fce,early sign-off,,,,,,,71a2fce
partition-clock-4,port_partition,clock,0.57,0.00,0.10,,,,022522f
partition-route-1,port_partition,final,1.26,0.00,-0.42,1,0,576077,7078cd2
partition-route-2,port_partition,final,0.47,0.00,0.13,2,0,576077,7078cd2
partition-route-3,port_partition,final,0.84,0.00,0.14,2,0,576594,7078cd2
partition-signoff-1,port_partition,sign-off,0.76,0.00,0.13,,0,340740,7078cd2
partition-route-4,port_partition,final,0.60,0.00,0.10,10,0,577851,7078cd2
partition-route-5,port_partition,final,0.58,0.00,0.13,,0,,7078cd2
top-clock-6,belukha_fce,clock,0.76,0.00,0.10,,,,7078cd2
top-clock-7,belukha_fce,clock,0.44,0.00,0.10,,,,7078cd2
top-clock-8,belukha_fce,clock,0.39,0.00,0.10,,,,7078cd2
top-route-1,belukha_fce,final,0.53,0.00,0.12,1186,0,4216107,7078cd2
partition-signoff-2,port_partition,sign-off,0.56,0.00,0.08,,0,342002,7078cd2
partition-route-6,port_partition,final,0.60,0.00,0.10,10,0,577851,9447569
top-route-2,belukha_fce,final,0.53,0.00,0.12,1186,0,4216107,9447569
partition-signoff-3,port_partition,sign-off,0.56,0.00,0.08,,0,342002,9447569
top-signoff-1,belukha_fce,sign-off (stopped),,,,,,,9447569
top-route-3,belukha_fce,final,0.42,0.00,0.12,,0,4216000,84aeaf8
top-clock-9,belukha_fce,clock,0.33,0.00,0.10,,,,84aeaf8
top-route-4,belukha_fce,final,0.54,0.00,0.12,1591,0,4216031,84aeaf8
top-signoff-2,belukha_fce,sign-off,0.15,0.00,0.10,,0,331845,84aeaf8
partition-route-7,port_partition,final,0.46,0.00,0.14,10,0,579314,aa1d5c6
top-route-5,belukha_fce,final,0.41,0.00,0.12,1285,0,4214191,aa1d5c6
partition-signoff-4,port_partition,sign-off,0.56,0.00,0.08,,0,342002,9447569
partition-signoff-5,port_partition,sign-off,0.30,0.00,0.13,,0,343464,aa1d5c6
top-signoff-3,belukha_fce,sign-off,-0.04,-0.04,-0.93,,0,330005,aa1d5c6
partition-signoff-6,port_partition,sign-off,0.30,0.00,0.13,,0,343464,aa1d5c6
top-route-6,belukha_fce,final,0.61,0.00,0.12,,0,,76bf798
partition-route-8,port_partition,final,0.55,0.00,0.13,,0,,a2bf815
top-route-7,belukha_fce,final,0.36,0.00,0.11,,0,,a2bf815
partition-signoff-7,port_partition,sign-off,0.30,0.00,0.12,,0,344897,a2bf815
top-route-8,belukha_fce,final,0.69,0.00,,,0,,6c7af97
top-signoff-4,belukha_fce,sign-off,0.62,0.00,-1.08,,0,377340,6c7af97
top-route-9,belukha_fce,final,-0.22,-0.22,0.07,,0,,52a9dc7+
top-route-10,belukha_fce,final,0.66,0.00,0.12,,0,,9d486c4
top-signoff-5,belukha_fce,sign-off,0.38,0.00,0.12,,0,342590,9d486c4
top-signoff-6,belukha_fce,sign-off,0.38,0.00,0.12,,0,342590,8cae5e3
clean-signoff-1,port_partition,make signoff (clean checkout),0.30,0.00,0.12,,0,344897,cbdac8c
clean-signoff-1,belukha_fce,make signoff (clean checkout),0.38,0.00,0.12,,0,342590,cbdac8c
top-signoff-7,belukha_fce,sign-off,0.24,0.00,0.11,,0,339073,2bd4210
partition-signoff-8,port_partition,sign-off,0.30,0.00,0.12,,0,344897,1a65653
release-1.0,port_partition,make signoff (clean checkout) and --release,0.30,0.00,0.12,,0,344897,228c9e3
release-1.0,belukha_fce,make signoff (clean checkout) and --release,0.24,0.00,0.11,,0,339073,228c9e3
eco-partition-1,port_partition_eco,sign-off (whole cones),-0.11,-0.11,0.12,,0,349870,967d15a
eco-partition-2,port_partition_eco,sign-off timing (margin 0.6),0.29,0.00,0.12,,,350300,967d15a
eco-partition-3,port_partition_eco,sign-off timing (cells pulled together),0.02,0.00,0.12,,,349990,967d15a
eco-partition-final,port_partition_eco,sign-off,0.30,0.00,0.12,,0,348443,4f0b8ff
eco-top-final,belukha_fce_eco,sign-off,0.24,0.00,0.11,,0,340630,1d4a1ce
release-1.1,port_partition_eco,make signoff (clean checkout) and --release,0.30,0.00,0.12,,0,348443,f89fe73
release-1.1,belukha_fce_eco,make signoff (clean checkout) and --release,0.24,0.00,0.11,,0,340632,f89fe73
release-1.1-checks,port_partition_eco,make signoff (clean checkout) with sim-gate-chip and sim-bist-map,0.30,0.00,0.12,,0,348443,e23e5dd
release-1.1-checks,belukha_fce_eco,make signoff (clean checkout) with sim-gate-chip and sim-bist-map,0.24,0.00,0.11,,0,340632,e23e5dd
eco-dft-6,port_partition_dft,ECO of release 1.2 and full sign-off,0.28,0.00,0.11,,0,352750,28915dd
eco-dft-6,belukha_fce_dft,ECO of release 1.2 and full sign-off,0.05,0.00,0.11,,0,347055,28915dd
eco-dft-8,port_partition_dft,ECO of release 1.2 third attempt: comparator through kit multiplexers (flow slack with sign-off capacitance); patch variant not committed,0.00,0.00,,,0,,
eco-dft-9,port_partition_dft,third attempt: comparator through kit NAND gates (flow); patch variant not committed,-0.93,-11.36,,,0,,
eco-dft-10,port_partition_dft,third attempt: comparator through kit AND-OR-invert cells (flow); patch variant not committed,-0.55,-1.78,,,0,,
eco-dft-12,belukha_fce_dft,third attempt at the top: selects and step fold; detailed route left about 1400 violations; patch variant not committed,,,,,1400,,
eco-dft-14,belukha_fce_dft,third attempt at the top: step fold and register taps (flow); patch variant not committed,-0.30,-0.76,,,,,
eco-dft-15,port_partition_dft,ECO of release 1.2 as it ships and full sign-off,0.01,0.00,0.11,,0,363500,2ee94e1
eco-dft-15,belukha_fce_dft,ECO of release 1.2 as it ships and full sign-off,0.16,0.00,0.11,,0,348560,2ee94e1
release-1.2,port_partition_dft,make signoff (clean checkout) and --release: not signed off (mutants),0.01,0.00,0.11,,0,363500,2ee94e1
release-1.2,belukha_fce_dft,make signoff (clean checkout) and --release: not signed off (levels and goals),0.16,0.00,0.11,,0,348560,2ee94e1
eco-dft-16,belukha_fce_dft,ECO of release 1.2: the top's routed repair on sign-off's parasitics and full sign-off,0.04,0.00,0.11,,0,346661,e242d7f
release-1.2-b,port_partition_dft,make signoff (clean checkout) and --release: not signed off (mutants),0.01,0.00,0.11,,0,363500,2cc9cf9
release-1.2-b,belukha_fce_dft,make signoff (clean checkout) and --release: not signed off (levels and goals),0.04,0.00,0.11,,0,346661,2cc9cf9
release-1.3,port_partition_fill,make signoff (clean checkout) and --release: not signed off (Activ and TopMetal2 density),0.30,0.00,0.12,,2,348443,e015d43
release-1.3,belukha_fce_fill,make signoff (clean checkout) and --release: not signed off (Activ density and the partition),0.24,0.00,0.11,,1,340632,e015d43
eco-clock-1,belukha_fce_clk,clock ECO: one buffer ahead of the top tree's root; sign-off pass; flat clk spread 0.647 to 0.541 ns,0.22,0.00,0.11,,0,340639,00ae4ff
fill-2,port_partition_fill,designed base-layer fill; sign-off open on TM2.c alone (Activ 40.24%),0.30,0.00,0.12,,1,348443,b9e3ee7
fill-2,belukha_fce_fill,fill of the clock ECO's top with designed base-layer fill; sign-off open on levels alone (Activ 40.94%),0.22,0.00,0.11,,0,340639,5eac9ea
release-1.5-a,port_partition,make signoff: sign-off failed on gatesim (every gate-level run; pins written by the bench class not seen by logic before a register) and the outline goal (die 905470 um2),0.61,0.00,0.13,,0,905470,ce25823
release-1.5,port_partition,make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS,0.59,0.00,0.11,,0,899712,4b9b3a1
release-1.5,belukha_fce,make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS,0.28,0.00,0.12,,0,5024580,4b9b3a1
release-1.5,port_partition_fill,make signoff SIGNOFF_FLAGS=--record: open on TM2.c alone,0.59,0.00,0.11,,1,899712,4b9b3a1
release-1.5,belukha_fce_fill,make signoff SIGNOFF_FLAGS=--record: open on levels alone,0.28,0.00,0.12,,0,5024580,4b9b3a1
release-1.5-check,port_partition,sign-off again without --record: SIGNOFF PASS (30 passed),0.59,0.00,0.11,,0,899712,8e733d9
release-1.5-check,belukha_fce,sign-off again without --record: SIGNOFF PASS (31 passed),0.28,0.00,0.12,,0,5024580,8e733d9
release-1.6-first,port_partition,make signoff SIGNOFF_FLAGS=--record in a new clone: SIGNOFF PASS,0.59,0.00,0.11,,0,899712,c7e2aec
release-1.6-first,belukha_fce,make signoff SIGNOFF_FLAGS=--record in a new clone: SIGNOFF PASS; flat setup with grounded fill -0.012 (stopped),0.16,0.00,0.13,,0,5024580,c7e2aec
release-1.6-second,port_partition,make signoff SIGNOFF_FLAGS=--record in a new clone: SIGNOFF PASS,0.59,0.00,0.11,7,0,899712,808aa3f
release-1.6-second,belukha_fce,make signoff SIGNOFF_FLAGS=--record in a new clone: SIGNOFF PASS; shift_phase0 spread 0.642 ns (own check missed),0.34,0.00,0.12,1346,0,5024580,808aa3f
release-1.6-second,port_partition_fill,make signoff SIGNOFF_FLAGS=--record in a new clone: open on TM2.c alone,0.59,0.00,0.11,,1,899712,808aa3f
release-1.6-second,belukha_fce_fill,make signoff SIGNOFF_FLAGS=--record in a new clone: open on levels alone,0.34,0.00,0.12,,0,5024580,808aa3f
clock-phase-trial,belukha_fce,route (working build) with sign-off parasitics: flat setup func slow; shift_phase0 spread 0.527 ns,0.19,0.00,0.08,,,,4c88b33
release-1.6,port_partition,make signoff SIGNOFF_FLAGS=--record in a new clone: SIGNOFF PASS,0.59,0.00,0.11,7,0,899712,383bb63
release-1.6,belukha_fce,make signoff SIGNOFF_FLAGS=--record in a new clone: SIGNOFF PASS; every own clock target met (shift_phase0 0.527 ns),0.19,0.00,0.13,1973,0,5024580,383bb63
release-1.6,port_partition_fill,make signoff SIGNOFF_FLAGS=--record in a new clone: open on TM2.c alone,0.59,0.00,0.11,,1,899712,383bb63
release-1.6,belukha_fce_fill,make signoff SIGNOFF_FLAGS=--record in a new clone: open on levels alone,0.19,0.00,0.13,,0,5024580,383bb63
release-1.6-check,port_partition,sign-off again without --record: SIGNOFF PASS (30 passed),0.59,0.00,0.11,,0,899712,c38f39c
release-1.6-check,belukha_fce,sign-off again without --record: SIGNOFF PASS (31 passed),0.19,0.00,0.13,,0,5024580,c38f39c
login-request-reset,port_partition,make signoff without --record in a new clone with the new resets case: SIGNOFF PASS (30 passed),0.59,0.00,0.11,,0,899712,67eac9d
login-request-reset,belukha_fce,make signoff without --record in a new clone with the new resets case: SIGNOFF PASS (31 passed),0.19,0.00,0.13,,0,5024580,67eac9d
