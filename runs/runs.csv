run,rtl commit,miss entries,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,record
synth-1,67d0f28,32,synthesis,,,,,,99653,34000,,synth-1.rst
synth-2,af2c56a,32,synthesis,,,,,,99394,34000,,synth-1.rst
synth-3,af2c56a,16,synthesis,,,,,,86313,32500,,synth-1.rst
place-1,67d0f28,32,placement,-868,-2824803,31,,,,37495,64,place-1.rst
place-2b,af2c56a,16,placement,-484,-1044156,34,"gpl 141 (1.05% tiles)",,,35643,61,place-1.rst
place-2,36cc4a4,16,placement with trial global route,-514,-1206000,31,0,,,35724,61,place-3.rst
place-3,36cc4a4,16,placement with trial global route,-372,-1110447,31,0,,87534,35730,61,place-3.rst
cts-trial-1,67d0f28,32,clock tree and global route trial,,,,0,,,,64,cts-trial-1.rst
place-4,5dc769f,16,placement (repair stage),-230,-44782,,,,,35903,49.6,place-4.rst
place-5,f5724f9,16,placement with trial global route,-99,-77755,19,0,,,36054,49.8,place-4.rst
full-1,f5724f9,16,clock tree,-276,-634124,-3.5,,,,38578,53,full-pass-1.rst
full-1,f5724f9,16,global route,-297,-752625,0.3,0,,124310,38762,54,full-pass-1.rst
t2a,cbed342,16,placement (repair stage),-117,-83300,,,,88519,35961,,place-6.rst
t2b,b6b46f4,16,placement (repair stage),-8,-8,,,,79061,35494,,place-6.rst
t2c,91d56b3,16,placement (repair stage),0.3,0,,,,80257,35640,,place-6.rst
t2d,df5666f,16,placement (repair stage),0.2,0,,,,80648,35624,,place-6.rst
t2e,697d380,16,placement with trial global route,-11.9,-203,19,0,,79564,35553,,place-6.rst
full-2,697d380,16,clock tree,-286,-243644,2.8,,,,38901,54,full-pass-2.rst
full-2,697d380,16,global route,-282,-286714,-24,0,,119156,39045,54,full-pass-2.rst
full-3,697d380,16,clock tree,-66.9,-1288,-3.1,,,,36505,50,full-pass-3.rst
full-3,697d380,16,global route,-98.4,,4.9,0,,88693,36529,50,full-pass-3.rst
full-3,697d380,16,detailed route and sign-off extraction,-148.3,,-58.6,0,0,88693,36529,50.5,full-pass-3.rst
full-4,6576369,16,clock tree,-68.3,,2.8,,,,36500,50,full-pass-4.rst
full-4,6576369,16,global route,-85.8,,4.9,0,,,,,full-pass-4.rst
full-4,6576369,16,detailed route and sign-off extraction,-51.0,-2386,-43.5,0,0,87985,36512,50.4,full-pass-4.rst
full-5,6576369,16,clock tree,-10.6,-79,2.2,,,,36560,51,full-pass-5.rst
full-5,6576369,16,global route,-46.3,-7550,8.5,0,,88724,36618,51,full-pass-5.rst
full-5,6576369,16,detailed route and sign-off extraction,-51.7,-1475,-2.5,0,0,88724,36618,50.6,full-pass-5.rst
full-6,6e7987d,16,synthesis,,,,,,82318,,,full-pass-6.rst
full-6,6e7987d,16,placement,,,,0,,,35798,50.9,full-pass-6.rst
full-6,6e7987d,16,clock tree,-74.4,-3776,1.6,,,,37256,52.9,full-pass-6.rst
full-6,6e7987d,16,global route,-57.0,-1061,8.0,0,,,37360,53.1,full-pass-6.rst
full-6,6e7987d,16,detailed route and sign-off extraction before repair,-51.2,-858,-4.0,0,0,94047,37360,53.1,full-pass-6.rst
full-6,6e7987d,16,post-route repair (database not written: unrouted nets),5.2,,8.1,,0,,,,full-pass-6.rst
eco-full5,6576369 + eco patch,16,ECO through incremental global route,51.2,,-44.1,,,88830,36630,50.6,eco-trial-full5.rst
eco-id-full5,6576369 + eco patch with revision ID,16,ECO through incremental global route,51.2,,-44.1,,,88832,36630,50.6,eco-trial-full5.rst
full-7,6e7987d,16,clock tree,-29.4,-605,2.8,,,,37030,52.6,full-pass-7.rst
full-7,6e7987d,16,global route,-34.9,-348,8.6,0,,,37120,52.7,full-pass-7.rst
full-7,6e7987d,16,detailed route and sign-off extraction before repair,-21.0,-59,-13.8,0,0,92504,37120,52.7,full-pass-7.rst
full6-ir-clocks,6e7987d,16,sign-off of full-6 routed: ir 2.86% VDD / 3.03% VSS; clock-pin slew 68.4 ps at TT; port skew 50.4 ps at SS,,,,,,,,,full-pass-7.rst
full-7,6e7987d,16,post-route repair and its detailed route: final layout signed for slack and electrical,-49.7,-313,3.7,0,0,92537,37124,52.7,full-pass-7.rst
full-8,6e7987d,16,post-route repair (rebuffered setup misses; parasitics for changed nets) and its detailed route,6.5,,4.1,,0,92546,,52.7,full-pass-8.rst
full-8,6e7987d,16,whole sign-off run of the final layout: SIGNOFF FAIL (24 passed; electrical on its pending row; ir 2.64%/2.79%; clocks; slack),-18.1,-112,3.9,0,0,92546,37124,52.7,full-pass-8.rst
full-9,6e7987d,16,post-route repair (tree without dummy loads; ingress gates aimed 20 ps late; local enable buffers); its detailed route stopped before the end,5.0,,-6.7,0,0,,37157,,full-pass-9.rst
eco-full9,6e7987d + eco patch,16,ECO through incremental global route,100.25,,-67.37,,,93771,36872,52.8,eco-full9.rst
full-9,6e7987d,16,post-route repair with the hold step ahead of register pins and its detailed route (1 h 11 min),5.0,,8.0,0,0,,37177,52.8,full-pass-9.rst
full-9,6e7987d,16,whole sign-off run of the final layout: SIGNOFF FAIL (25 passed; clocks and ir only on stale pending rows; slack open),-8.6,-36.9,2.3,0,0,93646,37177,52.8,full-pass-9.rst
full-9 last fix,6e7987d,16,last-violation fix on sign-off's extraction of the repaired layout (75 cells resized) and its detailed route (1 h 36 min),15.4,0.0,2.4,0,0,93646,37178,52.8,lastfix-9.rst
full-9 last fix,6e7987d,16,sign-off of the final layout (commit 64fc0f5) stopped at the session's end: 22 passed; slack failed; exceptions clocks constrained sdc routing not ended,-5.0,-9.9,1.2,0,0,93646,37178,52.8,lastfix-9.rst
full-9 last fix 2,6e7987d,16,last-violation fix on the kept extraction (68 swaps) and its detailed route (1 h 17 min),9.6,0.0,4.0,0,0,93646,37178,52.8,lastfix-9.rst
full-9 last fix 2,6e7987d,16,whole sign-off run of the final layout (commit c8dda6d): SIGNOFF PASS (28 passed),9.6,0.0,3.7,0,0,93646,37178,52.8,lastfix-9.rst
eco-1,6e7987d + eco patch,16,ECO detailed route on the signed base layout (commit 846099b): stopped by DRT-1231 at 70% of its first iteration,,,,0,,93771,37192,52.8,eco-1.rst
eco-1,6e7987d + eco patch,16,ECO detailed route with the router's grid one gcell west (commit 6f9f5c1): clean in 1 h 06 min,,,,0,0,93771,37192,52.8,eco-1.rst
eco-1,6e7987d + eco patch,16,whole sign-off run of the routed ECO layout (commit 6f9f5c1): SIGNOFF FAIL (28 passed; slack failed),-3.7,-5.4,3.2,0,0,93771,37192,52.8,eco-1.rst
eco-1 threshold fix,6e7987d + eco patch,16,threshold fix on sign-off's extraction (6 swaps; --only parasitics slack corners electrical equiv frozen pass),9.8,0.0,3.2,0,0,93771,37192,52.8,eco-1.rst
eco-1 threshold fix,6e7987d + eco patch,16,whole sign-off run of the final ECO layout (commit 59a9c5b): SIGNOFF PASS (29 passed),9.8,0.0,3.2,0,0,93771,37192,52.8,eco-1.rst
shift-hold trial,dc9e4a9,16,flat shift hold check on 3_place.odb with ideal clocks and no SPEF: every scan data pin timed with test_mode free (14066 behind gates); 14457 untimed with test_mode at 1,,,1.41,,,,,,shift-hold-trial.rst
full-10,dc9e4a9,16,post-route repair on sign-off extraction (+6.10 ps setup; +8.07 ps hold); reroute stopped with DRT-1231 at its 2nd iteration (window line through a pin),6.1,,8.07,0,160,,36968,53,full-pass-10.rst
full-10,dc9e4a9,16,reroute with the router grid moved (commit b1662c0): clean in 32 min 48 s,,,,0,0,,,,full-pass-10.rst
full-10,dc9e4a9,16,last-violation fix on sign-off extraction of the repaired layout (27 cells resized; 29 endpoints under the 20 ps margin before),20.37,,1.61,0,,,,,full-pass-10.rst
full-10,dc9e4a9,16,last route clean in 29 min 15 s; final layout (check-final; scan-shift and shift-hold on its views pass); not signed: the RTL changed after it,,,,0,0,92989,37065,52.7,full-pass-10.rst
eco-2,dc9e4a9 + eco patch,16,ECO on full-10 (121 cells; commit c7d3fbd); route clean in 24 min 30 s; threshold fix 3 swaps on sign-off extraction; not signed: the RTL changed after it,16.18,,1.17,0,0,,,,eco-2.rst
full-11,ef87d22,16,global route: no overflow (M2 36.4% M3 43.0%) at its estimate,-3.96,,5.19,0,,,,,full-pass-11.rst
full-11,ef87d22,16,post-route repair on sign-off extraction (184 cells added; 3159 nets rerouted),5.61,,8.03,0,,,,,full-pass-11.rst
full-11,ef87d22,16,last-violation fix on sign-off extraction of the repaired layout (68 cells resized; 127 endpoints under the 20 ps margin before at -1.25 ps),8.04,,8.11,0,,,,,full-pass-11.rst
full-11,ef87d22,16,last route clean in 26 min 56 s; final layout (check-final and scan-shift pass; shift-hold fails at SS by 1.40 ps on one scan data pin); not signed,,,,0,0,93242,37118,52.7,full-pass-11.rst
eco-3,ef87d22 + eco patch,16,ECO stage on full-11 stopped by its slew check (9 violations; commit c7d3fbd),,,,,,,,,eco-3.rst
eco-3,ef87d22 + eco patch,16,ECO stage on full-11 (commit be50168): 124 cells added with 8 spares; slew capacitance fanout 0,102.77,,-67.84,,,,,,eco-3.rst
eco-3,ef87d22 + eco patch,16,ECO route clean in 29 min 02 s; threshold fix 6 swaps on sign-off extraction (-42.59 ps before; 200 endpoints under 10 ps); final database; checks not run; not signed,9.26,,7.35,0,0,,,,eco-3.rst
full-11,ef87d22,16,whole sign-off FAIL at commit fd30a29 (clocks: port registers 97.0 ps from the mean and clock-pin slew 71.07 ps at TT; ir: VSS 2.73%); make shift-hold passes with the views mend,11.37,,7.77,0,0,93242,37118,52.7,full-pass-11.rst
eco-3,ef87d22 + eco patch,16,project checks pass; whole sign-off FAIL at commit fd30a29 on the base items (clocks and ir),10.80,,7.35,0,0,93366,,52.8,eco-3.rst
full-11 clock fix,ef87d22,16,clock fix (59 cells) and route clean in 32 min 17 s; whole sign-off FAIL at commit d473456 (clock-pin slew 64.21 ps at TT on 23 pins; SE pin slew 325.4 ps at FF on 7 pins); port registers 46.5 ps and drop 2.30% pass,11.25,,4.90,0,0,93242,37118,52.7,full-pass-11.rst
full-12,0d993c8,16,"clock fix (commit fa463ce: 152 gates sized in place, 22 leaf buffers moved) and route clean in 28 min 10 s; whole sign-off SIGNOFF PASS (29 passed) in make signoff at commit 15ba02b (signoff-12.rst); project checks pass",3.83,,6.86,0,0,93433,,52.8,full-pass-12.rst
eco-trial-grt12,0d993c8 + eco patch,16,"ECO stage alone on full-12's global-route database: stage of commit 42adcf6 gives eco_instances 129 and fails equiv (head_record[61]) and gatesim (3 tests), stage of commit 2290cdc gives 137 and passes equiv 6/6 and gatesim 24/24",,,,,,,,,eco-trial-grt12.rst
eco-4,0d993c8 + eco patch,16,"ECO stage of commit 2290cdc on full-12: 137 cells added, none moved; route clean in 30 min 13 s; threshold fix 9 swaps; whole sign-off SIGNOFF PASS (30 passed) in make signoff at commit 15ba02b (signoff-12.rst); project checks pass",5.23,,6.92,0,0,93570,,52.8,eco-4.rst
