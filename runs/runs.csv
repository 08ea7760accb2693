run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct,commit
part-synth-1,2026-12-24,xtc_part,synthesis,0.12,-,-,-,-,466647.4,37095,-,4af4b15
part-place-1,2026-12-24,xtc_part,detailed placement,0.171,0.000,0.095,0.0987,-,552528.3,42042,57.5,4af4b15
part-place-2,2026-12-24,xtc_part,detailed placement,0.178,0.000,0.093,0.0996,-,556202.5,42747,62.0,c7fc2dc
top-synth-1,2026-12-24,xtc_top,synthesis,0.02,-,-,-,-,452206.7,15391,-,4af4b15
top-place-1,2026-12-24,xtc_top,detailed placement,-0.614,-1.380,0.107,0.0955,-,602741.9,20626,55.3,a2396d9+
top-place-2,2026-12-24,xtc_top,detailed placement,-0.611,-1.526,0.105,0.0992,-,602807.2,20741,58.7,a2396d9+
part-route-1,2026-12-24,xtc_part,final (routed),-0.047,-0.058,0.14,0.0999,0,493642.0,36333,64.4,426069f
top-route-1,2026-12-24,xtc_top,global route (placed partition views),1.010,0.000,0.09,0 edges,-,641481.1,24949,67.4,2e4c957
top-route-2,2026-12-24,xtc_top,final (routed partition views),0.713,0.000,-0.004,0 edges,0,642705.8,25299,67.1,fbac374
part-route-2,2026-12-24,xtc_part,final (routed),-0.086,-0.340,0.127,0.0992,0,506839.9,37952,65.8,16d34fb
part-route-3,2026-12-24,xtc_part,final (routed),0.010,0.000,0.131,0.0992,0,507981.2,37726,65.1,ed4a909
top-route-3,2026-12-24,xtc_top,final (final partition views),0.650,0.000,0.091,0 edges,0,686654.2,27552,69.2,1c2fc76
part-place-4,2026-12-24,xtc_part,final (LANES 3; channels 10+6),0.064,0.000,0.148,0 edges,0,427744.8,30327,67.5,8760ca1+
part-route-4,2026-12-24,xtc_part,final (LANES 3; channels 10+8; read registers at pins),0.104,0.000,0.138,0 edges,0,425150.2,30124,63.2,82496f9+
top-route-4,2026-12-25,xtc_top,final (LANES 3; tone slots; outline of the release),0.118,0.000,0.099,0 edges,0,720238.8,35796,65.8,628caf5
part-signoff-4,2026-12-25,xtc_part,sign-off (release build; SIGNOFF PASS),0.204,0.000,0.138,0 edges,0,427920,30620,63.6,ddf0459
top-signoff-3,2026-12-25,xtc_top,sign-off (release build; SIGNOFF OPEN on die area),0.125,0.000,0.093,0 edges,0,714700,34781,65.3,15b2715
release-1.0-part,2026-12-25,xtc_part,sign-off (release 1.0; SIGNOFF PASS),0.204,0.000,0.138,0 edges,0,427923,30620,63.6,fea8d7a
release-1.0-top,2026-12-25,xtc_top,sign-off (release 1.0; SIGNOFF OPEN on die area),0.125,0.000,0.093,0 edges,0,714701,34781,65.3,fea8d7a
top-store-1,2026-12-25,xtc_top,routed (split tone store; release-1.0 partition),0.097,0.000,0.093,0 edges,0,614381,28914,66.2,8e8cbcf
area-1-part,2026-12-25,xtc_part,routed (shared ties; 6 routing rows; side halo 4; south margin none; buf_4 leaves; allowance 0.15),0.097,0.000,0.133,-,0,418823,29783,63.3,8e8cbcf+
area-1-top,2026-12-25,xtc_top,routed (area-1 partition; die 7.032 mm2),0.246,0.000,0.094,0 edges,0,613015,27936,65.9,8e8cbcf+
area-2-part,2026-12-25,xtc_part,routed (allowance 0.14; 1193.28 x 1236.06 um),0.136,0.000,0.135,-,0,420478,29932,64.1,8e8cbcf+
area-3-part,2026-12-25,xtc_part,routed (margins a row; 325 rows),0.014,0.000,0.141,-,0,416978,29799,64.0,731d9f2+
area-3-top,2026-12-25,xtc_top,routed (trimmed start queues; spine 99 rows; die 6.986 mm2),0.161,0.000,0.090,0 edges,0,618139,28761,68.1,731d9f2+
area-4-part,2026-12-25,xtc_part,routed (1192.32 x 1236.06 um),0.049,0.000,0.122,-,0,422131,29899,64.9,3435f7b
area-4-top,2026-12-25,xtc_top,routed (top allowance 0.22; die 6.999 mm2),0.164,0.000,0.095,0 edges,0,604810,27543,65.3,3435f7b
area-5-top,2026-12-25,xtc_top,routed (builder's own leaf buffers at the top; allowance 0.21; spine 100 rows; die 6.990 mm2; not taken),0.178,0.000,0.089,0 edges,0,611387,-,66.7,385bd0a+
release-1.1-part,2026-12-25,xtc_part,sign-off (release 1.1; SIGNOFF PASS),0.085,0.000,0.120,0 edges,0,422131,29899,64.95,385bd0a
release-1.1-top,2026-12-25,xtc_top,sign-off (release 1.1; SIGNOFF PASS),0.199,0.000,0.095,0 edges,0,604810,27543,65.3,385bd0a
util12-base-s2-part,2026-12-25,xtc_part,routed (seed 2; release 1.1 settings),0.097,0.000,0.139,-,0,418644,29827,64.42,1b8be6e
util12-base-s3-part,2026-12-25,xtc_part,routed (seed 3; release 1.1 settings),0.095,0.000,0.139,-,0,418319,29797,64.37,1b8be6e
util12-base-s4-part,2026-12-25,xtc_part,routed (seed 4; release 1.1 settings),0.109,0.000,0.132,-,0,419676,30202,64.57,1b8be6e
util12-h04-s1-part,2026-12-25,xtc_part,routed (seed 1; hold margin after routing 0.04 ns (H)),0.066,0.000,0.085,-,0,416031,29084,64.01,1b8be6e+
util12-h04-s2-part,2026-12-25,xtc_part,routed (seed 2; hold margin after routing 0.04 ns (H)),0.100,0.000,0.107,-,0,412780,29075,63.51,1b8be6e+
util12-h04-s3-part,2026-12-25,xtc_part,routed (seed 3; hold margin after routing 0.04 ns (H)),0.109,0.000,0.107,-,0,412858,29108,63.53,1b8be6e+
util12-h04-s4-part,2026-12-25,xtc_part,routed (seed 4; hold margin after routing 0.04 ns (H)),0.111,0.000,0.097,-,0,413729,29413,63.66,1b8be6e+
util12-g0-s1-part,2026-12-25,xtc_part,routed (seed 1; placer repair left out (G; not taken)),0.131,0.000,0.124,-,0,415470,29267,63.93,1b8be6e+
util12-g0-s2-part,2026-12-25,xtc_part,routed (seed 2; placer repair left out (G; not taken)),-0.093,-0.453,0.097,-,0,421821,29825,64.90,1b8be6e+
util12-g0-s3-part,2026-12-25,xtc_part,routed (seed 3; placer repair left out (G; not taken)),0.233,0.000,0.118,-,0,415117,29158,63.87,1b8be6e+
util12-g0-s4-part,2026-12-25,xtc_part,routed (seed 4; placer repair left out (G; not taken)),0.078,0.000,0.118,-,0,420289,29917,64.67,1b8be6e+
util12-s1-s1-part,2026-12-25,xtc_part,routed (seed 1; spend slack (S)),0.087,0.000,0.135,-,0,418784,29818,64.44,1b8be6e+
util12-s1-s2-part,2026-12-25,xtc_part,routed (seed 2; spend slack (S)),0.070,0.000,0.112,-,0,418569,29904,64.40,1b8be6e+
util12-s1-s3-part,2026-12-25,xtc_part,routed (seed 3; spend slack (S)),0.013,0.000,0.136,-,0,417383,29718,64.22,1b8be6e+
util12-s1-s4-part,2026-12-25,xtc_part,routed (seed 4; spend slack (S)),0.078,0.000,0.125,-,0,416980,29672,64.16,1b8be6e+
util12-pt1-s1-part,2026-12-25,xtc_part,routed (seed 1; scan order by clock net (T1)),0.122,0.000,0.141,-,0,416267,29468,64.05,e26c7fd+
util12-pt1-s2-part,2026-12-25,xtc_part,routed (seed 2; scan order by clock net (T1)),-0.004,-0.004,0.135,-,0,414549,29112,63.79,e26c7fd+
util12-pt1-s3-part,2026-12-25,xtc_part,routed (seed 3; scan order by clock net (T1)),0.002,0.000,0.138,-,0,415875,29427,63.99,e26c7fd+
util12-pt1-s4-part,2026-12-25,xtc_part,routed (seed 4; scan order by clock net (T1)),0.112,0.000,0.120,-,0,414799,29276,63.82,e26c7fd+
util12-hs-s1-part,2026-12-25,xtc_part,routed (seed 1; H + S),0.100,0.000,0.095,-,0,412910,29008,63.53,1b8be6e+
util12-hs-s2-part,2026-12-25,xtc_part,routed (seed 2; H + S),0.105,0.000,0.086,-,0,412660,29138,63.50,1b8be6e+
util12-hs-s3-part,2026-12-25,xtc_part,routed (seed 3; H + S),0.102,0.000,0.080,-,0,411435,28937,63.31,1b8be6e+
util12-hs-s4-part,2026-12-25,xtc_part,routed (seed 4; H + S),0.098,0.000,0.093,-,0,411234,28926,63.28,1b8be6e+
util12-ht1-s1-part,2026-12-25,xtc_part,routed (seed 1; H + T1 (not taken)),0.132,0.000,0.091,-,0,411804,28889,63.36,e26c7fd+
util12-ht1-s2-part,2026-12-25,xtc_part,routed (seed 2; H + T1 (not taken)),0.006,0.000,0.107,-,0,411624,28798,63.34,e26c7fd+
util12-ht1-s3-part,2026-12-25,xtc_part,routed (seed 3; H + T1 (not taken)),0.001,0.000,0.105,-,0,411941,28924,63.38,e26c7fd+
util12-ht1-s4-part,2026-12-25,xtc_part,routed (seed 4; H + T1 (not taken)),0.113,0.000,0.103,-,0,413404,29121,63.61,e26c7fd+
util12-fin-s1-part,2026-12-25,xtc_part,routed (seed 1; H + S + T1 (release 1.2 settings)),0.108,0.000,0.110,-,0,413718,29078,63.66,0e3da82+
util12-fin-s2-part,2026-12-25,xtc_part,routed (seed 2; H + S + T1 (release 1.2 settings)),0.079,0.000,0.094,-,0,413286,29284,63.59,0e3da82+
util12-fin-s3-part,2026-12-25,xtc_part,routed (seed 3; H + S + T1 (release 1.2 settings)),0.101,0.000,0.097,-,0,411230,28912,63.28,0e3da82+
util12-fin-s4-part,2026-12-25,xtc_part,routed (seed 4; H + S + T1 (release 1.2 settings)),0.093,0.000,0.101,-,0,411152,28901,63.26,0e3da82+
util12-base-s2-top,2026-12-25,xtc_top,routed (seed 2; release 1.1 settings and partition),0.105,0.000,0.098,0 edges,0,605670,27794,65.43,1b8be6e
util12-base-s3-top,2026-12-25,xtc_top,detailed route not started (axi_clk hold -0.221 ns at global route) (seed 3; release 1.1 settings and partition),-,-,-,0 edges,-,-,-,-,1b8be6e
util12-base-s4-top,2026-12-25,xtc_top,global route stopped (4 congested gcell edges at the north channel's mouth) (seed 4; release 1.1 settings and partition),-,-,-,4 edges,-,-,-,-,1b8be6e
util12-t1-s1-top,2026-12-25,xtc_top,routed (seed 1; scan order by clock net (T1) on the release 1.1 partition),0.339,0.000,0.094,0 edges,0,599249,27079,64.74,92a2a8e
util12-t1-s2-top,2026-12-25,xtc_top,routed (seed 2; scan order by clock net (T1) on the release 1.1 partition),0.100,0.000,0.101,0 edges,0,601459,27313,64.98,92a2a8e
util12-t1-s3-top,2026-12-25,xtc_top,routed (seed 3; scan order by clock net (T1) on the release 1.1 partition),0.112,0.000,0.089,0 edges,0,603137,27458,65.16,92a2a8e
util12-t1-s4-top,2026-12-25,xtc_top,routed (seed 4; scan order by clock net (T1) on the release 1.1 partition),0.185,0.000,0.105,0 edges,0,605075,27907,65.37,92a2a8e
util12-tl-s1-top,2026-12-25,xtc_top,routed (seed 1; T1 + builder leaf buffers (not taken)),0.120,0.000,0.101,0 edges,0,610058,27943,65.91,92a2a8e+
util12-tl-s2-top,2026-12-25,xtc_top,routed (seed 2; T1 + builder leaf buffers (not taken)),0.316,0.000,0.087,0 edges,0,596000,27387,64.39,92a2a8e+
util12-tl-s3-top,2026-12-25,xtc_top,routed (seed 3; T1 + builder leaf buffers (not taken)),0.106,0.000,0.092,0 edges,0,599445,27736,64.76,92a2a8e+
util12-tl-s4-top,2026-12-25,xtc_top,routed (seed 4; T1 + builder leaf buffers (not taken)),0.099,0.000,0.092,0 edges,0,606645,28021,65.54,92a2a8e+
util12-ca-s1-top,2026-12-25,xtc_top,routed (seed 1; release 1.2 partition + T1),0.159,0.000,0.092,0 edges,0,618221,28768,66.79,7643e34
util12-ca-s2-top,2026-12-25,xtc_top,global route stopped (18 congested gcell edges at the north channel's mouth) (seed 2; release 1.2 partition + T1),-,-,-,18 edges,-,-,-,-,7643e34
util12-ca-s3-top,2026-12-25,xtc_top,routed (seed 3; release 1.2 partition + T1),0.117,0.000,0.110,0 edges,0,606933,27948,65.57,7643e34
util12-ca-s4-top,2026-12-25,xtc_top,routed (seed 4; release 1.2 partition + T1),0.313,0.000,0.103,0 edges,0,600893,27294,64.92,7643e34
util12-ck-s1-top,2026-12-25,xtc_top,routed (seed 1; ca + output port buffers at drivers (K)),0.111,0.000,0.083,0 edges,0,609506,27789,65.85,16c2ba2
util12-ck-s2-top,2026-12-25,xtc_top,routed (seed 2; ca + output port buffers at drivers (K)),0.118,0.000,0.104,0 edges,0,599950,27303,64.82,16c2ba2
util12-ck-s3-top,2026-12-25,xtc_top,routed (seed 3; ca + output port buffers at drivers (K)),0.101,0.000,0.115,0 edges,0,603168,27699,65.16,16c2ba2
util12-ck-s4-top,2026-12-25,xtc_top,routed (seed 4; ca + output port buffers at drivers (K)),0.098,0.000,0.106,0 edges,0,607488,27824,65.63,16c2ba2
util12-fin-s1-top,2026-12-25,xtc_top,routed (seed 1; release 1.2 settings: T1 and K and no blanket diodes at 101 rows),0.108,0.000,0.085,0 edges,0,600062,25992,64.83,0e3da82+
util12-fin-s2-top,2026-12-25,xtc_top,routed (seed 2; release 1.2 settings: T1 and K and no blanket diodes at 101 rows),0.150,0.000,0.085,0 edges,0,586869,25121,63.40,0e3da82+
util12-fin-s3-top,2026-12-25,xtc_top,routed (seed 3; release 1.2 settings: T1 and K and no blanket diodes at 101 rows),0.102,0.000,0.117,0 edges,0,593804,25451,64.15,0e3da82+
util12-fin-s4-top,2026-12-25,xtc_top,routed (seed 4; release 1.2 settings: T1 and K and no blanket diodes at 101 rows),0.111,0.000,0.097,0 edges,0,595388,25759,64.32,0e3da82+
util12-r100-s1-top,2026-12-25,xtc_top,routed (seed 1; fin at 100 spine rows (not taken)),0.134,0.000,0.098,0 edges,0,598211,26128,65.27,0e3da82+
util12-r100-s2-top,2026-12-25,xtc_top,global route stopped (14 congested gcell edges at the north channel's mouth) (seed 2; fin at 100 spine rows (not taken)),-,-,-,14 edges,-,-,-,-,0e3da82+
util12-r100-s3-top,2026-12-25,xtc_top,routed (seed 3; fin at 100 spine rows (not taken)),0.113,0.000,0.088,0 edges,0,600167,26404,65.49,0e3da82+
util12-r100-s4-top,2026-12-25,xtc_top,routed (seed 4; fin at 100 spine rows (not taken)),0.123,0.000,0.105,0 edges,0,601526,26668,65.64,0e3da82+
util12-h04-s1-top,2026-12-25,xtc_top,routed (seed 1; partition of H; release 1.1 top settings),0.035,0.000,0.084,0 edges,0,644827,31421,69.66,1b8be6e+
util12-h04-s2-top,2026-12-25,xtc_top,routed (seed 2; partition of H; release 1.1 top settings),0.101,0.000,0.099,0 edges,0,619897,28733,66.97,1b8be6e+
util12-s1-s1-top,2026-12-25,xtc_top,global route stopped (7 congested gcell edges at the north channel's mouth) (seed 1; partition of S; release 1.1 top settings),-,-,-,7 edges,-,-,-,-,1b8be6e+
release-1.2-first-part,2026-12-25,xtc_part,sign-off (first release build of bf9c469; SIGNOFF PASS),-,-,-,0 edges,0,413718,-,63.66,bf9c469
release-1.2-first-top,2026-12-25,xtc_top,routed; stopped in flat timing (slow hold -0.001 ns at tone_in_sos),0.108,0.000,0.085,0 edges,0,600062,-,64.83,bf9c469
util12-hm-s1-top,2026-12-25,xtc_top,routed (seed 1; fin with the top's hold margin after routing 0.12 ns),0.105,0.000,0.125,0 edges,0,604720,26539,65.33,0e3da82+
util12-hm-s2-top,2026-12-25,xtc_top,routed (seed 2; fin with the top's hold margin after routing 0.12 ns),0.150,0.000,0.127,0 edges,0,591750,25660,63.93,0e3da82+
util12-hm-s3-top,2026-12-25,xtc_top,routed (seed 3; fin with the top's hold margin after routing 0.12 ns),0.110,0.000,0.143,0 edges,0,596687,25797,64.46,0e3da82+
util12-hm-s4-top,2026-12-25,xtc_top,routed (seed 4; fin with the top's hold margin after routing 0.12 ns),0.115,0.000,0.124,0 edges,0,600630,26426,64.89,0e3da82+
release-1.2-part,2026-12-25,xtc_part,sign-off (release 1.2; SIGNOFF PASS),0.132,0.000,0.109,0 edges,0,413718,29078,63.66,97bc85d
release-1.2-top,2026-12-25,xtc_top,sign-off (release 1.2; SIGNOFF PASS),0.130,0.000,0.124,0 edges,0,604720,26539,65.33,97bc85d
spares13-p10-s1-part,2026-12-25,xtc_part,routed (seed 1; 10 spare clusters and 2 spare flops),0.048,0.000,0.072,0 edges,0,412749,29049,63.51,b6fae8c+
spares13-p10-s2-part,2026-12-25,xtc_part,routed (seed 2; 10 spare clusters and 2 spare flops),0.042,0.000,0.099,0 edges,0,411965,-,63.39,b6fae8c+
spares13-p10-s3-part,2026-12-25,xtc_part,routed (seed 3; 10 spare clusters and 2 spare flops),0.102,0.000,0.110,0 edges,0,411651,-,63.34,b6fae8c+
spares13-p10-s4-part,2026-12-25,xtc_part,routed (seed 4; 10 spare clusters and 2 spare flops),0.073,0.000,0.095,0 edges,0,411413,-,63.30,b6fae8c+
spares13-p11-s4-part,2026-12-25,xtc_part,routed (seed 4; 11 spare clusters and 2 spare flops),0.110,0.000,0.079,0 edges,0,416274,-,64.05,b6fae8c+
spares13-p9-s1-part,2026-12-25,xtc_part,routed (seed 1; 9 spare clusters and 2 spare flops),0.098,0.000,0.111,0 edges,0,415156,-,63.88,b6fae8c+
spares13-p9-s2-part,2026-12-25,xtc_part,routed (seed 2; 9 spare clusters and 2 spare flops),0.110,0.000,0.090,0 edges,0,412758,-,63.51,b6fae8c+
spares13-p9-s3-part,2026-12-25,xtc_part,routed (seed 3; 9 spare clusters and 2 spare flops),0.102,0.000,0.094,0 edges,0,411713,-,63.35,b6fae8c+
spares13-p9-s4-part,2026-12-25,xtc_part,routed (seed 4; 9 spare clusters and 2 spare flops),0.088,0.000,0.104,0 edges,0,415196,-,63.89,b6fae8c+
spares13-t12-s1-top,2026-12-25,xtc_top,routed (seed 1; 12 spare clusters 6 by 2 and 4 spare flops),0.139,0.000,0.154,0 edges,0,596992,26196,64.50,b6fae8c+
spares13-t12-s2-top,2026-12-25,xtc_top,routed (seed 2; 12 spare clusters 6 by 2 and 4 spare flops),0.100,0.000,0.129,0 edges,0,597516,26204,64.55,b6fae8c+
spares13-t12-s3-top,2026-12-25,xtc_top,routed (seed 3; 12 spare clusters 6 by 2 and 4 spare flops),0.113,0.000,0.127,0 edges,0,597306,26261,64.53,b6fae8c+
spares13-t12-s4-top,2026-12-25,xtc_top,routed (seed 4; 12 spare clusters 6 by 2 and 4 spare flops),0.126,0.000,0.135,0 edges,0,598033,26093,64.61,b6fae8c+
spares13-t16-s1-top,2026-12-25,xtc_top,routed (seed 1; 16 spare clusters 8 by 2 and 4 spare flops),0.112,0.000,0.132,0 edges,0,603832,26480,65.24,b6fae8c+
spares13-t16-s2-top,2026-12-25,xtc_top,routed (seed 2; 16 spare clusters 8 by 2 and 4 spare flops),0.099,0.000,0.151,0 edges,0,605540,27190,65.42,b6fae8c+
spares13-t16-s3-top,2026-12-25,xtc_top,routed (seed 3; 16 spare clusters 8 by 2 and 4 spare flops),0.179,0.000,0.155,0 edges,0,602401,26128,65.08,b6fae8c+
spares13-t16-s4-top,2026-12-25,xtc_top,routed (seed 4; 16 spare clusters 8 by 2 and 4 spare flops),0.122,0.000,0.120,0 edges,0,598531,25842,64.66,b6fae8c+
spares13-t20-s1-top,2026-12-25,xtc_top,global route (seed 1; 20 spare clusters 10 by 2 and 4 spare flops; overflow in the north channel's mouth),-,-,-,13 edges,-,-,-,-,b6fae8c+
spares13-t20-s2-top,2026-12-25,xtc_top,routed (seed 2; 20 spare clusters 10 by 2 and 4 spare flops),0.162,0.000,0.145,0 edges,0,599269,25998,64.74,b6fae8c+
spares13-t20-s3-top,2026-12-25,xtc_top,routed (seed 3; 20 spare clusters 10 by 2 and 4 spare flops),0.118,0.000,0.143,0 edges,0,607483,26553,65.63,b6fae8c+
spares13-t20-s4-top,2026-12-25,xtc_top,routed (seed 4; 20 spare clusters 10 by 2 and 4 spare flops),0.096,0.000,0.124,0 edges,0,598364,26171,64.64,b6fae8c+
release-1.3-part,2026-12-26,xtc_part,sign-off (release 1.3 with spares; SIGNOFF PASS),0.083,0.000,0.076,0 edges,0,412749,29049,63.51,33ce2f1
release-1.3-top,2026-12-26,xtc_top,sign-off (release 1.3 base layers with spares; SIGNOFF PASS),0.148,0.000,0.147,0 edges,0,603832,26480,65.24,33ce2f1
release-1.3-top-id_rev2,2026-12-26,xtc_top,sign-off (release 1.3 first metal revision; SIGNOFF PASS with frozen),0.148,0.000,0.146,0 edges,0,603832,26480,65.24,33ce2f1
release-1.4-part,2026-12-26,xtc_part,sign-off (release 1.4 base layers; SIGNOFF PASS),0.083,0.000,0.076,0 edges,0,412749,29049,63.51,0add67e
release-1.4-part-id_rev3,2026-12-26,xtc_part,sign-off (release 1.4 second metal revision; SIGNOFF PASS with frozen),0.083,0.000,0.076,0 edges,0,412749,29049,63.51,0add67e
release-1.4-top,2026-12-26,xtc_top,sign-off (release 1.4 base layers; SIGNOFF PASS),0.148,0.000,0.147,0 edges,0,603832,26480,65.24,0add67e
release-1.4-top-id_rev2,2026-12-26,xtc_top,sign-off (release 1.4 first metal revision; SIGNOFF PASS with frozen),0.148,0.000,0.146,0 edges,0,603832,26480,65.24,0add67e
release-1.4-top-id_rev3,2026-12-26,xtc_top,sign-off (release 1.4 second metal revision; SIGNOFF PASS with frozen),0.148,0.000,0.146,0 edges,0,603832,26480,65.24,0add67e
part-cts-1-flow14-s1,2026-12-26,xtc_part,routed (seed 1; release 1.4 clock tree settings on the new RTL),0.102,0.000,0.085,0 edges,0,420990,29794,64.78,108be10
part-cts-1-flow14-s2,2026-12-26,xtc_part,routed (seed 2; release 1.4 clock tree settings on the new RTL),0.126,0.000,0.034,0 edges,0,416615,29370,64.10,108be10
part-cts-1-flow14-s3,2026-12-26,xtc_part,routed (seed 3; release 1.4 clock tree settings on the new RTL),0.032,0.000,0.111,0 edges,0,433787,31000,66.75,108be10
part-cts-1-c200-s1,2026-12-26,xtc_part,routed (seed 1; gates at their flops' median; clusters up to 200 um; tree without timing),0.101,0.000,0.098,0 edges,0,414661,29261,63.80,108be10+
part-cts-1-c200-s2,2026-12-26,xtc_part,routed (seed 2; gates at their flops' median; clusters up to 200 um; tree without timing),0.112,0.000,0.107,0 edges,0,415360,29275,63.91,108be10+
part-cts-1-c200-s3,2026-12-26,xtc_part,routed (seed 3; gates at their flops' median; clusters up to 200 um; tree without timing),0.079,0.000,0.087,0 edges,0,421712,29841,64.89,108be10+
part-cts-1-s1,2026-12-26,xtc_part,routed (seed 1; gates at their flops' median; clusters up to 250 um; tree without timing),0.103,0.000,0.098,0 edges,0,412411,29086,63.46,108be10+
part-cts-1-s2,2026-12-26,xtc_part,routed (seed 2; gates at their flops' median; clusters up to 250 um; tree without timing),0.096,0.000,0.109,0 edges,0,417486,29460,64.24,108be10+
part-cts-1-s3,2026-12-26,xtc_part,routed (seed 3; gates at their flops' median; clusters up to 250 um; tree without timing),0.042,0.000,0.089,0 edges,0,416525,29276,64.09,108be10+
part-cts-1-part,2026-12-26,xtc_part,sign-off subset (power electrical clocks slack; PARTIAL with 4 passed; 18.41 mW),0.145,0.000,0.085,0 edges,0,412411,29086,63.46,108be10+
part-area-1-base-s1,2026-12-26,xtc_part,routed (seed 1; flow of 1fbcd47),0.102,0.000,0.093,0 edges,0,416528,29409,64.09,1fbcd47
part-area-1-base-s2,2026-12-26,xtc_part,routed (seed 2; flow of 1fbcd47),0.111,0.000,0.096,0 edges,0,421554,29762,64.86,1fbcd47
part-area-1-base-s3,2026-12-26,xtc_part,routed (seed 3; flow of 1fbcd47),0.081,0.000,0.108,0 edges,0,416584,29602,64.10,1fbcd47
part-area-1-base-s4,2026-12-26,xtc_part,routed (seed 4; flow of 1fbcd47),0.078,0.000,0.111,0 edges,0,419994,29869,64.62,1fbcd47
part-area-1-s1,2026-12-26,xtc_part,routed (seed 1; SRAM clock pins 0.1 ns ahead of their launching registers; other sinks slowed by 0.02 ns at most),0.112,0.000,0.101,0 edges,0,411223,28763,63.27,1fbcd47+
part-area-1-s2,2026-12-26,xtc_part,routed (seed 2; SRAM clock pins 0.1 ns ahead of their launching registers; other sinks slowed by 0.02 ns at most),0.115,0.000,0.098,0 edges,0,411702,28789,63.35,1fbcd47+
part-area-1-s3,2026-12-26,xtc_part,routed (seed 3; SRAM clock pins 0.1 ns ahead of their launching registers; other sinks slowed by 0.02 ns at most),0.104,0.000,0.099,0 edges,0,411780,28955,63.36,1fbcd47+
part-area-1-s4,2026-12-26,xtc_part,routed (seed 4; SRAM clock pins 0.1 ns ahead of their launching registers; other sinks slowed by 0.02 ns at most),0.098,0.000,0.091,0 edges,0,408826,28701,62.91,1fbcd47+
part-area-1-a-s1,2026-12-26,xtc_part,routed (seed 1; candidate A; SRAM clock pins 0.1 ns ahead of their launching registers; no bound on other sinks),0.111,0.000,0.115,0 edges,0,411470,28949,63.31,1fbcd47+
part-area-1-a-s2,2026-12-26,xtc_part,routed (seed 2; candidate A; SRAM clock pins 0.1 ns ahead of their launching registers; no bound on other sinks),0.112,0.000,0.099,0 edges,0,411647,28863,63.34,1fbcd47+
part-area-1-a-s3,2026-12-26,xtc_part,routed (seed 3; candidate A; SRAM clock pins 0.1 ns ahead of their launching registers; no bound on other sinks),0.105,0.000,0.096,0 edges,0,413656,29060,63.65,1fbcd47+
part-area-1-a-s4,2026-12-26,xtc_part,routed (seed 4; candidate A; SRAM clock pins 0.1 ns ahead of their launching registers; no bound on other sinks),0.098,0.000,0.091,0 edges,0,408826,28701,62.91,1fbcd47+
part-area-1-b-s1,2026-12-26,xtc_part,routed (seed 1; candidate B; A with the input register gates lifted to the mean arrival; not kept),0.138,0.000,0.102,0 edges,0,409477,28819,63.01,1fbcd47+
part-area-1-b-s2,2026-12-26,xtc_part,routed (seed 2; candidate B; A with the input register gates lifted to the mean arrival; not kept),0.023,0.000,0.093,0 edges,0,412086,29054,63.41,1fbcd47+
part-area-1-b-s3,2026-12-26,xtc_part,routed (seed 3; candidate B; A with the input register gates lifted to the mean arrival; not kept),0.103,0.000,0.111,0 edges,0,410557,28964,63.17,1fbcd47+
part-area-1-b-s4,2026-12-26,xtc_part,routed (seed 4; candidate B; A with the input register gates lifted to the mean arrival; not kept),0.101,0.000,0.109,0 edges,0,410025,28918,63.09,1fbcd47+
part-area-1-a-part,2026-12-26,xtc_part,sign-off subset (candidate A; power electrical clocks slack; PARTIAL with 4 passed; 18.47 mW),0.202,0.000,0.106,0 edges,0,411470,28949,63.31,1fbcd47+
part-area-1-part,2026-12-26,xtc_part,sign-off subset (power electrical clocks slack; PARTIAL with 4 passed; 18.48 mW),0.163,0.000,0.089,0 edges,0,411223,28763,63.27,1fbcd47+
release-1.5-64df443-part,2026-12-26,xtc_part,sign-off (release run at 64df443 base layers; SIGNOFF PASS),0.163,0.000,0.089,0 edges,0,411223,28763,63.27,64df443
release-1.5-64df443-part-id_rev3,2026-12-26,xtc_part,sign-off (release run at 64df443 second metal revision; SIGNOFF PASS with frozen),0.159,0.000,0.089,0 edges,0,411223,28763,63.27,64df443
release-1.5-64df443-top,2026-12-26,xtc_top,sign-off (release run at 64df443 base layers; SIGNOFF PASS),0.142,0.000,0.149,0 edges,0,602589,26875,65.10,64df443
release-1.5-64df443-top-id_rev2,2026-12-26,xtc_top,sign-off (release run at 64df443 first metal revision; SIGNOFF PASS with frozen),0.142,0.000,0.149,0 edges,0,602589,26875,65.10,64df443
release-1.5-64df443-top-id_rev3,2026-12-26,xtc_top,sign-off (release run at 64df443 second metal revision; SIGNOFF FAIL on slack),-0.110,-0.110,0.149,0 edges,0,602589,26875,65.10,64df443
release-1.5-part,2026-12-26,xtc_part,sign-off (release 1.5 base layers; SIGNOFF PASS),0.163,0.000,0.089,0 edges,0,411223,28763,63.27,08e6ca2
release-1.5-part-id_rev3,2026-12-26,xtc_part,sign-off (release 1.5 second metal revision; SIGNOFF PASS with frozen),0.163,0.000,0.090,0 edges,0,411223,28763,63.27,08e6ca2
release-1.5-top,2026-12-26,xtc_top,sign-off (release 1.5 base layers; SIGNOFF PASS),0.142,0.000,0.149,0 edges,0,602589,26875,65.10,08e6ca2
release-1.5-top-id_rev2,2026-12-26,xtc_top,sign-off (release 1.5 first metal revision; SIGNOFF PASS with frozen),0.142,0.000,0.149,0 edges,0,602589,26875,65.10,08e6ca2
release-1.5-top-id_rev3,2026-12-26,xtc_top,sign-off (release 1.5 second metal revision; SIGNOFF PASS with frozen),0.102,0.000,0.149,0 edges,0,602589,26875,65.10,08e6ca2
part-rules-1,2026-12-27,xtc_part,final (rules of items 1 and 2; 6 threads),0.106,0.000,-,0 edges,0,-,-,66.14,429d8d7
part-rules-2,2026-12-27,xtc_part,final (error data unregistered; 6 threads),0.119,0.000,-,0 edges,0,-,-,63.61,429d8d7+
part-rules-3,2026-12-27,xtc_part,final (all four rules and the queue; 6 threads),-0.078,-0.078,-,0 edges,0,-,-,64.91,84a25d4
part-rules-4,2026-12-27,xtc_part,final (unpaired flags in the capture memory; 6 threads),0.100,0.000,0.110,0 edges,0,-,-,61.64,de6156d
release-1.6-part,2026-12-27,xtc_part,sign-off (release 1.6 base layers; SIGNOFF PASS),0.126,0.000,0.118,0 edges,0,400592,28377,61.64,4c49908
release-1.6-top,2026-12-27,xtc_top,sign-off (release 1.6 base layers; SIGNOFF FAIL on mutants alone),0.150,0.000,0.149,0 edges,0,603517,26667,65.20,4c49908
release-1.6-part-2,2026-12-27,xtc_part,sign-off (release 1.6 second run; SIGNOFF PASS),0.126,0.000,0.118,0 edges,0,400592,28377,61.64,54d9358
release-1.6-top-2,2026-12-27,xtc_top,sign-off (release 1.6 second run; SIGNOFF PASS),0.150,0.000,0.149,0 edges,0,603517,26667,65.20,54d9358
release-1.7-part,2026-12-27,xtc_part,sign-off (release 1.7; SIGNOFF PASS),0.126,0.000,0.118,0 edges,0,400592,28377,61.64,7433c0c
release-1.7-top,2026-12-27,xtc_top,sign-off (release 1.7 new top base layers; SIGNOFF PASS),0.133,0.000,0.147,0 edges,0,606336,27160,65.5,7433c0c
