date,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-23,fma_slot,3c262eb,detail_place,-0.0125,-0.0125,,,,1263,polarity kept: 8491 synthesized cells; equivalence and sign-off equiv and rtl pass
2026-12-23,fma_slot,3c262eb,detail_place,-0.0089,-0.0089,,,,1277,polarity and register policy free: 8600 synthesized cells; all three checks pass; not adopted
2026-12-23,fma_slot,198f06f,detail_place,-0.0009,-0.0009,,,,1274,ideal clock at the slow corner; every port buffered
2026-12-23,fma_slot,198f06f,clock_tree,-0.0256,-0.0256,-0.0179,,,1286,tree of 72 cells; hold before repair
2026-12-23,fma_slot,198f06f,tree_repair,-0.0186,-0.0186,0.0101,,,1328,slow and fast corners; worst path cy_in to cy_out
2026-12-23,fma_slot,198f06f,global_route,-0.0157,-0.0157,0.0104,0,,1339,
2026-12-23,fma_slot,198f06f,detail_route,-0.0119,-0.0119,0.0096,,0,1339,extracted
2026-12-23,fma_slot,198f06f,eco,-0.0120,-0.0120,0.0106,,0,1347,repair on the routed layout gained nothing on cy_in to cy_out
2026-12-23,fma_slot,198f06f,final,-0.0120,-0.0120,0.0107,,0,1347,flow's extracted reports; the port-to-port path reads about 25 ps worse than at sign-off
2026-12-23,fma_slot,198f06f,signoff,0.0132,0.0,0.0106,0,0,1337,SIGNOFF FAIL: mutants 23 of 30 and no record row; all layout and timing checks pass
2026-12-24,fma_slot,85b87c8,detail_place,-0.0024,-0.0024,,,,1396,forwarding depth 4: 9216 synthesized cells and 1277 flops
2026-12-24,fma_slot,85b87c8,clock_tree,-0.0294,-0.0294,-0.0224,,,1410,tree of 88 cells; hold before repair
2026-12-24,fma_slot,85b87c8,tree_repair,-0.0227,-0.0227,0.0100,,,1446,slow and fast corners; worst path cy_in to cy_out
2026-12-24,fma_slot,85b87c8,global_route,-0.0192,-0.0192,0.0108,0,,1457,
2026-12-24,fma_slot,85b87c8,detail_route,-0.0169,-0.0169,0.0095,,0,1457,extracted
2026-12-24,fma_slot,85b87c8,eco,-0.0169,-0.0169,0.0121,,0,1466,hold padded; cy_in to cy_out unchanged
2026-12-24,fma_slot,85b87c8,final,-0.0169,-0.0169,0.0121,,0,1466,flow's extracted reports; the port-to-port path reads about 27 ps worse than at sign-off
2026-12-24,fma_slot,85b87c8,signoff,0.0107,0.0,0.0121,0,0,1456,SIGNOFF OPEN: mutants 23 of 30 pending; recorded
2026-12-24,koper_fma,7c7a2f5,global_route,-0.0647,-0.6571,0.0090,2891,,12975,repair buffered every net over the tiles against switching neighbours: 49659 repair buffers
2026-12-24,koper_fma,7c7a2f5,global_route,0.0051,0.0,0.0100,2474,,11682,neighbour cure off: 32240 repair buffers; overflow beside the feeders and the tile pin edges
2026-12-24,koper_fma,0329970,global_route,0.0121,0.0,0.0101,34,,10314,density 0.40 and 15% spine margin; upper layers keep a 15% reserve
2026-12-24,koper_fma,bbf1f2e,detail_route,0.0302,0.0,-0.0025,73,1376,10514,1256 spacing faults at processor 0's inner bank column pins
2026-12-24,koper_fma,44f623b,detail_place,0.0556,0.0,,,,,ideal clocks at SS
2026-12-24,koper_fma,44f623b,tree_repair,0.0251,0.0,0.0083,,,10152,slow and fast corners; ctl_clk delayed by 11 buffers to the clk register latency
2026-12-24,koper_fma,44f623b,global_route,0.0158,0.0,0.0101,75,,10443,75 tracks over the reserve beside the feeder crossbar with free tracks left
2026-12-24,koper_fma,44f623b,detail_route,0.0427,0.0,0.0007,,0,10443,extracted; banks on the M5 track phase
2026-12-24,koper_fma,44f623b,eco,0.0424,0.0,0.0120,,0,10639,hold padded under 5 ps on the routed layout
2026-12-24,koper_fma,44f623b,final,0.0424,0.0,0.0120,,0,10639,three corners; hold at SS 0.0203; 74317 cells besides fill
2026-12-24,koper_fma,44f623b,flat,0.0202,0.0,0.0121,,,,both levels flat at SS and FF in both modes; worst register path inside a tile
2026-12-24,koper_fma,9863241,tree_repair,0.0329,0.0,0.0100,,,10117,every chain through its tile first
2026-12-24,koper_fma,9863241,global_route,0.0145,0.0,0.0100,87,,10419,overflow beside the feeder crossbar with free tracks left
2026-12-24,koper_fma,9863241,detail_route,0.0380,0.0,0.0077,,0,10419,extracted; routed repair found nothing under its 5 ps hold floor
2026-12-24,koper_fma,9863241,final,0.0380,0.0,0.0077,,0,10419,three corners; hold at SS 0.0218; 68457 cells besides taps and fill
2026-12-24,koper_fma,9863241,flat,0.0202,0.0,0.0092,,,,both levels flat at SS and FF in both modes; worst register path inside a tile
2026-12-24,koper_fma,9863241,signoff,,,,,,10419,"whole run unfinished at landing: slack 36 of 36, routing and power pass; electrical port_buffers fails (21 ports); drc gatesim ir mutants levels unjudged"
2026-12-24,koper_fma,9863241,slvt_share,,,,,,,own check: 3681 SLVT cells of 154419 in the top and eight tiles (2.4%)
2026-12-24,fma_slot,ac6402d,signoff,0.010657,,0.012089,,0,1456,whole run SIGNOFF PASS on six cores in 13 minutes; figures recorded
2026-12-24,koper_fma,16849fa,global_route,0.0187,0.0,0.0041,0,,,port buffers; chains by clock leaf; M5 straps apart; rows 3.5 um from tile pins; 1 track after repair cleared by routing all nets again
2026-12-24,koper_fma,9ec6df2,global_route,0.0136,0.0,0.0102,0,,9835,2 um M8 and M9 straps every 10 um; no overflow before or after repair
2026-12-24,koper_fma,9ec6df2,detail_route,0.0354,0.0,0.0080,,0,9835,extracted; routed repair found nothing to mend
2026-12-24,koper_fma,9ec6df2,final,0.0354,0.0,0.0080,,0,9835,three corners; hold at SS 0.0282; 61483 cells besides taps and fill; 4680 hold buffers
2026-12-24,koper_fma,9ec6df2,flat,0.0202,0.0,0.0103,,,,both levels flat at SS and FF in both modes; worst register path inside a tile
2026-12-24,koper_fma,9ec6df2,slvt_share,,,,,,,own check: 3874 SLVT cells of 147411 in the top and eight tiles (2.6%)
2026-12-24,koper_fma,9ec6df2,signoff,0.043111,,0.007272,,0,9835,whole run: 28 checks pass (ir VDD 0.98% VSS 0.90%; drc; levels); electrical failed only on its stale pending row
2026-12-24,both,905efef,make_signoff,0.043111,,0.007272,,0,9835,clean checkout: 24 steps pass; SIGNOFF PASS fma_slot and koper_fma (lock N/A outside the workspace); DEFs identical to the working build
2026-12-24,koper_fma,ae87b7d,signoff,0.043111,,0.007272,,0,9835,"whole run SIGNOFF PASS in the working tree, lock compared; figures as recorded before"
2026-12-24,fma_slot,944576b,eco,0.0095,,0.0090,,,,flow timing correlated to sign-off: routed repair finds nothing to repair
2026-12-24,fma_slot,944576b,signoff,0.009488,,0.009043,,0,1430,whole run SIGNOFF PASS under the limits of the RTL freeze; 80 worst endpoints within 0.6 ps of the flow
2026-12-24,fma_slot,944576b,drc_seeds,,,,,0,,"drc alone with seeds 2 and 3: 28 of 28 windows each, 0 markers"
2026-12-24,koper_fma,944576b,final,0.0594,,0.0071,0,0,9848,rebuilt on the correlated flow: eco nothing to repair; 4954 hold buffers
2026-12-24,koper_fma,944576b,flat_timing,0.0414,,0.0071,,,,own check: register paths at SS and FF; crossings +380.5/+67.0 and +136.5/+100.4 at SS
2026-12-24,koper_fma,944576b,signoff,0.05954,,0.007139,,0,9848,"whole run SIGNOFF PASS in the working tree, lock compared; 80 worst endpoints within 0.2 ps of the flow"
2026-12-24,koper_fma,944576b,drc_seeds,,,,,0,,"drc alone with seeds 2 and 3: 122 of 608 windows each, 239 of 608 over three runs"
2026-12-24,both,90fecbb,make_signoff,0.05954,,0.007139,,0,9848,release 1.0 from a clean clone beside the working checkout: 30 steps pass in 80 minutes; SIGNOFF PASS fma_slot and koper_fma with the lock compared; DEFs identical to the working build; hand-off views built and read
2026-12-24,koper_fma,939af34,final,0.0595,0,0.0054,0,0,9901,clock structure A (939af34 with each feeder's word and odd gates on one buffer of their own): 4829 hold buffers; register arrival 388.6 ps at SS
2026-12-24,koper_fma,939af34,final,0.0502,0,0.0080,0,0,9782,"clock structure B (939af34 as committed), kept for release 1.1: 4380 hold buffers; register arrival 390.7 ps at SS"
2026-12-24,koper_fma,939af34,global_route,,,,2,,,clock structure C (939af34 with the banks built as skew by the tree builder): 5591 hold buffers at global route; register arrival 412.4 ps; overflow refused
2026-12-24,koper_fma,939af34,global_route,,,,2,,,clock structure D (939af34 with the 1.0 tree of BUFx4 to BUFx12): 3636 hold buffers at global route; register arrival 368.3 ps; overflow in the first feeder refused
2026-12-24,koper_fma,939af34,global_route,,,,1,,,clock structure D0 (939af34 with the 1.0 tree and the 1.0 scan order): 4450 hold buffers at global route; overflow beside the load registers refused
2026-12-24,both,939af34,make_signoff,0.050133,,0.007795,,0,9783,release 1.1 from a clean clone beside the working checkout: 33 steps pass in 112 minutes; SIGNOFF PASS fma_slot and koper_fma under the release bars with the lock compared; 4380 hold buffers at the top; top power 80.88 mW
2026-12-24,koper_fma,939af34,drc_seeds,,,,,0,,"drc alone with seeds 4 and 5 on the 1.1 top: 122 of 608 windows each, 232 of 608 with the release run"
2026-12-24,koper_fma,7157f3b,global_route,,,,1,,,clock structure D (BUFx4 added to the tree) with the cells beside each crowded edge padded by a site and legalized before each full pass (reach 2 um then 5 um; scratch copy): the last crowded edge moved along the VDD strap column at x = 80 um and stayed; not kept
2026-12-24,koper_fma,7157f3b,global_route,,,,1,,,clock structures B and D with the VSS straps on M6 half a pitch from the VDD straps (scratch copies): both overflow by 1 track in the first feeder; B's worst spine to tile path -4.1 ps; not kept
2026-12-25,koper_fma,7157f3b,record,0.050133,,0.007795,,,9783,sign-off placement routing power and slack with --record on the 1.1 top layout (same final DEF as the release run): 4 checks pass; runs/signoff.csv now holds 1.1's figures
2026-12-25,koper_fma,939af34,drc_seeds,,,,,0,,"drc alone with seeds 6 to 14 on the 1.1 top in the release clone: 122 of 608 windows each and 0 markers; with the release run and seeds 4 and 5, 373 of 608 windows (61.3%)"
2026-12-25,koper_fma,2afbb55,global_route,,,,0,,,structure B rebuilt from the committed scripts in a scratch copy: register arrival 390.7 ps at the tree stage and 4380 hold buffers at global route as in the release; the build is repeatable
2026-12-25,koper_fma,2afbb55,global_route,,,,1,,,B with every top clock gate upsized from ICGx1 to ICGx4 (ICGx2) before the tree (scratch copies): 375.2 (368.2) ps at the tree stage; 3702 (3130) hold buffers; overflow 1 (2) in the first feeder; not kept
2026-12-25,koper_fma,2afbb55,global_route,,,,3,,,B with each top clock gate copied per placed cluster of 32 (24) registers (325 and 460 copies; scratch copies): 377.4 (359.3) ps at the tree stage; 4056 (3701) hold buffers; overflow 3 (1); not kept
2026-12-25,koper_fma,2afbb55,global_route,,,,0,,,M6 straps of the core narrowed from 0.288 to 0.16 um (scratch copy) with structure B: no overflow; 369.0 ps at the tree stage; 4117 hold buffers; built to the end as layout g0
2026-12-25,koper_fma,2afbb55,global_route,,,,0,,,0.16 um M6 straps with gates upsized to ICGx2 (ICGx4) (scratch copies): 384.2 (420.2) ps at the tree stage; 4175 (4234) hold buffers; no overflow after repair; not kept
2026-12-25,koper_fma,2afbb55,global_route,,,,2,,,0.16 um M6 straps with structure D (BUFx4 in the tree) and with D and ICGx2 (scratch copies): 372.0 and 386.9 ps at the tree stage; 4110 and 3541 hold buffers; overflow 2 and 0; not kept
2026-12-25,koper_fma,2afbb55,clock_tree,,,,,,,"0.16 um M6 straps with gate copies per 24 (32) registers (scratch copies): the tree builder went to nine levels with latencies up to 442.8 (385.9) ps; with the trunk nets on M6 and M7 as well, 413.9 ps; not kept"
2026-12-25,koper_fma,2afbb55,final,0.0694,0,0.0058,0,0,9841,"0.16 um M6 straps with structure B and its five trunk nets given a double-width rule on M6 and M7 (scratch copy): 352.4 ps at the tree stage but 377.5 ps at the final extraction, with ctl_clk 33 ps behind; 4084 hold buffers; not kept"
2026-12-25,koper_fma,2afbb55,final,0.0480,0,0.0067,0,0,9830,0.16 um M6 straps with structure B to the final layout (g0; the working build from the committed grid gives the same final DEF): clk registers at 368.8 ps at SS and 218.2 at FF; 4117 hold buffers; 0 routing violations
2026-12-25,koper_fma,448ad19,signoff,0.04801,,0.006446,,0,9831,whole sign-off of the top on layout g0 under the release bars: SIGNOFF PASS (30 passed); power 81.240 mW over 1.0's 81.06; clk registers 368.8 ps at SS; IR drop 1.14%; not released
2026-12-25,koper_fma,448ad19,global_route,,,,1,,,g0 with setup repair at global route on the failing ends alone (scratch copy): 6 cells sized instead of 1722; overflow 1 in the first feeder; the same with M2 and M3 reserve at 20% also overflow 1; not kept
2026-12-25,koper_fma,448ad19,eco,0.0451,,0.0068,0,0,9831,g0 with an area recovery on the routed layout at a 35 ps setup floor (scratch copy): the round resized 4200 cells and was undone by the repair as a loss; not kept
2026-12-25,koper_fma,448ad19,final,0.0292,0,0.0055,0,0,,density screens of 30% over both feeders' crossbar bands in global placement on the 0.16 um grid with setup repair at global route on failing ends alone (s1; scratch copy): no overflow at any pass; clk registers 366.8 ps; 4047 hold buffers; sign-off power and slack checks: 81.292 mW and +29.2 ps; not released
2026-12-25,koper_fma,448ad19,global_route,,,,0,,,the same screens on the 0.288 um grid (s2) and each screen layout with structure D (scratch copies): all route; 366.5 ps with 5241 hold buffers on the 0.288 um grid; D 405.5 and 373.5 ps with 6199 and 5305; not kept
2026-12-25,koper_fma,448ad19,final,0.0434,0,0.0133,0,0,,s1 with the global-route setup repair aiming at 20 ps and the routed layout repaired to +35 ps (scratch copy): clk registers 367.1 ps; 4682 hold buffers; power not measured; not released
2026-12-25,koper_fma,448ad19,revert,,,,,,,grid and plan back to 939af34's: on the 0.16 um straps the top's power at the workload read over 1.0's in every layout measured; release 1.1 stays 939af34
2026-12-25,koper_fma,939af34,drc_seeds,,,,,0,,drc alone with seeds 15 to 18 on the 1.1 top in the release clone: 122 of 608 windows each and 0 markers; with the release run and seeds 4 to 14: 398 of 608 windows (65.5%)
2026-12-25,koper_fma,7679324,final,0.0613,0,0.0133,2,0,9681,tree built on SLVT BUFx8 and BUFx12 (scratch copy sl1): nine levels; clk registers 339.6 ps at the tree stage; 3312 hold buffers; power 80.935 mW; global routes 2 tracks over on M2 beside the first feeder; detailed routing from them (overflow gate raised for this try alone) closed with 0 violations; not kept
2026-12-25,koper_fma,7679324,global_route,,,,2,,,sl1 with density screens over both feeder crossbars (sl2): 348.4 ps at the tree stage and 2267 hold buffers at global route against 1474; 2 tracks over near slot 2; not kept
2026-12-25,koper_fma,7679324,global_route,,,,7,,,sl1 with half the M2 tracks reserved in the crowded gcells and all nets routed again (sl4): 7 tracks over (8 with a ring of gcells round them); a smaller M2 reserve and more congestion iterations left 1 or 2; not kept
2026-12-25,koper_fma,7679324,final,0.0791,0,0.0131,0,0,9770,LVT tree with every tree buffer swapped to SLVT afterwards (sl3): 833 cells; clk registers 336.5 ps; 4266 hold buffers; power 81.383 mW over 1.0's; not kept
2026-12-25,koper_fma,7679324,final,0.0787,0,0.0081,0,0,9733,LVT tree with the 126 buffers that drive tree buffers swapped to SLVT (sl5): clk registers 346.6 ps at SS and 220.5 at FF; 3769 hold buffers; flat setup +41.3 ps and hold +8.4 ps; 1 M2 track over until M4 to M7 gave up their reserve in a last global route; kept
2026-12-25,both,1bb65e4,make_signoff,0.078709,,0.008209,,0,9734,first run for 1.1.1 from a clean clone beside the working checkout: 32 of 33 steps pass in 92 minutes; tile SIGNOFF PASS; the top fails only its record check (setup slack moved 28.6 ps against 1.1's recorded figures); not released
2026-12-25,both,352845d,make_signoff,0.078709,,0.008209,,0,9734,release 1.1.1 from a clean clone beside the working checkout on a replaced machine: 33 steps pass in 47 minutes; SIGNOFF PASS fma_slot and koper_fma under the release bars with the lock compared; figures equal the working build's; 3769 hold buffers at the top; top power 80.946 mW
2026-12-25,koper_fma,352845d,drc_seeds,,,,,0,,drc alone with seeds 4 to 18 on the 1.1.1 top in the release clone: 122 of 608 windows each and 0 markers; with the release run: 395 of 608 windows (65.0%); seeds 4 to 10 alone with it 336 (55.3%)
2026-12-25,koper_fma,33608cd,final,0.0465,0,0.0079,0,3,9845,working tree on 33608cd: spare sets (35 on the top at a reach of 30 um) with the spare flip-flops on the clock ports: 3 router violations on M5 beside the read data pins of u_proc1_bank5 where a set stood against the bank's pin edge; a further router call left them; not kept
2026-12-25,koper_fma,33608cd,final,0.0421,0,0.0067,0,0,9929,spare sets kept 6 um from the tiles and banks (39 on the top; 4 in the tile): clean route; the tree builder built 1039 buffers at depth 9 with the spare flip-flops on the ports; clk registers 377.9 ps at SS; 4296 hold buffers; not kept
2026-12-25,koper_fma,33608cd,final,0.0815,0,0.0062,0,0,9837,experiment: the same top spares on 1.1.1's tile (no tile spares): 1023 tree buffers; clk registers 341.6 ps at SS; 3488 hold buffers; shows that the top's hold count moves with the tile's views as well as with its own spares
2026-12-25,koper_fma,33608cd,final,0.0314,0,0.0074,0,0,9807,spare flip-flops taken off the ports before the tree and hung by arrival after it: 726 tree buffers at depth 8; clk registers 326.8 ps at SS; 3668 hold buffers; one register 0.4 um beyond the reach after legalizing; sign-off setup +31.4 ps and hold +7.2 ps (slack only)
2026-12-25,both,3035d1d,final,0.0348,0,0.0074,0,0,9787,release 1.2 layout: sets placed for a reach 3 um short of the checked one (46 on the top and 6 in the tile); 743 tree buffers; clk registers 326.0 ps at SS and 203.2 at FF; 3511 hold buffers; tile setup +10.4 ps and hold +9.2 ps (SIGNOFF PASS with --record)
2026-12-25,koper_fma,3035d1d,signoff_record,0.034817,,0.007433,,0,9791,whole sign-off run with --record on the layout of 3035d1d: SIGNOFF FAIL on clocks alone (clock slew 73.4 ps at TT against 60 on 70 pins where five spare flip-flops had joined one leaf); power 80.382 mW; DRC 0 markers; not kept
2026-12-25,koper_fma,0156e5c,final,0.037031,0,0.007552,0,0,9785,spare flip-flops hung with at most 80 um of added wire a tree net: clocks check 16 of 16; 3409 hold buffers; clk registers 328.7 ps at SS and 204.5 at FF; flat setup +34.2 ps and hold +8.9 ps; sign-off slack, power (80.508 mW), placement, routing, size and exceptions recorded with --record
2026-12-25,both,723db23,make_signoff,0.037031,,0.007552,,0,9786,release 1.2 in the working checkout: 33 steps pass in 49 minutes; SIGNOFF PASS fma_slot and koper_fma under the release bars; 3409 hold buffers; top power 80.508 mW; spares: tile 6 sets (102 cells) and top 46 sets (782 cells)
2026-12-25,both,723db23,make_signoff,0.037031,,0.007552,,0,9786,release 1.2 from a clean clone beside the working checkout: 33 steps pass in 61 minutes; SIGNOFF PASS both levels under the release bars with the lock compared; DEFs byte-identical to the working build's; top mutants 86.7% (middle-lead proof stopped at its limit) against 90% in the working checkout
2026-12-25,koper_fma,723db23,drc_seeds,,,,,0,,drc alone with seeds 4 to 9 and 14 on the 1.2 top (working build; DEF identical to the release run's): 122 of 608 windows each and 0 markers; with the release run 338 of 608 windows (55.6%) against 507 for independent draws; seed 15 stopped and not counted
2026-12-25,koper_fma_eco1,b909960,eco1,0.0312,0,0.0532,,0,9781,ECO 1 on release 1.2's final top: 10 spare cells of 5 sets taken; 27 nets changed; 0 router violations and 0 antenna nets; new paths at least +220.4 ps setup (SS) and +53.2 ps hold (FF) at the flow's extraction; no hold repair needed
2026-12-26,koper_fma_eco1,d7af1ce,signoff_record,0.037029,,0.007562,,0,9785,whole run with --record in the working checkout: 29 passed, levels failed (the tile's GDS rebuilt since its last run), so its power left the tiles out (61.455 mW); frozen 0 cells added, removed, moved or resized and 30 nets rerouted; equiv and rtl against the patched RTL pass; mutants 27 of 30 and 20 of 20
2026-12-26,fma_slot,d7af1ce,signoff,0.010383,,0.009221,,0,1447,whole tile run under the release bars on its rebuilt GDS (byte-identical DEF): SIGNOFF PASS
2026-12-26,koper_fma_eco1,d7af1ce,signoff_record,,,,,,,power check alone with --record after the tile's run: 80.509 mW, which replaced the whole run's figure
2026-12-26,koper_fma_eco1,d7af1ce,drc_seeds,,,,,0,,drc alone with seeds 8 14 5 4 16 and 17 on the change's GDS and the record run's draw: 122 windows each and 0 markers; 40 of the 49 windows that hold the changed wires judged and 9 unchecked
2026-12-26,both,689be45,make_signoff,0.037029,,0.007562,,0,9786,ECO 1 from a clean clone beside the working checkout: 42 steps pass in 110 minutes; SIGNOFF PASS fma_slot koper_fma and koper_fma_eco1 under the release bars with the lock compared; DEFs byte-identical to the working build's; the change's mutants 86.7% (middle-lead proof stopped at its limit); hand-off views of both revisions
2026-12-26,fma_slot,199d206,signoff,0.010383,,0.009221,,0,1447,whole tile run on this machine's fresh build (tile DEF byte-identical to the release's): SIGNOFF PASS
2026-12-26,koper_fma_eco2,faa64ce,eco2,,,,,0,9785,eco2 stage on ECO 1's final top: spare_11_flop spare_8_flop spare_45_inv_0 spare_11_inv_0; 9 nets changed and 0 routing violations; new endpoints at least +650.7 ps setup and +22.7 ps hold at FF; reset tree +89.3 ps at SS against +118.1 before
2026-12-26,koper_fma_eco2,faa64ce,eco2_hold_floor,,,,,,,the same stage with ECO_HOLD_FLOOR=100 stops on five endpoint-corner pairs as it should
2026-12-26,koper_fma_eco2,faa64ce,signoff_partial,0.037026,,0.007519,,,,equiv rtl structure crossings frozen slack clocks electrical before the bench patch: 8 passed; frozen 0 cells added removed moved or resized and 11 nets rerouted
2026-12-26,koper_fma_eco2,6d47463,signoff_record,0.037026,,0.007519,,0,9785,whole run with --record in the working checkout: SIGNOFF PASS 30 passed; power 80.510 mW; mutants 27 of 30 and 20 of 20; bench 16 of 16 and gatesim 24 of 24 with reset_accept
2026-12-26,koper_fma_eco2,6d47463,drc_seeds,,,,,0,,drc alone with seeds 8 14 5 and 4 on the change's GDS and the record run's draw: 122 windows each and 0 markers; 23 of the 24 windows that hold the changed wires judged and 1 unchecked
2026-12-26,all,b6a1ad2,make_signoff,0.037026,,0.007519,,0,9785,ECO 2 from a clean clone beside the working checkout: every level built with DEFs byte-identical to the working build's; SIGNOFF PASS fma_slot and koper_fma under the release bars; stopped in ECO 1's run (layout as its own release run) to fit the session; then koper_fma_eco2 whole under the release bars SIGNOFF PASS 31 passed with record 22 of 22; its own checks and the hand-off of both revisions pass
