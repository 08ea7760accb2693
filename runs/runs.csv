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
