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
