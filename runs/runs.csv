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
