run,date,commit_or_rtl_hash,stage,clock_ps,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
cts-01,2026-12-19,RTL before 23:45 (86980 synthesized cells),cts,1111,-232.9,-3674184,2.0,,,19409,,scan_en setup timed through the crossing bound; SRAM clocks on leaf nets (rclk 477 ps); 18124 hold buffers; repair figures of both corners
cts-02,2026-12-20,c32ca438947c,cts,1111,24.4,0,10.0,,,18958,,scan_en setup cut in layout constraints; SRAM clock buffers; 16433 hold buffers (+7.4% area); repair figures of both corners
cts-03,2026-12-20,c32ca438947c,cts,1111,8.8,0,7.4,,,18077,113653,scan chains ordered by clock leaf; BUFx12f SRAM clock buffers; 4747 hold buffers; placement estimates; hold at fast corner; cells include taps
cts-04,2026-12-20,c32ca438947c,cts,1111,6.6,0,4.1,,,18095,113867,tree skew 29.9 ps; 5302 hold buffers; placement estimates; hold at fast corner; cells include taps
grt-01,2026-12-20,c32ca438947c,grt,1111,14.4,0,7.9,22,,18231,115450,22 edges one track over derated capacity with free tracks; adjustment trials gave 16 and 14; global-route estimates; hold at slow corner; cells include taps
route-01,2026-12-20,c32ca438947c,route,1111,,,,22,313,,,313 violations at the east prefetch macro pins; macro moved 0.032 um in a trial routed with 0 violations
final-01,2026-12-20,dd8a8f8cab15,final,1111,47.3,0,-1.1,8,0,16536,97363,old die 154.656 x 231.120; extracted; flow report hold -1.1 ps at one arr_* path at slow corner; sign-off slack and electrical passed; floorplan check failed at 42.8% utilization
final-02,2026-12-20,dd8a8f8cab15,final,1111,14.8,0,-0.3,30,0,,,die resized to 148.608 x 222.480; extracted; register clock spread 41.2 ps at slow corner; flow report hold -0.3 ps at one arr_* path at fast corner
final-03,2026-12-20,dd8a8f8cab15,final,1111,24.2,0,0.4,26,0,16558,98404,tree bounded by -max_skew 25; register clock spread 28.6 ps slow; sign-off slack passed with hold +0.1 ps at FF on an arr_* input path
final-04,2026-12-20,dd8a8f8cab15,final,1111,15.0,0,4.8,27,0,16677,99748,layout-only -10 ps minimum input delay; register clock spread 57.8 ps slow from the SRAM clock buffer loading a BUFx2 of the tree
final-05,2026-12-20,dd8a8f8cab15,final,1111,19.7,0,8.6,26,0,16693,99870,SRAM clocks on two-buffer branches; register clock spread 29.5 ps slow and 21.8 ps fast; hold +16.8 ps slow; 6903 hold buffers
final-06,2026-12-20,dd8a8f8cab15,final,1111,6.5,0,5.9,34,0,16670,99800,"SRAM clocks on three-buffer branches from three levels above the leaf; clock pins 315.8-362.7 ps at SS with macros; register late spread 25.0 ps SS and 21.5 ps FF; 6866 hold buffers; sign-off slack, electrical and clocks passed (setup +13.3 ps SS, hold +7.8 ps FF, skew 24.7 ps)"
place-01,2026-12-19,21719e0f (RTL hash),place,1111,0.0,0,-7.1,62,,17548,108232,placement estimate; -17.6 ps WNS and -126.7 ps TNS at 1069.5 ps; depth 2
signoff-01,2026-12-20,bcab52b,signoff,1111,,,,,0,,98404,"whole sign-off on final-03 (97 min): ir failed (VDD 6.34%, VSS 5.59%); sdc failed on a stale 1.0695 ns target; record had no row; 26 checks passed and 5 had nothing to judge"
final-07,2026-12-20,6d257a0,final,1111,19.7,0,8.9,178,0,16733,100640,dense M5 M6 and M7 straps over the tail banks; 49 M7 reservation stripes (33.8%); clk_core spread with macros 57.7 ps at the tree stage; SLVT 2.7%
eco-01,2026-12-20,533b46f,eco,1069.5,3.6,0,8.9,,0,,100978,timing round on final-07: 118 cells resized and 338 buffers added (0.43% of instances); 933 nets routed again; base at 1069.5 ps was -20.6 ps on 12 endpoints
cts-04,2026-12-20,74e8c1a (trial copy),cts,1111,2.8,0,,,,,,trial not committed: SRAM branches that clocked their macro after the latest register lost their middle buffer; clk_core spread with macros 57.7 -> 41.2 ps at the tree stage; registers alone 40.5 ps by the same measure
signoff-02,2026-12-20,6d257a0,signoff,1111,23.3,0,6.7,,0,15209,100640,whole sign-off on final-07 (90 min): 27 checks passed; ir met its limit (1.45% VDD 1.42% VSS) and failed only on two stale pending rows; record wrote its first rows
eco-02,2026-12-20,b288201,eco,1069.5,4.8,0,8.9,,0,,100978,round again with the base's 33.3 ps setup uncertainty: 127 cells resized and 338 buffers added (0.44%); 959 nets routed again
signoff-eco-01,2026-12-20,533b46f,signoff,1069.5,3.7,0,8.6,,0,15236,100978,"whole sign-off of eco-01 (87 min): 28 checks passed; sdc failed on 32.1 ps of setup uncertainty against the limit's 33.3 ps; frozen passed with 0 changes to ports, logic, clock tree, pins and outline"
signoff-03,2026-12-20,6d257a0,signoff,1111,23.3,0,6.7,,0,15209,100640,"whole sign-off on final-07 again (95 min): SIGNOFF PASS, 29 checks passed, 5 not applicable; record matched signoff-02"
signoff-eco-02,2026-12-20,b288201,signoff,1069.5,0.95,0,8.6,,0,15236,100978,"whole sign-off of eco-02 (89 min): SIGNOFF PASS, 29 checks passed, 5 not applicable; frozen 0 changes; 0.44% of instances touched"
cts-05,2026-12-20,de4a247 (trial1),final,1111,18.98,0,8.83,178,0,,,SRAM branches chosen by timed arrival; skew at SS clk_core 45.1 -> 33.1 ps and clk_dq 46.9 -> 14.5 ps (final database with parasitics); 5493 hold buffers (6141 before)
final-08,2026-12-20,9aa1ef5 (trial B),final,1111,17.06,0,9.52,28,0,,,M6 straps over the tail banks every 3.072 um; 178 -> 28 gcell edges over capacity; drop 1.52% -> 1.49% (estimate); 0.16 um straps at 1.536 um gave 55 edges and 1.86%
eco-03a,2026-12-20,trial1 round,eco,1069.5,3.43,0,8.83,,0,,,both corners in one session: start -17.28 ps and -367.4 ps TNS; two passes; 153 resized; no buffer with -hold_missed_only
eco-03b,2026-12-20,trial1 round,eco,1069.5,7.09,0,8.83,,0,,,one corner a session with free test pins: start -17.28 ps and -371.4 ps TNS; one pass; 152 resized; sign-off slack check +9.39 ps setup and +8.0 ps hold
eco-03c,2026-12-20,13afc65 (working tree),eco,1069.5,10.23,0,9.52,,0,16644,,one corner a session with held test pins: start -22.29 ps and -813.19 ps TNS; two passes (routed +5.23 then +10.51 ps in the round); 326 resized and 6 moved (0.31%); no buffer
signoff-04,2026-12-20,13afc65 (working tree),signoff,1111,,,,,,,,make signoff with a miss present (lock only and a missing floorplan DEF): every step ran and the target failed at the end with base-checks and eco-checks
handoff-01,2026-12-20,bf15561 (working tree),handoff,1111,19.7,0,8.9,,,,,hand-off views read back: M7 opened in the abstract (49 stripes); four stand-alone SDC within 0.001 ps of the committed constraints; ECO views not run
mutant-01,2026-12-20,bf15561,mutants,,,,,,,,,survivor 17 (oldest entry of tail bank 6) proved equal by the model checker in 216 s; the equivalence checker gave no answer in 600 s; the control mutant differs
signoff-05,2026-12-20,2c1b0b8 (clean clone),signoff,1111,21.3,0,8.5,,0,15120,,first clean make signoff: base SIGNOFF FAIL on electrical only (arr_queue[57] without its buffer); 27 checks passed; every own check passed on both layouts; ECO run stopped
final-09,2026-12-20,b23add7 (clean clone),final,1111,22.82,0,9.56,42,0,15120,99445,base from a clean clone: held port nets; skew at SS clk_core 39.6 ps and clk_dq 15.4 ps; 5099 hold buffers; SLVT 4.0%
eco-04,2026-12-20,b23add7 (clean clone),eco,1069.5,9.20,0,9.56,,0,15120,99445,round on final-09: start -4.00 ps and -8.12 ps TNS; one pass (routed +9.55 ps in the round); 39 resized and 7 moved (0.04%); no cell added; no hold miss
signoff-06,2026-12-20,b04d7d9 (clean clone),signoff,1111,31.3,0,8.7,,0,15120,99445,make signoff: base SIGNOFF PASS (28 passed; 58 min); skew 27.7 ps; port skew 15.9 ps; drop 1.52% (estimate); 98.06 mW; every own check passed
signoff-eco-03,2026-12-20,b04d7d9 (clean clone),signoff,1069.5,15.6,0,8.7,,0,15120,99445,make signoff: ECO SIGNOFF PASS (29 passed; 57 min); frozen 0 changes; goals 4 of 4 with period at most 1.0695 ns; drop 1.54% (estimate); 101.0 mW
handoff-02,2026-12-20,b23add7 (clean clone),handoff,1111,,,,,,,,views of both revisions read back with no mismatch; eight stand-alone SDC within 0.5 ps of the committed constraints
signoff-eco-04,2026-12-20,copy of 28aa90c with the ECO at 1.111 ns,signoff,1111,36.3,0,8.7,,,,,the ECO configuration's period goal fails a revision timed at 1.111 ns (period_ns 1.111 against at most 1.0695); bench did not build in the copy
handoff-03,2026-12-20,2e8e6b1 (clean clone),handoff,1111,,,,,,,,read-back compares the fast and slow models: fast clock-to-output 0.51 to 0.56 of slow on both revisions; fails on a copy whose fast model is the slow one
release-01,2026-12-20,2e8e6b1 (clean clone),release,1111,31.3,0,8.7,,0,15120,99445,"SIGNOFF PASS with --release, 29 passed; record 19 of 19 within 2%; layouts equal to signoff-06; drop 1.52% (estimate)"
release-eco-01,2026-12-20,2e8e6b1 (clean clone),release,1069.5,15.6,0,8.7,,0,15120,99445,"SIGNOFF PASS with --release, 30 passed; record 19 of 19 within 2%; mutants 28 of 30 (survivor 15 unrecorded in signoff-eco-03); drop 1.54% (estimate)"
drc-01-seed2,2026-12-20,2e8e6b1 (release build),drc,1111,,,,,0,,,"signoff --only drc --seed 2 on the release base GDS: PASS in 1051 s, 69 of 345 windows; stock markers 49952 in 15 rules not judged"
drc-01-seed3,2026-12-20,2e8e6b1 (release build),drc,1111,,,,,0,,,"signoff --only drc --seed 3 on the release base GDS: PASS in 1077 s, 69 of 345 windows; stock markers 50367 in 15 rules not judged"
drc-01-seed4,2026-12-20,2e8e6b1 (release build),drc,1111,,,,,0,,,"signoff --only drc --seed 4 on the release base GDS: PASS in 1066 s, 69 of 345 windows; stock markers 49355 in 16 rules not judged"
drc-01-seed5,2026-12-20,2e8e6b1 (release build),drc,1111,,,,,0,,,"signoff --only drc --seed 5 on the release base GDS: PASS in 1070 s, 69 of 345 windows; stock markers 48814 in 15 rules not judged"
drc-01-seed6,2026-12-20,2e8e6b1 (release build),drc,1111,,,,,0,,,"signoff --only drc --seed 6 on the release base GDS: PASS in 1094 s, 69 of 345 windows; stock markers 51632 in 14 rules not judged"
mutant-02,2026-12-20,b7c6e8a (working tree),mutants,1069.5,,,,,,,,"starve forces pair reads in consecutive cycles (20 of 32): ECO draw 28 -> 29 of 30, base 29 of 30, mutant 15 caught at cycle 1295; figures unchanged"
drc-01-eco-seed2,2026-12-20,2e8e6b1 (release build),drc,1069.5,,,,,0,,,"signoff --only drc --seed 2 on the release ECO GDS: PASS in 1382 s, 69 of 345 windows; stock markers 50003 in 15 rules not judged"
grade-01,2026-12-21,ee94048 (released base of final-09),report,1000,-73.5,-15059,,,,15120,,"released base timed at 1.000 ns with the grade's constraints: 685 failing endpoints; grouping and issue -73.5, macro read -70.4, tail-state loop -42.8, pointer window -38.2, ports -32.7, configuration -30.7; flow report with the base's constraints at 1000 ps -70.2 ps, -12965 ps over 576"
grade-02a,2026-12-21,0d6c566 (working tree),final,1000,11.57,0,9.30,42,0,,,"1 GHz grade from the frozen RTL; synthesis met 1000 ps by its estimate (79133 cells, same area as at 1111); skew clk_core 51.5 ps at SS with tail banks 5 and 6 early: target miss; SLVT 9.1%"
grade-02b,2026-12-21,5a5d935,final,1000,19.15,0,8.76,38,0,15264,100926,"four more SRAM branch variants: banks 5 and 6 at +0.1 and +5.2 ps; skew clk_core 34.5 ps and clk_dq 23.5 ps at SS; SLVT 11.1%; 7728 hold buffers; own checks passed"
signoff-1ghz-01,2026-12-21,5a5d935,signoff,1000,13.4,0,9.5,,0,15264,100926,"SIGNOFF PASS with --record (29 passed; 56 min); skew 32.4 ps; port skew 19.9 ps; drop 1.88% VDD and 2.36% VSS (estimate); 107.9 mW (estimate); frozen 7 of 7; 29 of 30 mutants"
release-02,2026-12-21,fea906d (clean clone),signoff,1111,31.3,0,8.7,,0,15120,99445,"make signoff --release of three revisions, exit 0 in 2 h 53 min: base SIGNOFF PASS (29 passed; 55 min); record 19 of 19; released-1.0 checksums matched"
release-eco-02,2026-12-21,fea906d (clean clone),signoff,1069.5,15.6,0,8.7,,0,15120,99445,"same make signoff: ECO SIGNOFF PASS (30 passed; 52 min); record 19 of 19; mutant 15 caught, 29 of 30"
release-1ghz-01,2026-12-21,fea906d (clean clone),signoff,1000,13.4,0,9.5,,0,15264,100926,"same make signoff: 1 GHz grade SIGNOFF PASS (30 passed; 59 min); record 19 of 19; layout equal to signoff-1ghz-01's; drop 2.36% VSS (estimate)"
config-eco-01,2026-12-21,a726a91,eco,1069.5,8.37,0,9.56,,0,15164,99935,"configuration stepping on the routed 935 MHz database: 8 AND3 and 2 pin buffers on the lanes' decodes, 48 spare clusters (480 cells); 490 added, none resized, moved or removed (0.47%); every arr_desc, arr_sop and arr_eop end +10.03 ps or more; figures of the flow's reports after extraction"
signoff-config-eco-01,2026-12-21,a726a91 (working tree),signoff,1069.5,10.5,0,8.7,,0,15164,99935,"SIGNOFF FAIL with --record (27 passed; failed design: 13 bench runs, coverage: compile error in the patched bench; 57 min); frozen 9 of 9; drop 1.54% (estimate); 101.0 mW (estimate); 29 of 30 mutants"
signoff-config-eco-02,2026-12-21,1da30c8,signoff,1069.5,,,,,,,,"function group alone with --record (lock, design, bench, coverage, gatesim, mutants): 6 passed in 9 min; 12 bench runs; coverage 100%; 29 of 30 and 20 of 20 mutants"
rehearsal-1.2,2026-12-21,c9d807b (clean clone),final,,,,,,,,,".ci/run passed in 543 s; all four revisions and their views built in 19 min 12 s after CI; release-1.1.md5 matched; the stepping's layout and synthesis equal those of signoff-config-eco-01; config-eco-checks passed; no sign-off run"
signoff-config-eco-03,2026-12-21,939c894,signoff,1069.5,10.5,0,8.7,,0,15164,99935,"SIGNOFF PASS with --release in the working checkout (30 passed; 47 min); record 19 of 19; frozen 9 of 9; layout equal by checksum to the clean-clone rehearsal's"
release-03,2026-12-21,70dbd27 (clean clone),signoff,1111,31.3,0,8.7,,0,15120,99445,"make signoff --release of four revisions on a machine with no build cache: base SIGNOFF PASS (29 passed; 64 min); record 19 of 19; release-1.1.md5 checksums matched"
release-eco-03,2026-12-21,70dbd27 (clean clone),signoff,1069.5,15.6,0,8.7,,0,15120,99445,"same make signoff: 935 MHz SIGNOFF PASS (30 passed; 75 min); record 19 of 19; frozen 9 of 9 with the M8, V8 and M9 shapes"
release-1ghz-02,2026-12-21,70dbd27 (clean clone),signoff,1000,13.4,0,9.5,,0,15264,100926,"same make signoff: 1 GHz grade SIGNOFF PASS (30 passed; 74 min); record 19 of 19; drop 2.36% VSS (estimate)"
release-config-eco-01,2026-12-21,70dbd27 (clean clone),signoff,1069.5,10.5,0,8.7,,0,15164,99935,"same make signoff: configuration stepping SIGNOFF PASS (30 passed; 69 min); record 19 of 19; frozen 9 of 9; layout and patched synthesis equal to config-eco-01.md5; make signoff exit 0 in 4 h 51 min"
probe-01,2026-12-21,8e5fd00 (RTL unchanged),probe,1069.5,,,,,,,,"tests/run_bounds_probe.sh, 175 directed cases at depths 1 to 4 (4 min): entry wait at most 32 cycles (depth 1) and 21 (depth 4) for one-cell packets, 39 and 20 for streams; longest wait in issue 28 cycles in random one-bank traffic against the derived 55; full rate with a refill answer of up to 9 clk_dq cycles; idle fill 1,080 - (B mod 8); record to fr_request rise 4.82 ns, word to fall 10.00 ns at most"
