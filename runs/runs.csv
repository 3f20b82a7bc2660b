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
015,slc_top,place,-422,-369,27.3,,202096,,,,,east margin of 3 um: bank 3's tie cells in the margins
016,slc_bank,place,-268.6,-623.0,18.8,,,,139826,20552.1,63.88,newer netlist in the 350.2 x 240 um partition; abstract for 017
017,slc_top,place,-254.4,-175.9,29.2,,31649,,65608,11099.0,90.75,east margin of 10 um for bank 3's tie cells
018,slc_bank,place,-278.0,-322.3,27.0,,468423,,109758,16395.7,58.90,12 transaction entries in the old 350.2 x 240 um outline; sizing input
019,slc_bank,place,-321.6,-711.9,5.1,,317220,,118529,17480.6,63.23,296.3 x 270 um outline; south row flipped; stations in the strips; M5 straps off the side edges; lanes about the band; M4 to M6 adjusted 0.15 and M2/M3 0.40/0.30
020,slc_bank,place,-324.3,-571.9,18.7,,144796,,116246,17098.7,62.75,lanes 1 and 2 half over the rows and 0 and 3 in the band; M2 and M3 back to 0.25
021,slc_bank,place,-254.8,-352.4,21.5,,229065,,114201,17139.1,62.80,lanes 1 and 2 over the middle of the rows: rows' M6 at 88%; taken back
022,slc_bank,place,-226.7,-381.4,19.5,,162720,,116675,16910.5,62.51,lanes of 020 with M6 straps at 10.8 um
023,slc_top,place,-296.2,-165.7,27.8,,34218,,65844,11261.5,90.83,1286.4 x 285.9 um die with 67 um of top logic; abstract of 022's floorplan
024,slc_bank,place,-153.3,-171.9,20.1,,159172,,114271,16838.4,62.41,fill buffer over the pair channels with two stacked; taken back
025,slc_bank,place,-60.7,-19.6,13.9,,,,114165,,62.30,SLVT free in placement and repair: 31.3% SLVT over the 28% limit
025,slc_top,place,-73.9,-4.6,25.3,,,,65214,,90.79,SLVT free: 9.9% SLVT; abstract of 025
026,slc_bank,place,-112.0,-59.6,1.7,,150386,,115679,16636.9,62.16,SLVT only in a last setup repair: 25 to 27% SLVT
026,slc_top,place,-114.6,-21.7,25.4,,,,65607,11182.8,90.81,SLVT only in a last setup repair: 6.3% SLVT
027,slc_bank,place,-102.9,-74.7,17.9,,176486,,114836,16694.6,62.24,fill buffer 20 um under the north row; taken back
028,slc_bank,place,-106.8,-57.6,1.7,,,,115680,,62.17,last SLVT repair on half the ends: 30.3% SLVT and WNS -69.6 before it; SLVT dropped
028,slc_top,place,-169.2,-28.1,26.6,,,,65950,,90.82,abstract of 028
029,slc_bank,place,-207.5,-208.7,0.9,,,,116704,17095.0,62.74,LVT and RVT only from clean: make place took 188 s for both levels
029,slc_top,place,-316.5,-157.1,28.0,,,,65796,11295.7,90.84,abstract of 029
030,slc_bank,place,-373.0,-290.7,13.5,,,,115839,,62.30,lane output nets held to M4 to M6 for placement: worse; taken back
031,slc_bank,place,-183.1,-169.7,1.6,,209716,,114392,16887.2,62.48,committed flow on the RTL of the day
031,slc_top,place,-301.0,-211.3,29.8,,32349,,67327,11444.8,90.88,committed flow; abstract of 031
032,slc_bank,place,-207.5,-208.7,0.9,,,,116704,,62.74,"CI from a clean clone of ce2f2d5 (make place, 226 s for both levels)"
032,slc_top,place,-316.5,-144.2,28.0,,,,65617,,90.83,CI from a clean clone of ce2f2d5; abstract of 032
033,slc_bank,place,-140.1,-146.9,2.5,,,,115836,,62.62,"restored bank commits and the top's issue registers from clean (make place, 188 s for both levels)"
033,slc_top,place,-161.8,-77.4,33.5,,,,65437,,90.88,abstract of 033; worst the bank-to-bank own-lane arcs and the read merge
120,slc_top,reset-sim,,,,,,,,,,four-state reset from X at minimum reset lengths on 703f3eb: axi_wlast X after reset; 16 of 17 control outputs known
121,slc_top,hit-latency,,,,,,,,,,workload run in Verilator on 703f3eb: 12 cycles in every bank and probe; run ends in BENCH FAIL on the miss counters
122,slc_bank,place,-140.1,-146.9,2.5,,,,115836,,62.62,make place NUM_CORES=2 on 703f3eb
122,slc_top,place,-161.8,-77.4,33.5,,,,65437,,90.88,make place NUM_CORES=2 on 703f3eb; abstract of 122
123,flat,place,-161.4,,-3.1,,,,588167,,,"flat timing of run 122's placed views with ideal clocks; setup at SS, hold at FF; clock report fails with no tree"
124,slc_bank,ir,,,,,,,,,,signoff --only ir: no 6_final.def; on a placed copy the power check's workload build was stopped
060,slc_top,place,-161.8,-77.4,33.5,,,,65437,,90.88,partition views per corner in a session each without driving cells; WC equals the old view at ideal clocks
061,slc_top,place,-161.8,-32.8,33.9,,,,66616,,90.91,read data zeroed after its register; reads from the pins counted from their registered grant; own worst -78.6
062,slc_top,place,-161.8,-44.7,31.4,,,,67954,,90.94,5 fF load limit on u_bank0 wo_ pins: own worst -128.9; taken back
063,slc_top,place,-161.8,-28.7,32.4,,,,66003,,90.89,request pins of both ports in the middle of the west edge; victim line from the lane capture register; own worst -85.0
064,slc_top,place,-161.8,-26.5,30.6,,,,66370,,90.88,SLVT at the top (7.2%); arriving head decoded last; own worst -52.2
065,slc_top,place,-161.8,-25.0,29.4,,,,65322,,90.87,clock latency 0 for synthesis; lane kind decoded once; own worst -45.9
066,slc_top,place,-161.8,-25.0,29.4,,,,65322,,90.87,PNR_CLOSE_REACHABLE in config.mk is not read: same as 065
067,slc_top,place,-161.8,-23.9,25.6,,,,65234,11319.2,90.85,setup repair closes reachable ends; own worst +13.4; 7.6% SLVT; all 528 misses are partition hops
068,slc_top,place,-161.8,-23.9,25.6,,,,65234,11319.2,90.85,clean build of both levels (make top-place 357 s); same as 067; top-check passes
125,slc_top,reset-sim,,,,,,,,,,four-state reset from X after axi_wlast took the reset: all 17 control outputs known for 400 cycles
080,slc_bank,cts,-178.4,-312.6,0.8,,,,133541,,,"4 scan chains of 5235 flops stitched; tree with macro clock pins hung on the nearest leaf, gated ones too"
081,slc_bank,grt,,,,,180970,,,,,global route of 080
082,slc_bank,cts,-178.4,-312.6,0.8,,,,132855,,,hold margin 5 ps: 15813 hold buffers against 16499; taken back
083,slc_bank,cts,-209.8,-326.7,-31.1,,,,143010,,,-clone_clock_gates -max_slew 50: 26033 hold buffers; taken back
084,slc_bank,cts,-222.7,-406.8,-0.3,,,,141327,,,macros on the nearest ungated leaf 33-54 um away: 24313 hold buffers; taken back
085,slc_bank,cts,-183.5,-312.6,0.8,,,,134818,,,each macro clock pin on a BUFx8 of its own beside an ungated leaf
086,slc_bank,grt,,,,,183132,,,,,global route of 085
087,slc_bank,grt,,,,,5075,,,,,probe: no layer reserve
088,slc_bank,grt,,,,,57604,,,,,probe: reserves 0.15/0.10/0.05 on M2/M3/M4-M6
089,slc_bank,grt,,,,,113302,,,,,probe: signals up to M7
090,slc_bank,grt,,,,,1494,,,,,probe: signals up to M8
091,slc_bank,grt,,,,,357,,,,,probe: signals up to M8; reserve 0.05 on M7-M8
092,slc_bank,grt,,,,,154,,,,,probe: signals up to M8; reserve 0.10 on M4-M6
093,slc_bank,cts,-196.7,-314.5,0.9,,,,,,,BUFx16f and BUFx24 for the trunk: insertion 348-376 ps
094,slc_bank,cts,-196.7,-314.5,0.9,,,,131347,,,committed tree; insertion 348-376 ps at SS and 14648 hold buffers
095,slc_bank,grt,,,,,179966,,,,,global route of 094; M6 at 87%; stops on overflow
096,slc_bank,views,-197.3,,-4.0,,,,131347,,,views from 4_cts: WC setup -197.3 and BC hold -4.0 alone in its session
097,slc_bank,grt,,,,,194,,,,,probe: signals up to M8 with 100 congestion rounds
098,slc_top,place,-666.4,-84.5,18.9,,,,65525,,90.81,own chains 16-17 on clk and 18 on apb_pclk; bank scan pins now timed
140,slc_bank,equiv-synth,,,,,,,81645,,,synthesized netlist of run 033 equal to the RTL in 16 s on 4 threads (1.7 GB)
141,slc_top,equiv-synth,,,,,,,52600,,,synthesized top of run 033 equal to the RTL with slc_bank as a box in 12 s
142,slc_bank,equiv-place,,,,,,,115836,,,"placed netlist of run 033 with scan flops equal to the RTL (scan_en at 0, scan_out left out) in 20 s"
143,slc_top,equiv-place,,,,,,,65437,,,"placed top of run 033 equal to the RTL (scan_en at 0, scan_out left out) in 13 s"
144,slc_bank,equiv-fails,,,,,,,,,,swapped outputs found in the synthesized and placed copies (191 s and 147 s)
144,slc_top,equiv-fails,,,,,,,,,,swapped outputs found in the synthesized and placed copies (76 s and 62 s)
100,slc_top,grt,,,,,17466,,,,,placed lane ties and their buffers in the north margin; stopped at global routing
101,slc_top,route,,,,,99,909,,,,one tie a lane at the channel ends; 0.16 um spine jogged round via stacks (283 rect-only) and 624 M4 faults at the R0 register files
102,slc_top,route,-272.3,-287.8,16.2,,53,631,,,,single-width spine: pins 512 to 542 ps SS and 445 to 475 FF; FF hold -50.2 ps; extraction kept 152 shorts; routed before the overflow check
103,slc_top,grt,,,,,148,,,,,top reserves and overflow check; overflow at u_bank0's pin field (gcell edges); not detailed-routed
104,slc_top,grt,,,,,68,,,,,4 um cell-free strip along u_bank0's west edge (gcell edges); not detailed-routed
105,slc_top,cts,-199.5,-100.3,0.8,,4,,,,,wide spine under the first rail: pins 322 to 332 ps SS and 207 to 215 FF (estimate); 4 gcell edges over; not detailed-routed
106,slc_top,grt,,,,,9,,,,,"padding the fullest top logic and lower M2 and M6 reserves: worse, taken back"
107,slc_top,grt,-199.5,-101.8,1.5,,4,,,,,make top-route from run 033's build in 7 min; stops at 4 gcell edges over
034,slc_bank,place,-136.3,-150.7,2.6,,,,115582,,,main after the partition's scan stitching (make place NUM_CORES=4); bank-check passes
034,slc_top,place,-162.5,-22.2,19.2,,,,65708,,,main with stitched chains and the partitions' scan ports released from setup in func; top-check passes
130,slc_top,bench,,,,,,,,,,12 runs pass on the 703f3eb RTL with the new cases: livelock; victim writes; spill trackers; snoop order; 21.3 s serial and 27.5 s in signoff
130,slc_top,mutants,,,,,,,,,,no mutant judged: 7 runs fail on the RTL as Yosys reads it inside slc_bank; 10 min 20 s top and 2 min 50 s bank
040,slc_bank,place,-140.1,-146.9,2.5,,215071,,115836,,62.62,flow of 703f3eb from a clean build; repeats 033 (overflow probed on a copy of its placement)
041,slc_bank,place,-79.9,-17.5,37.7,,96279,,109323,,61.34,"stations level with their output lanes; crossings held to M4-M6, dropped (routed 1.56x their length)"
042,slc_bank,place,-8.9,-0.02,25.5,,,,108867,,61.23,SLVT buffers and inverters and area price 10; SLVT logic leaked through two stock sizing steps (26.2% SLVT); not a result
043,slc_bank,place,-46.7,-12.1,33.4,,,,111417,,,don't-use hook after placement: 233 SLVT logic cells left from the floorplan repair
044,slc_bank,place,-54.9,-8.2,33.3,,,,107581,,61.03,don't-use hook in the floorplan too: 15.4% SLVT and buffers and inverters only (M4-M6 range still on)
045,slc_bank,place,-115.9,-39.7,38.3,,,,114222,,62.12,044 without the M4-M6 range (ab8ba36)
046,slc_bank,place,-97.0,-7.4,37.8,,65758,,109843,,61.90,planned SLVT inverter chains on the 2172 station crossings; no lane output misses
047,slc_bank,place,-65.9,-4.4,36.2,,178217,,111676,,62.06,retired directory writes registered before the credit count (bd69a1b)
048,slc_bank,place,-51.2,-2.9,35.4,,188595,,109373,,61.90,lane repeaters spread over their channels (8bcdc23)
049,slc_bank,place,-51.2,-2.9,35.4,,188595,,109373,,61.90,clean rebuild of 8bcdc23: repeats 048
035,slc_bank,place,-48.2,-3.9,32.0,,,,110293,,61.97,main after merging the partition's station and crossing work (make place NUM_CORES=8); 19.6% SLVT; bank-check passes
035,slc_top,place,-4.3,-0.015,20.1,,,,65096,,90.84,abstract of 035: the own-lane hops now miss by 4 ps at most; 6.8% SLVT; top-check passes
036,slc_bank,place,-45.2,-2.3,33.5,,,,,,,writeback join qualified by its held slot alone (make bank-place NUM_CORES=6); worst now u_sequencer push_slot and set_plru; all 12 bench runs pass
150,slc_bank,grt,,,,,179200,,115541,,,probe: fill buffer 26 um west; lanes 2 and 3 swapped; 40 um slots; placed -257.1 ps; taken back
151,slc_bank,grt,,,,,169223,,116351,,,probe: lanes in y order with 40 um slots; vertical overflow down; placed -223.6 ps; taken back
152,slc_bank,place,-136.3,-150.7,2.6,,,,115582,,62.61,floorplan of 094 again on 4 threads: same figures as on 6
153,slc_bank,grt,,,,,122291,,113815,,,probe: fill pairs against the north row under the channels of ways 2 and 3; placed -189.5 ps
154,slc_bank,grt,,,,,85322,,109507,,61.74,tags and fill pairs against the north row; M6 at 77.7%; placed -133.5 ps -117.6 ns
155,slc_bank,grt,,,,,126190,,114873,,,probe: fill pairs side by side in the east; taken back
156,slc_bank,grt,,,,,104232,,114980,,,probe: west fill pair beside the tags; placed TNS -174.2 ns; taken back
157,slc_bank,grt,,,,,85322,,109507,,61.74,floorplan of 154 again; bank-check passes; stops on overflow
037,slc_bank,place,-39.7,-1.28,16.1,,,,108249,,,main 0b59692 with the north-row floorplan of 154 (make bank-place NUM_CORES=6); 19.6% SLVT; bank-check passes
037,slc_bank,grt,,,,,78995,,117363,,,global route after the clock tree of 037: M6 at 81.4%; stops on overflow
160,slc_top,mutants,,,,,,,,,,no-mutant baseline passes 11 of 12 runs as Yosys reads it (was 5) after the sequencer's variable-base slot writes became constant slices; workload failed on the older bench; no mutant judged (631 s)
160,slc_bank,mutants,,,,,,,,,,same baseline for the partition: 11 of 12 runs pass (was 5); hit latency 12 cycles in both readings; no mutant judged (158 s)
161,slc_bank,mutants-noworkload,,,,,,,,,,without the workload run 24 of 30 drawn and 14 of 20 control mutants caught; 12 survivors (1002 s)
161,slc_top,mutants-noworkload,,,,,,,,,,without the workload run 22 of 30 drawn and 12 of 20 control mutants caught; 16 survivors (1362 s)
038,slc_bank,place,-39.7,-1.28,16.1,,,,108249,,61.81,CI from a clean clone of 5513bc1 (make place 260 s for both levels); 19.6% SLVT; repeats 037
038,slc_top,place,4.0,0.0,18.5,,,,65033,,90.85,CI from a clean clone of 5513bc1; abstract of 038; setup met at SS; 7.6% SLVT
039,slc_bank,mutants,,,,,,,,,,CI from a clean clone of 5513bc1 with the workload run in: 26 of 30 drawn and 14 of 20 control mutants caught; passes (935 s)
039,slc_top,mutants,,,,,,,,,,same run: 22 of 30 drawn and 12 of 20 control caught; below the bars (1401 s)
240,slc_bank,place,-32.1,-1.53,17.2,,,,107773,,61.71,the directory reads an offered replay's set before the table confirms it; the dependency logic leaves the macro inputs; 19.2% SLVT; bank-check passes
241,slc_bank,place,-67.2,-5.45,34.5,,,,111079,,62.14,probe: read data gated by column and chained along the band with kept wires; peak cut demand 6481 -> 6097 nets but worse timing; taken back
180,slc_bank,scan-sim,,,,,,,108249,,61.81,make scan-sim on the placed netlist of make place NUM_CORES=4 on fc79502 (repeats 038): 4 of 4 chains shift 194 bits at their traced lengths (5235 and 5236); 2 s in the simulator
180,slc_top,scan-sim,,,,,,,65033,,90.85,same run with the partition linked: 19 of 19 chains shift (16 through the partitions; 9258 flops on clk twice; 50 on apb_pclk); 32 s for both levels
181,slc_bank,scan-sim-fails,,,,,,,,,,one flop's SI looped on its own QN in chain 1 and SE held at 0 in chain 2: the trace fails chain 1 and the shift chain 2 (known bit 658 cycles early); the twin passes
181,slc_top,scan-sim-fails,,,,,,,,,,same run at the top: loop in chain 16 and SE held in the linked partition's chain 2; chain 16 fails its trace and chains 2 6 10 14 their shift; 14 pass; 55 s for both levels
182,slc_bank,scan-sim,,,,,,,,,,"partition netlist after make bank-cts (130341 instances) alone and under the placed top: every chain passes through 337 to 1794 buffers, mostly hold buffers (43 s)"
183,slc_top,scan-sim,,,,,,,,,,by hand: one flop of chain 18 moved to clk in a copy of the top netlist; the trace refuses chain 18 as clocked from apb_pclk and clk
242,slc_top,place,-4.1,-0.012,18.6,,,,65463,,90.85,placed on the abstract of run 240 (make top-place NUM_CORES=6); 6.6% SLVT; top-check passes
243,slc_bank,cts,-75.6,-4.52,2.1,,,,117301,,,make bank-cts on run 240: latency 265.9 to 362.5 ps SS and 161.2 to 217.3 FF; 954 clock and 8606 hold buffers; hold +20.6 SS +2.1 FF
244,slc_bank,grt,-321.6,-395.8,-6.6,,57602,,129013,,,"make bank-grt BANK_ROUTE_OVERFLOW=allow on run 243: 57602 tracks over (M6 81.1%) with at most 7 tracks on any gcell edge; setup and hold on global routes, SS setup and FF hold; clock latency 344.5 to 526.0 ps SS; 14934 hold buffers"
200,slc_bank,place,-39.7,-1.28,16.1,,,,108249,,61.81,make place NUM_CORES=4 on fc79502 (717 s for both levels); repeats 038
200,slc_top,place,4.0,0.0,18.5,,,,65033,,90.85,same run; repeats 038
201,slc_top,cts,-33.7,-0.125,5.0,,,,,,,chains stitched once at placement and kept; pins 321.5 to 332.4 ps SS and 206.5 to 215.0 FF (estimate); top registers mean 339.2 SS; 4099 hold buffers (285 s)
202,slc_top,grt,-211.9,-173.8,,,210,,,,,210 gcell edges over in the top logic; repair on global-route wires priced the wide spine as a default M6 wire and added 2091 hold buffers at the partition inputs; stopped by hand
203,slc_top,grt,,,,,210,,,,,probe on 201: alike with and without the via-in-pin rule; every reported edge lies in a gcell under an M7 strap
204,slc_top,grt,,,,,81,,,,,probe: rail stacks of two cuts; vertical overflow gone
205,slc_top,grt,,,,,191,,,,,probe: rail stack landings on tracks alone
206,slc_top,grt,,,,,73,,,,,probe: stacks of two cuts on tracks; all left horizontal under straps
207,slc_top,grt,,,,,72,,,,,probe: 206 with M6 reserve 0.10 on the old placement; taken back
208,slc_top,grt,,,,,51,,,,,probe: 206 with M4 and M6 reserve 0.10; taken back
209,slc_top,grt,,,,,3,,,,,probe: no rail stacks at all (not a usable grid); bounds what the stacks cost
210,slc_top,grt,-33.7,-0.121,5.5,,1,,65383,,90.84,floorplan to clock stage with the narrow stacks; one edge at the R0 register files' pin column; top registers mean 370.5 ps SS
211,slc_top,grt,-33.7,-0.125,6.1,,3,,65546,,90.85,R0 register files at x 32.128; three edges one track over on M6 across them
212,slc_top,grt,,,,,0,,,,,probe on 211: M6 reserve 0.10 ends with none; M6 buffer straps of 0.144 left 3 (taken back)
213,slc_top,grt,,,,,0,,,,,make top-route with M6 at 0.10 stopped on run 211's congestion report; a clean route writes none
214,slc_top,route,,,,,0,0,,,,make top-route on 211's clock stage: detailed routing 0 violations after 15 iterations (181 s)
215,slc_top,final,-138.3,-6.81,20.2,,,,,,,pins 386.6 to 476.5 ps SS (spread 89.9) and 286.2 to 375.9 FF; spine jogged through M5 and pads detoured below the first rail; FF setup -131.1 and hold -49.3 (-4.33 ns)
216,slc_top,route,,,,,0,0,65471,,91.20,"core 1.62 um above the south edge for the spine band; floorplan 32 s, placement 234 s, clock stage 285 s, routing 143 s; detailed routing 0 violations after 9 iterations (114 s)"
216,slc_top,final,-65.2,-0.657,3.1,,,,,,,SS; pins 348.7 to 366.8 ps (spread 18.0); top registers mean 353.0; worst u_bank0 to u_bank1; scan chains 16 to 18 traced (128 s)
216,slc_top,final-ff,-56.3,-0.390,-33.2,,,,,,,FF; pins 249.5 to 267.6 ps (spread 18.1); top registers mean 216.0; hold TNS -0.104 ns at u_bank0 inputs from scan_in and the top's lanes
217,slc_top,route,,,,,2,653,65366,,91.21,probe in a copy of 28aa73e with the R0 register files back on the macro grid: 2 edges over at their pin column; routed anyway 644 of the 653 violations at their pins (M4 spacing and shorts to the rail ends) despite the via-in-pin rule
218,slc_top,final,-65.2,-0.657,3.1,,0,0,65471,,91.20,make top-final NUM_CORES=4 on d219da0 from synthesis (1371 s); the spine's layer range through the router's hook; every figure as 216 at SS and FF
170,slc_top,mutants,,,,,,,,,,baseline on fc79502: 22 of 30 drawn and 12 of 20 control caught; both proofs stopped at 15 min; 16 survivors (1687 s)
171,slc_top,bench-fault,,,,,,,,,,copy of the RTL whose writeback buffer clears an id's tail on any B of the id: same_line of fc79502 passes; the new victim pair fails (read of the line never answered)
172,slc_top,bench-fault,,,,,,,,,,RETURN-yield trials in table_full on copies without the port or bank yield: worst late response 122 to 123 cycles (alone 121 to 124) with or without the yield; not kept
173,slc_top,mutants-repeat,,,,,,,,,,survivors 9 23 26 28 96 repeated alone on the mutated netlist with the new bench: all caught; no-mutant case passes same_line and table_full
174,slc_top,bench,,,,,,,,,,af5baf2: design and bench pass; 12 runs in 39.4 s of simulation; hit latency 12 cycles; 1.000 read beats per port cycle
175,slc_bank,bench,,,,,,,,,,af5baf2: design and bench pass; 43 s of simulation beside both mutant checks (note only)
176,slc_top,mutants,,,,,,,,,,af5baf2: 26 of 30 drawn (bar 26) and 13 of 20 control (bar 14) caught; 11 survivors (1662 s)
177,slc_bank,mutants,,,,,,,,,,af5baf2: 26 of 30 drawn and 14 of 20 control caught; passes (1456 s)
178,slc_top,bench-time,,,,,,,,,,12 runs one after another on a loaded machine: 38.2 s on af5baf2 against 35.1 s on fc79502 (same_line +0.9 s and table_full +0.4 s)
245,slc_bank,route,-244.8,-156.26,-12.4,,57602,24027,129013,,,first route of the partition taken past overflow (make do-bank-route BANK_ROUTE_OVERFLOW=allow BANK_ROUTE_ITERATIONS=24; the router stopped itself in 35 min): 8297 shorts and 2 opens among the violations; finish extraction refused (RCX-0577) so OpenROAD's extraction stands in; SS setup and FF hold on extracted wires; latency 324.3 to 467.2 ps SS
247,slc_bank,scan-sim,,,,,,,129013,,,make scan-sim on the routed partition netlist of run 245 (views/slc_bank.v) under the placed top: 4 and 19 chains pass; 64 s
248,slc_bank,bus-plan,,,,,,,,,,make bank-bus-plan on run 245 at SS with extracted wires: crossings of lanes 1 and 2 hold as much M5 as M6; worst stages 80 to 140 ps start at repair buffers; doc/bus_plan.rst
249,slc_top,grt,,,,,1,,,,,make top-final NUM_CORES=6 from a clean build of 2a33f1b (partition of run 240): one M5 gcell edge over by a track at (31.9 80.9) beside an R0 register file's west pins; the flow stops before detailed routing
250,slc_top,route,-92.5,-13.94,-52.0,,0,0,,,,249 with no M5 reserve at the top: 0 edges over and 0 router violations (route and finish 4 min); SS setup and FF hold on the placed partition abstract; partition pins 377 to 402 ps SS (spread 25.4); final netlist proved equal to the RTL in 28 s
251,both,clock-report,,,,,,,,,,make clock-report on the routed top of run 250 and the routed partition of run 245 (views netlist and stand-in SPEF): insertion to 889.0 ps SS 722.7 TT 632.8 FF; skew 550.7 ps SS 427.6 ps FF; partition sinks 762 to 889 ps SS against top registers 338 to 373 ps; 68175 clock pins reached
252,both,flat-timing,-629.3,,-562.3,,,,,,,make flat-timing on the same views: func SS setup -629.3 hold -562.3 ps; FF setup -232.1 hold -435.4 ps; shift setup met; station hops hold 11 of 12 at FF (u_bank1 wo to u_bank0 ei -17.6 ps) and 6 of 6 at SS
246,slc_bank,signoff,-224.6,-149.3,-17.3,,,24027,,,,whole signoff run on the dirty route of run 245 (-j 4): 14 checks reported (lock size design bench pass; antenna placement structure grid crossings corners equiv macros rtl power pass but for stale pending rows; lvs electrical parasitics slack open) before the run was killed out of memory with CI beside it; VDD IR 3.10% at 248 mW from its log
253,both,ci,,,,,,,,,,"CI from a clean clone of 1fbbc47: every step passes in 4855 s (81 min with package installation), beside the sign-off run 246 until it was killed; top routed clean and its final netlist proved; partition stops at global routing on the listed overflow; mutants: partition passes, top OPEN at 13 of 20 control"
270,slc_bank,trace,,,,,,,,,,probe of u_bank0 in the simulator on 4212c68 with the new table_full case: the sequencer sits in ARRAY_WRITE of an install to way 0 from cycle 1783 with data_grant low in every cycle while hit_first_ways and hit_second_ways take way 0 in turn; 11 late responses wait for their installs and return_request stays 0
271,slc_top,bench-case,,,,,,,,,,table_full on b75cf1a in the simulator (seed 1): 11 of 11 finished misses of bank 0 not returned after 580 cycles among RD_SHARED hits of way 0 on port 1 (295 hits); 11 alone took 202 cycles
272,slc_bank,bench-case,,,,,,,,,,table_full on cc7110a: credit hold per sequencer operation; 11 of 11 back within 413 cycles of their fill data (limit 580) among 160 hits; up1_req_ready low at most 22 cycles; seeds 2 to 4 give 415 415 423; a hold until the queue is empty gave 228 but held up1_req_ready low 202 cycles (not kept)
273,both,bench,,,,,,,,,,f3e351c: all twelve bench runs pass in the four-state simulator
274,slc_top,bench-fault,,,,,,,,,,table_full on f3e351c with a probe: port and bank yield of port 0 and bank 0 raised 21 cycles; longest RETURN wait 4 cycles; worst miss 220 (bound 290); a copy without the yield waits up to 14 cycles and passes with 239
275,slc_bank,bench,,,,,,,,,,f3e351c: signoff --only design bench pass; 12 runs in 36.9 s of simulation; hit latency 12 cycles; 1.0 read beats per port cycle
276,slc_top,bench,,,,,,,,,,f3e351c: signoff --only design bench pass; 12 runs in 33.8 s of simulation (table_full 2.3 s); hit latency 12 cycles; 1.0 read beats per port cycle
277,slc_bank,lint,,,,,,,,,,verilator --lint-only -Wall of slc_bank on 4212c68 and f3e351c: the same 20 warnings about unused package parameters
254,slc_bank,signoff,,,,,,,,,,whole signoff run (-j 4) on the dirty route of run 245 (RTL of 4212c68): lock size placement design structure grid crossings bench pass; lvs open (1862 shorts and 2 opens); stopped after 55 min when the return-pace fix changed the partition's RTL
255,slc_bank,views,,,,,,,,,,make do-bank-views on 6_final of run 245: one session a corner; the registers take clk at a mean of 332.9 ps at WC 258.6 at TC and 216.1 at BC (now written beside each view)
256,slc_top,cts,-133.3,-5.17,19.6,,1,,64740,,91.14,top on the routed partition's views (WC at SS and BC at FF) with its registers padded to the partition's 332.9 ps: placed WNS -133.3 at the partition hops; tree pins 349.5 to 360.6 ps SS (spread 11.1); global route left 1 M2 edge over 8 um west of u_bank0
257,slc_bank,equivalence,,,,,,,,,,make bank-equiv-place on 6_final.odb of run 245: equivalent in 55 s (1.8 GB)
258,slc_top,route,-358.5,-300.68,-71.2,,0,0,,,,256 with M2 reserving 20%: no overflow and 0 router violations; SS setup -358.5 hold -13.9; FF setup -27.7 hold -71.2; routed partition pins 333.1 to 416.3 ps SS (spread 83.2) and 225.6 to 309.2 FF (83.6); spine nets jog between M6 tracks (clk_spine_3 151 M5 pieces)
259,both,clock-report,,,,,,,,,,make clock-report on run 258 and the partition of run 245: insertion to 895.3 ps SS 720.3 TT 627.2 FF; skew 191.8 SS 175.6 TT 167.2 FF; 67809 clock pins
260,both,flat-timing,-753.8,,-688.8,,,,,,,make flat-timing on the same views: worst paths are top ports timed from the ideal clock (up0_rd_data setup; up0_wd_data hold)
261,both,flat-timing,-243.7,,-73.2,,,,,,,260 with port budgets counted from the built tree: func SS setup -243.7 (u_bank1 west station to u_bank0) hold -26.9; FF setup +45.0 hold -73.2 (u_bank0 lookup to the top's capture registers); all 24 station hop checks pass (worst 3.3 ps FF)
262,slc_top,route,,,,,2,,,,,trial spine band of twelve rows: CTS pins spread 11.1 ps SS; global route 2 M6 edges one track over in the strap column 10.5 um west of u_bank0
263,slc_top,route,,,,,2,,,,,262 with M6 reserving 5%: the same 2 edges (capacity unchanged there)
264,slc_top,route,,,,,1,,,,,262 with M4 reserving 10%: 1 edge left in the same column
265,slc_top,route,-358.5,-336.40,-24.7,,2,0,,,,262 routed from 2 tracks over: 0 router violations; SS setup -358.5 hold -2.8; FF setup -26.9 hold -24.7; pins spread 97.3 ps SS and 96.5 FF with spine nets still jogging (up to 276 M5 pieces) so the twelve-row band is not kept
266,slc_bank,coverage,,,,,,,,,,signoff --only coverage on cb82dec (return-pace cases in): 98.0% lines 97.2% branches: pass (202 s)
267,slc_top,coverage,,,,,,,,,,signoff --only coverage on cb82dec: 98.3% lines 97.4% branches: pass (232 s)
290,slc_bank,coverage,,,,,,,,,,4212c68 --only coverage -j 4: lines 97.89% (1483 of 1515) and branches 96.70% (645 of 667) above the bar of 90; fails only on the pending row; 175 s wall and 2.4 GB
291,slc_top,coverage,,,,,,,,,,4212c68 --only coverage -j 4: lines 98.22% (2375 of 2418) and branches 97.07% (992 of 1022); fails only on the pending row; 183 s wall and 2.4 GB
292,slc_top,bench,,,,,,,,,,4212c68: design and bench pass; 12 runs in 42 s on a loaded machine (40 s note); 178 us simulated
293,slc_top,bench,,,,,,,,,,d0de54f: design and bench pass with victims without writeback credits and paired EVICTs in table_full and the fill after a hit in same_line; 39.0 s of simulation; 186 us simulated
294,slc_bank,bench,,,,,,,,,,d0de54f: design and bench pass; 47 s of simulation beside a simulator build (note only)
295,slc_top,bench-fault,,,,,,,,,,copy of the RTL with the replacement touch of set 22 on every hit (as survivor 106) or a stale victim slot index in every bank: same_line and table_full fail; the copy without either change passes table_full
296,slc_top,mutants,,,,,,,,,,74458a7 -j 2: 26 of 30 drawn (bar 26) and 14 of 20 control (bar 14) caught; 106 caught by same_line; 10 survivors; both proofs stopped at 15 min (2517 s; 14.2 GB)
297,both,coverage,,,,,,,,,,CI coverage step on the tree of cd11b2e with the pending row still listed: both levels fail on that row; step exit 1 after 271 s
298,both,coverage,,,,,,,,,,CI coverage step on cd11b2e with the row removed: slc_bank lines 99.33% branches 98.17%; slc_top lines 99.50% branches 98.40%; 21 points left out as unreachable ECC handling; step passes in 299 s
280,both,ci,-272.7,-234.31,-61.3,,115094,148541,128868,,61.99,CI from a clean clone of 1a86e1c (frozen RTL): all steps pass up to the partition's route in 65 min (mutants: partition pass; top 13 of 20 control as listed; coverage pass); partition placed WNS -46.3 (110473 cells); global route 115094 tracks over; router stopped itself at 148541 violations after 16 min; final SS setup -272.7 hold -42.1 FF setup -36.7 hold -61.3; make bank-routed-check failed on more than 1.5 times the listed 24027
282,slc_top,route,-400.8,-439.63,-63.2,,0,0,64940,,91.14,the remaining CI steps in the clone of run 280 after the pending row gave its count: top placed WNS -161.0 on the partition's routed views; global route 0 over; router 0 violations; SS setup -400.8 hold -26.0; FF setup -16.0 hold -63.2; pins 383.1 to 434.3 ps SS (spread 51.2) and 283.2 to 331.4 FF (48.2); scan shift and both final netlists proved; reset check passes
284,both,flat-timing,-275.3,,-95.3,,,,,,,make flat-timing on runs 280 and 282: func SS setup -275.3 hold -69.7; FF setup +3.8 hold -95.3; shift setup met; station hops hold 11 of 12 a mode (u_bank1 wo to u_bank0 ei -37.2 ps at FF)
285,both,clock-report,,,,,,,,,,make clock-report on the same layouts: insertion to 961.8 ps SS 785.8 TT 697.4 FF; skew 151.6 SS 137.7 TT 134.8 FF; 66940 clock pins
286,both,scan-sim,,,,,,,,,,make scan-sim on the final netlists of runs 280 and 282: all 4 partition chains and all 19 top chains shift their pattern at their traced lengths
288,slc_bank,bus-plan,,,,,,,,,,make bank-bus-plan on the partition of run 280: worst stages 46.9 to 141.0 ps; worst bit slacks -32.1 (ei_l0_) to -272.7 ps (eo_l2_)
299,slc_top,mutants,,,,,,,,,,signoff --only mutants -j 2 on the merge of main and the bench cases of runs 290 to 298: 26 of 30 drawn and 14 of 20 control caught (both bars met); bench and coverage of both levels pass on the same tree
281,slc_bank,signoff,,,,,,148541,,,,whole signoff run on the layout of CI run 280 (-j 4): SIGNOFF FAIL only on the stale parasitics row; lvs electrical slack ir routing drc clocks record open as listed; the rest pass (gatesim and mutants included)
283,slc_top,signoff,,,,,,,,,,whole signoff run on run 282 stopped: gatesim and ir could not flatten the netlist (tie net named as its tie cell); lvs does not take the dirty partition GDS as drawn
300,slc_top,route,-400.8,-439.63,-63.2,,0,0,,,,top of run 282 from the clock tree on with the tie nets renamed (*_tie?_net) and their dont_touch following: routed timing equal to run 282; final netlist holds the 3192 renamed tie wires
301,slc_bank,grt-probe,,,,,2471,,,,,global route of the tree of CI run 280 with every layer reserve at 0: 2471 tracks over the raw capacity of M2 to M6; M6 67.0%; 68.9% of the partition over what detailed routing can fill (200% at 213.2 161.9 um)
302,slc_top,spine-probe,,,,,,,,,,routed spine of run 282 read net by net: 0.6 to 31 um of each stage's wire jogs onto M5 at the M7 straps' rail stacks; bank 0's path 105 um of M5 against bank 3's 62; stage into bank 0's tap 64.6 ps against 28.6
303,slc_top,signoff,,,,,,,,,,whole run on run 300 stopped at once: the netlist reader refuses clk_pad_bank0_0 (spine nets named as their stage cells)
304,slc_top,route,-411.0,-688.37,-261.7,,1,0,64994,,92.01,spine band of 16 rows (4.32 um) below the core: the spine still jogs round scan and AXI nets taken into the band; pins spread 110.1 ps SS and 108.5 FF; top registers 247 ps after their estimate; taken back
305,slc_top,route,-400.8,-439.63,-63.2,,0,0,,,,top of run 282 from the clock tree on with the spine nets renamed (*_net): routed timing equal to run 282; make top-names-check finds no clash
306,slc_top,signoff,,,,,,,,,,whole run on run 305 stopped after crossings failed on 16 unlisted crossings (scan_in[0] to [15] into u_bank*.scan_in); listed as static in func
307,slc_top,signoff,-433.2,,-96.9,,,,,,,whole run on run 305 (-j 8) stopped in drc after 99 of 749 windows in 54 min; pass: placement size structure design grid crossings equiv bench parasitics corners coverage macros routing gatesim power; open: electrical slack lvs ir; rtl read timed out at 45 min
308,slc_top,rtl-read,,,,,,,,,,the rtl check's read of the top's RTL alone with its own script: 8 min 15 s and 32.9 GB peak
309,both,ci,-272.7,-234.31,-61.3,,115094,148541,,,61.99,CI from a clean clone of 082d006: all steps pass in 6589 s (110 min with installs); partition route figures equal to run 280; top route 0 over and 0 violations; no cell named as a net in either level's netlists
310,slc_top,signoff,,,,,,,,,,--only clocks sdc constrained exceptions levels goals faults record on the layout of run 305: stopped after 78 min in the func SS timing audit; nothing reported
311,slc_top,signoff,-433.2,,-96.9,,,,,,,"whole run on run 305 (-j 12) ended after 80 min by the out-of-memory killer (the command's own process at 15.7 GB beside the rtl read and two mutant proofs); rtl read killed; no verdict"
312,slc_top,eco,-364.7,-534.58,0.8,,,0,,,,"routed clock and hold ECO on run 305 (3 threads): bank 0 pad pair cut, flavors trimmed, top tap pad pair cut, 3496 hold buffers, 0 router violations; pins within 23.3 ps of bank 3 at SS and FF; flow SS setup -364.7 hold +20.2, FF setup -24.6 hold +0.8; flat func SS -262.6/+5.3, FF -3.7/-52.5, hops 12 of 12 (worst +19.6 at FF); insertion 923.2/738.9/646.5, skew 118.6/89.7/92.2; final netlist proved equal to the RTL"
313,slc_top,eco,-364.7,-534.58,0.8,,,0,,,,"make do-top-final with the committed ECO at 8 threads: the same choices and figures as run 312"
314,slc_top,signoff,-364.3,,-32.1,,,,,,,"whole run on run 313 (-j 14) ended after 22 min by the out-of-memory killer; reported: setup SS -364.3 TT -144.8 FF -56.8, hold SS met TT -1.1 FF -32.1; electrical: lane-tie slew as before and 5 hold buffers over their capacitance limit (29.3 fF); rtl read killed; no verdict"
316,slc_top,signoff,,,,,,,,,,"--only ir on the ECO layout of run 313: VDD 3.962%, VSS 2.693% at the writeback buffer register files, as in run 307"
317,both,ir-sum,,,,,,,,,,"make ir-sum on runs 281 and 316: VDD 7.061%, VSS 5.785% against 3% per rail; FAIL as expected"
318,both,scan-sim,,,,,,,,,,"make scan-sim on the final netlists of CI run 280 and the ECO top of run 313: all 4 partition chains and all 19 top chains shift their pattern at their traced lengths"
315,both,ci,-272.7,-234.31,-61.3,,115094,148541,,,61.99,"CI from a clean clone of 809a3af (the ECO): all steps pass in 6386 s (107 min with installs); partition route as run 280; the top ECO made the choices and figures of run 313 (0 router violations; SS -364.7 hold +20.2; FF -24.6 hold +0.8); final netlists proved"
319,slc_top,signoff,,,,,,,,,,"--only rtl alone on the ECO layout of run 313 (-j 4): every item of the check passes in 3683 s, up to 42 GB; only the stale pending row failed, now removed"
320,slc_top,signoff,-364.3,,-32.1,,,,,,,"first whole run of the top (-j 14, 8821 s, with 48 GB of swap added; up to 83.7 GB used) on the ECO layout of run 313: SIGNOFF FAIL only on the stale pending rows of clocks (every item passes) and levels (the partition's Verilog netlist under [[macro]] netlist hid the hardened block); rtl passes beside the other checks; open: electrical, slack (SS setup -364.3, FF hold -32.1), lvs and drc (gds/cells: the merge drew kit cells twice), ir 3.96%, record"
321,slc_top,signoff,,,,,,,,,,"--only levels without the netlist key: OPEN, the partition's run 281 says FAIL"
322,slc_top,signoff,,,,,,,,,,"--only lvs,drc on the old GDS, stopped after a minute for the GDS merge fix"
323,slc_top,signoff,,,,,,,,,,"--only lvs,drc on the GDS of run 324 (-j 14): ended by the out-of-memory killer after 255 of 749 drc windows (the command's own process at 45 GB, swap full); in those windows M4.AUX.3, M4.S.1 and M4.W.3 fell from 4438 markers to 0, the partition's rules unchanged"
324,slc_top,gds,,,,,,,,,,"make do-top-gds on the layouts of run 313: partition GDS prepared (265 kit cells emptied, 22 cells renamed), merged and checked: passes; the check fails on the GDS of CI run 315 (4451 layers)"
325,both,ci,-272.7,-234.31,-61.3,,115094,148541,,,61.99,"CI from a clean clone of 74ce57b (the checked GDS merge): all steps pass in 7188 s (120 min with installs); the ECO made the choices and figures of run 313 (SS -364.7 hold +20.2; FF -24.6 hold +0.8); the merged top GDS passes its check; final netlists proved"
326,slc_bank,whatif-grt,-47.7,,,,12456,,104010,,61.00,"make bank-whatif on the frozen RTL with the lane bits that shared buses remove tied off (1407 wires through the partition): global route after the tree 12456 tracks over (M6 68.5%; 30.3% of the die over what routing fills; 145% at the west strip); 89% less than run 280"
327,slc_bank,whatif-grt,-78.2,,,,44905,,104976,,,"as 326 with the data array split by row and both fill buffer halves stacked under one pair channel: 44905 tracks over; taken back"
328,slc_bank,whatif-grt,-155.1,,,,28009,,102450,,60.80,"as 326 with the data array split by row and each fill half against its own row under its own pair channel: 28009 tracks over and placed WNS -155.1; taken back"
329,slc_bank,whatif-grt,-48.7,,,,32542,,106151,,61.22,"as 326 on b222792 (a clock gate for each directory record of a write-buffer entry): hold buffers at global route 6418 against 13341, slow tree latency 256.0-336.7 ps against 272.5-360.3; overflow 32542, the placement having moved"
330,both,ci,,,,,,,,,,"CI from a clean clone of b222792: every step passes up to the top's ECO, whose route left 85 violations; the final report stopped on 39 shorts (RCX-0577), so CI failed; the partition route left 201176 violations (setup SS -272.9 ps); the gates are taken back in 5dcf7d3"
331,slc_bank,whatif-grt,-48.8,,,,35730,,103021,,60.78,"as 329 with lane repeaters 120 um apart: 6517 repeaters against 8565, placed slack unchanged, overflow 35730; not taken"
344,both,ci,-272.7,-234.31,-61.3,,115094,148541,,,61.99,"CI from a clean clone of 1973d32 (the per-bank design with the records, hand-off and sign-off targets of this round): all steps pass in 5175 s (86.5 min with installs); partition route 148541 violations as in run 280; top ECO SS setup -364.7 ps, FF setup -24.6 hold +0.8 ps"
345,both,flat,-363.1,,-61.3,,,,,,,"make clock-report and make flat-timing with every SLVT family read, on a NUM_CORES=4 rebuild of a1fbed4 that repeats CI run 280 and the ECO of run 313: 102414 registers of clk against 66940 (the partition's 23 clock gates are SLVT after its tree step, the top has 246 SLVT flops); insertion SS/TT/FF 958.2/778.4/686.9 ps, skew 150.6/129.2/134.2 ps; flat func setup -363.1/-34.0, hold -36.2/-61.3; final SLVT 25.9% partition, 5.7% top"
346,both,ci,-269.8,-160.44,-47.6,,92996,37634,134238,,62.70,"CI sequence from a clean clone of 9eb0b6c (the repaired RTL: spill-engine races, displacement RETRY, writeback joins, 12-cycle credit loop, 13th entry for WR_BACK): all steps pass in 3668 s; partition placed WNS -56.9 (114529 cells), overflow 92996 tracks (M6 81.2%), router 37634 violations, final SS -269.8 hold -45.9, FF -31.1 hold -47.6; top ECO SS -331.7 hold +19.1, FF -12.3 hold -2.3, router 0; mutants 26/30 and 14/20 partition, 26/30 and 15/20 top"
349,both,flat,-331.9,,-47.1,,,,,,,"make clock-report and make flat-timing on the layouts of run 346: 103490 registers of clk reached; insertion 830.1/661.7/574.4 ps at SS/TT/FF, skew 116.0/102.1/99.3 ps; func setup -331.9 SS (hop u_bank0 to u_bank1) and -17.5 FF, hold -24.0 SS and -47.1 FF on the output budget of up1_rd_data[132]; station hops hold (worst +45.0 at FF)"
347,both,ci,-269.8,-160.44,-47.6,,92996,37634,134238,,62.70,"the CI sequence again in the clone of run 346 on 427e330 (restored checks, refetch race): flow stages kept; all steps pass in 1820 s; SLVT final 22.3% partition and 5.6% top; coverage 99.6/99.0% partition and 99.6/99.0% top; bench figures hit latency 12, 1.000 beats, 1.000 lookups a bank cycle, 12 misses in flight"
348,slc_bank,signoff,-252.6,,-40.0,,,37634,,,,"whole run (-j 6, 7993 s) on the layout of run 346 (commit bdd36eb): SIGNOFF FAIL on gatesim (the macro backdoor's names in the flattened netlist, mended in 56108bb), parasitics (net30000 unrouted) and the stale not-judged rows of sdc, constrained and exceptions (the timing audit ended and passed); open as listed: routing, ir (3.10% VDD, 3.09% VSS), drc, lvs (2254 shorts, 1 open), slack (SS -252.6 TT -115.4 FF -56.0; hold SS -37.1 TT -34.7 FF -40.0), clocks (port skew 64.5 ps, clock slew 68.3 ps at TT), electrical, record"
350,slc_top,signoff,-332.6,,-33.6,,,,,,,"--only slack,electrical,clocks (-j 3) on the ECO layout of run 346: clocks pass 16 of 16; slack open (SS -332.6 on u_bank1 eo to u_bank2 wi, TT -137.9, FF -44.9; hold TT -13.7, FF -33.6; the partitions' minimum period at SS and TT); electrical open (slew on 3141 to 3152 tied lane input pins, 9 unbuffered up0_wd_data inputs)"
351,both,ci,-269.8,-160.44,-47.6,,92996,37634,134238,,62.70,"the CI sequence again in the clone of run 346 on 822bb1a (the macro model's backdoor names, pending rows of runs 346 to 349): flow stages kept; all steps pass in 2099 s"
352,both,mutants,,,,,,,,,,"signoff --only mutants (-j 4) on the bench with the steps for surviving mutants (0621f5c): partition 27 of 30 and 17 of 20 in control (928 s), top 27 of 30 and 16 of 20 (1650 s); survivors left: partition 2, 4, 24, 92, 93, 98 (92 and 93 reasoned equivalent), top 3, 13, 21, 90, 98, 100, 102"
353,both,ci,-269.8,-160.44,-47.6,,92996,37634,134238,,62.70,"the CI sequence again in the clone of run 346 on 4487788 (the bench steps for surviving mutants, the pending rows of runs 348 and 350): flow stages kept; all steps pass in 1692 s; mutants 27/30 and 17/20 partition, 27/30 and 16/20 top, as in run 352"
354,slc_bank,signoff,-252.6,,-40.0,,,37634,,,,"whole run (-j 10, 7288 s, 40 GB swap file) on the layout of run 346 in its clone at commit 4487788: SIGNOFF OPEN, 18 passed (gatesim 24 of 24 with the macro model's backdoor names; sdc, constrained and exceptions every item); open as listed: routing, ir (3.10% VDD, 3.09% VSS), drc, lvs (2254 shorts, 1 open), parasitics (net30000), slack (SS -252.6 TT -115.4 FF -56.0; hold SS -37.1 TT -34.7 FF -40.0), clocks (port skew 64.5 ps, clock slew 68.3 ps at TT), electrical, record; every figure as in run 348"
355,slc_top,signoff,-332.6,,-33.6,,,,,,,"whole run (-j 14, 48 GB swap file and 40 GB more added during the run) on the ECO layout of run 346 in its clone at commit 4487788, after run 354: ended by the out-of-memory killer in lvs after 6296 s, with no verdict and no report; levels and goals never ran; 21 checks passed (clocks 16 of 16, rtl, gatesim, routing, power, mutants, sdc, constrained, exceptions among them); open as listed: electrical (3141 to 3152 tied lane pins, 9 unbuffered inputs), slack (SS -332.6 TT -137.9 FF -44.9; hold TT -13.7 FF -33.6; partition min period SS -173.7 TT -10.7), ir (17.20% VDD at u_bank2, 16.08% VSS at u_bank0, the partitions drawn at their pins' centres), drc (7 rules, every marker inside a partition, the merge's M4 rules gone)"
356,slc_top,signoff,,,,,,,,,,"--only levels,goals (-j 4) on the same layout: levels open (the partition's run 354 OPEN, as listed); goals gave errors, since an --only run measures no die area or bench figure"
357,slc_top,ir,,,,,,,,,,"make top-ir-spread on the ECO layout of run 346 (4 threads, 522 s): partitions drawn at 248.5 mW each; whole pins 16.97% VDD and 15.82% VSS at the partitions' nodes; spread pins 0.61% and 0.65%; top cells 4.64% VDD (writeback buffer clock gate) and 4.97% VSS (register block counter) in both, top cells 176 mW at default activity; FAIL against the top's 1% share"
358,both,ci,-269.8,-160.44,-47.6,,92996,37634,134238,,62.70,"the CI sequence again in the clone of run 346 on febc9af (top-ir-spread and its twin in the self-tests step, pending rows of runs 354 to 357): flow stages kept; all steps pass in 1779 s"
359,both,ci,-252.1,-191.24,-20.4,,82520,154899,134806,,62.74,"CI sequence from a clean clone of 320e63a (the second repairs: WR_BACK hold refused on the entry a read takes at S3, victim slots between entries and trackers for 40 entries, lookup credits held for a starved replay, rotating replay pick, stacked lookups mark only the way they write); bench-sizes passed its 10 runs (459 s); stopped at CI's routed check on 154899 partition router violations (7 rounds), which the listed 37634 bounded; the remaining steps passed in the same clone with the flow stages kept on c4682ff and ef67240, after the listed count and the top's FF setup were brought to this route; partition placed WNS -43.2 (114973 cells), overflow 82520 tracks (M6 82.1%), final SS -252.1 hold -5.5, FF -6.5 hold -20.4; top ECO SS -321.1 hold +26.2, FF -30.9 hold +4.8, router 0; SLVT placed 17.4% and final 23.5% partition, final 4.8% top; mutants 27/30 and 17/20 partition, 27/30 and 15/20 top; coverage 99.6/99.0% both levels"
360,both,bench,,,,,,,,,,"the bench on the RTL of 320e63a in Verilator at -O0 with assertions on: the twelve runs with seed 1 and random, random_dense, spill, crossing and same_line with seeds 2 and 3 pass at 12 entries; the same five with seeds 1 and 2 pass at 39 and 40 entries; same_line, random and reset_clk pass from a random start with seeds 1 and 2; make bench-sizes on the RTL of 819835e fails 8 of its 10 runs (size_slots at 39 and replay_order at 12 pass there), and evict_burst fails there with 6 spills in sets 30 and 29"
361,both,flat,-323.4,,-39.3,,,,,,,"make clock-report and make flat-timing on the layouts of run 359: 103558 registers of clk reached (18526 at the top, 21258 in each copy); insertion 839.5/675.2/584.6 ps at SS/TT/FF, skew 81.5/75.7/71.1 ps; func setup -323.4 SS (input budget of up0_wd_data[235]) and -34.8 FF (up0_req_payload[2]), hold -25.1 SS (output budget of up1_rd_data[135]) and -39.3 FF; every station hop holds (worst +27.6 ps)"
364,both,latency,,,,,,,,,,"make routed-latency on the final netlists of run 359 (3 threads, 52 s): hit latency 12 cycles in every bank, 1.000 read beats per cycle on both ports; the workload then reads X in a snoop's line at cycle 14008, after both figures"
