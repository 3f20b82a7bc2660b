run,level,stage,wns_ps,tns_ns,hold_ps,gpl_overflow,grt_overflow,drc,cells,cell_area_um2,utilization_pct,change
001,slc_bank,floorplan,,,,,,,5676,,51.58,macro grid without straps of its own; every macro reaches the core's M5 straps
002,slc_bank,place,-902.3,-9397.4,16.2,0.0989,,,131334,18981.7,64.23,first real netlist in a 337.7 um partition
003,slc_bank,place,-955.7,-10050.7,16.1,0.0995,,,127887,18687.9,61.64,partition 350.2 um wide from the growth of 002; own lane in the middle band
004,slc_bank,place,-840.6,-8716.5,15.5,,,,127080,18553.3,61.48,soft macro keep-out of 4 um in place of 10 um
005,slc_top,place,-1253.3,-5766.3,28.3,,,,66492,12125.5,92.26,first real top netlist in the plan's 52 um; partition abstract from the port stub
006,slc_top,place,-4346.2,-1961.6,37.6,,,,71526,12391.0,91.51,top logic 71.6 um wide with soft blockages east of it; abstract of 004
007,slc_bank,place,-815.2,-3707.5,-1.2,0.0996,,,138531,19738.6,62.90,output slew and input load limits at the partition ports
008,slc_top,place,-1461.0,-1783.3,38.0,0.1092,,,65711,11280.4,91.22,abstract of 007
009,slc_bank,place,-367.5,-1670.7,18.9,0.0996,,,,,,setup repair after placement on 007 (17 s)
010,slc_bank,place,-296.7,-972.1,18.8,0.0953,,,125644,18874.4,61.87,setup repair after placement is part of the place stage
011,slc_top,place,-1063.6,-476.1,37.9,0.1181,,,65375,11213.5,91.20,setup repair after placement; abstract of 010
012,slc_bank,place,-337.8,-1733.7,18.7,,387570,,132327,19615.5,62.76,global route probe: M6 at 102% of capacity and total overflow 387570
013,slc_bank,place,-352.2,-1216.3,18.7,0.0991,352115,,133225,19917.1,63.12,M6 straps 0.16 um wide in place of 0.288 um: M6 at 100% and overflow 352115
014,slc_bank,place,-334.9,-1096.6,18.8,0.0993,350166,,138185,20303.2,63.58,tag channel 30 um in place of 14 um: the tag hot spot is gone; M6 at 99.7%
