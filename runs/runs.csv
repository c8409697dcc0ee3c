run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1,synthesis,0.025,0.000,,,,1828858
place-1,placement,0.219,0.000,,,,1997366
place-2,placement,0.101,0.000,,,,1997621
place-3,placement,0.218,0.000,,,,1998806
place-4,placement,0.206,0.000,,,,1999532
place-5,placement,0.216,0.000,,,,1998785
place-6,placement,0.243,0.000,,,,1994983
place-7,placement,-4.846,-4.846,,,,2003631
place-8,placement,0.247,0.000,,,,2008782
route-1,cts,-1.834,,0.100,,,
route-2,cts,0.057,0.000,0.100,,,2057649
route-2,global_route,0.308,0.000,0.028,0,,2057845
route-2,detail_route,,,,,0,
route-2,final,0.318,0.000,-0.007,,0,2057845
route-3,cts,0.057,0.000,0.100,,,2057649
route-3,global_route,0.309,0.000,0.180,0,,2075252
route-3,detail_route,,,,,0,
route-3,final,0.319,0.000,0.059,,0,2075252
route-4,cts,-6.604,-6.600,0.100,,,2056189
route-4,global_route,-6.314,-6.310,0.180,0,,2075296
route-4,detail_route,,,,,0,
route-4,final,-6.300,-6.300,0.092,,0,2075361
route-5,cts,0.011,0.000,0.100,,,2073899
route-5,global_route,0.011,0.000,0.165,0,,2092729
route-5,detail_route,,,,,0,
route-5,final,-0.034,-0.030,0.108,,0,2092772
route-6,final,0.260,0.000,0.131,0,0,2086489
signoff-1,signoff,0.277,0.000,0.113,0,579,3156700
route-7,final,0.305,0.000,0.080,0,0,2087957
signoff-2,signoff,0.320,0.000,0.070,0,0,3156740
signoff-3,signoff,0.320,0.000,0.070,0,0,3156740
signoff-4,signoff,0.320,0.000,0.070,0,63,3156740
signoff-5,signoff,0.320,0.000,0.071,0,0,3156740
release-1.0,signoff,0.320,0.000,0.071,0,0,3156740
eco-1,eco,0.270,0.000,0.114,0,0,2088574
eco-signoff-1,signoff,0.320,0.000,0.071,0,41,3156740
signoff-6,signoff,0.320,0.000,0.071,0,0,3156740
release-1.1,signoff,0.320,0.000,0.071,0,0,3156740
power-2-layout-3,final,0.238,0.000,0.136,0,0,2124410
power-2-layout-6,final,0.193,0.000,0.138,0,0,
power-2-layout-7,final,0.237,0.000,0.124,0,0,2109771
power-2-record,signoff,0.200,0.000,0.054,0,,3156740
signoff-7-1.2,signoff,0.200,0.000,0.054,0,0,3156740
release-1.2,signoff,0.200,0.000,0.054,0,0,3156740
views-1,handoff,0.200,0.000,0.054,0,,
signoff-8-1.0,signoff,0.320,0.000,0.071,0,0,3156740
signoff-8-1.1,signoff,0.320,0.000,0.071,0,0,3156740
signoff-8-1.2,signoff,0.200,0.000,0.054,0,0,3156740
release-1.2-3c998c9,signoff,0.200,0.000,0.054,0,0,3156740
synth-s3,synthesis,0.003,0.000,,,,1273443
place-s3-1,placement,0.250,0.000,,,,1393804
route-s3-1,cts,0.307,0.000,0.100,,,
route-s3-1,global_route,0.314,0.000,0.180,0,,1453108
route-s3-1,final,0.249,0.000,0.140,0,0,1453130
signoff-s3-1,signoff,0.225,0.000,0.074,0,0,2196309
release-s3-ed4597b,signoff,0.225,0.000,0.074,0,0,2196309
signoff-9-1.0,signoff,0.320,0.000,0.071,0,0,3156740
signoff-9-1.1,signoff,0.320,0.000,0.071,0,0,3156740
signoff-9-1.2,signoff,0.200,0.000,0.054,0,0,3156740
signoff-9-s3,signoff,0.225,0.000,0.074,0,0,2196309
release-s3-440a559,signoff,0.225,0.000,0.074,0,0,2196309
synth-1.3-1,synthesis,0.12,0.000,,,,1830370
place-1.3-1,placement,0.29,0.000,,,,2006717
route-1.3-1,cts,0.244,0.000,0.100,,,
route-1.3-1,global_route,0.375,0.000,0.180,0,,2107503
route-1.3-1,final,0.305,0.000,0.109,0,0,2107541
signoff-1.3-1,signoff,0.276,0.000,0.058,0,0,3156740
release-1.3-ff508d8,signoff,0.276,0.000,0.058,0,0,3156740
signoff-10-1.0,signoff,0.320,0.000,0.071,0,0,3156740
signoff-10-1.1,signoff,0.320,0.000,0.071,0,0,3156740
signoff-10-1.2,signoff,0.200,0.000,0.054,0,0,3156740
signoff-10-s3,signoff,0.225,0.000,0.074,0,0,2196309
signoff-10-1.3,signoff,0.276,0.000,0.058,0,0,3156740
route-s3.1-1,cts,0.216,0.000,0.100,,,
route-s3.1-1,global_route,0.236,0.000,0.180,0,,1452979
route-s3.1-1,final,0.163,0.000,0.125,0,0,1453044
signoff-s3.1-1,signoff,0.132,0.000,0.072,0,0,2196309
eco-1.4-1,final,0.306,0.000,0.110,0,0,2107541
signoff-1.4-1,signoff,0.284,0.000,0.063,0,0,3156740
signoff-11-1.4,signoff,0.284,0.000,0.063,0,0,3156740
signoff-11-s3.1,signoff,0.132,0.000,0.072,0,0,2196309
v1_5-1,signoff,0.284,0.000,0.063,0,0,3156740
signoff-12-1.5,signoff,0.284,0.000,0.063,0,0,3156740
signoff-12-1.4,signoff,0.284,0.000,0.063,0,0,3156740
