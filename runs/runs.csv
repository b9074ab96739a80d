run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_synthesis,10636b4,synth,,,,,,24668.0,157373,LVT and RVT at SS; estimate misses 709 ps by 24 ps; 1.85 times the planned cells
first_placement,bb129f9,place,-111.4,-123543.2,-8.7,0.099,,28175.8,172470,ideal clocks at SS; scan stitched; 10136 sliced registers; checks pass
design_list_synthesis,d7b8c0a,synth,,,,,,17716.0,107905,synthesis of the design.json file list; LVT and RVT; estimate misses 709 ps by 75 ps
resized_placement,d7b8c0a,place,-129.6,-99557.4,-8.7,0.099,,20215.3,118210,outline 222.480 x 139.050 um; ideal clocks at SS; checks and early pass
slvt_trial,d7b8c0a,place,-103.8,-48916.7,-8.7,,,19975.0,117316,scratch run with SLVT added; 8.4% SLVT cells
clock_trial,d7b8c0a,clock,1.7,0.0,10.1,,,21011.4,126656,tree builder's tree then repair; placement parasitics
port_buffers,d6369cc,place,-129.6,-99190.3,9.4,,,20238.5,118475,ports buffered and scan enable root buffer; checks pass
placed_repair,dffdd88,place,8.4,0.0,17.3,,,20804.8,124717,setup repair with 15 ps margin; sliced registers untouched; scan loads buffered past repair's inverters; checks and early pass
first_clock,daf394f,clock,-10.3,-132.9,10.0,,,21090.2,127662,tree builder's tree; SDC read again; setup at SS and hold at FF repaired; SRAM clocks on leaf nets; placement parasitics
first_global_route,daf394f,route,-91.4,-5314.8,-16.2,0,,21090.2,127662,global route on M2-M7 without overflow; no repair yet; detailed route stopped by SRAM pins off the track grid (DRT-0073)
first_route_tree,d6bd443,clock,-1.3,-1.7,10.2,,,21195.2,128021,SRAMs snapped onto tracks; tree builder's tree; setup at SS and hold at FF repaired; placement parasitics
first_route,d6bd443,route,-167.4,-18949.2,-12.5,0,5,21195.2,128021,global route parasitics and no repair yet; 5 M4 spacing violations at SRAM pins; detailed route 58 s
clock_stock_tree,73cb96c,clock,-7.7,-42.1,10.0,,,21141.1,127731,tree builder's tree on the placement that the planned tree used; insertion 284.6-352.6 ps and skew 68.0 ps at SS over every sink; 1801 hold buffers
clock_htree,388015c,clock,-3.7,-13.0,10.1,,,21234.1,127619,trunk; 16-tap H-tree; gates at the taps; insertion 290.5-318.5 ps and skew 28.0 ps at SS; 187.3-204.6 ps and 17.3 ps at FF; 1008 hold buffers; placement parasitics
route_incremental,3541034,route,-14.5,-1084.3,10.3,0,38213,21557.9,132530,repair at global route then incremental global route; router left 38213 violations
route_full_grt,3541034,route,-18.4,-1261.0,9.2,0,0,21557.9,132530,scratch run: repair at global route then a full global route; extracted timing after detailed route
full1,388015c,signoff,-17.9,,-42.9,0,0,19749.1,127799,first full sign-off (uncommitted tree before 388015c); FAIL: power ir parasitics slack electrical drc exceptions
full2,e4bb34f,signoff,-30.2,,11.0,0,0,19724.0,,second full sign-off in build/next2; FAIL: ir (12.0% at the bin SRAMs) slack record
full3,52ad2c3,signoff,4.7,,7.0,0,0,19753.2,127792,full sign-off of the layout in build/next4 (rebuilt alike by CI); FAIL: ir only (3.25% VDD and 3.67% VSS at SRAMs); slack drc routing lvs equiv gatesim power pass
full6,7fd05a5,signoff,5.5,,7.3,0,0,19900.1,128899,grid of 0.408 um SRAM straps and M8 at 3.2 um; OPEN: electrical slew at 9 SI pins (0.457 ns at SS) listed; ir 1.10%/1.12%; slack drc lvs equiv power pass
order0,bcb54e7,place,-7.8,-92.5,10.0,,,21354.5,128526,flow of the old chain order stopped after placement; 498668 um of chain hops (mean 23.6 um; 6483 over 30 um)
order1,69dc249,place,13.2,0.0,13.8,,,20645.4,121095,chains snake by band; 25770 um of chain hops (mean 1.22 um; longest 53 um)
order1_eco,69dc249,eco,0.1,0.0,10.7,0,0,21117.5,125619,flow extraction after the ECO; 470378 um of wire; no detoured net; SLVT 0.2%
se1,2086c22,signoff,4.5,,10.1,0,,,,slack and electrical only; every slew item passes (worst 0.263 ns at SS); pending list emptied
full7,2086c22,signoff,4.5,,10.1,0,0,19345.7,122160,SIGNOFF PASS with 28 checks passed; power 189.4 mW; ir 0.87%/1.06%; latency 283 ps and skew 32.1 ps; coverage 99.8/99.1%; 16 of 20 control mutants
rel1,23a7c47,signoff,4.5,,10.1,0,0,19345.7,122160,release run of the full7 layout; SIGNOFF PASS with 29 checks passed; record within 2% of runs/signoff.csv
spares_eco,f458d9b,eco,0.6,0.0,10.6,0,0,21186.7,125959,48 spare groups of 12 cells; setup timed with scan_en free; 14.3 ps miss hidden (SE pins at 0)
setup_view_eco,92c8d87,eco,1.0,0.0,11.1,0,0,21208.3,126734,setup repair and reports with the scan flops' SE pins at 0; SLVT 1.4%; model minimum period 708.0 ps at SS
full9,6192918,signoff,3.1,,10.8,0,0,19436.5,123275,SIGNOFF PASS with 29 checks passed under the completed limits; goals 31721 um2 and 64 cycles; power 190.1 mW; ir 0.87%/1.14%; latency 271 ps and skew 41.0 ps; 16 of 20 control mutants
rel2,2d4365e,signoff,3.1,,10.8,0,0,19436.5,123275,release run of release 1.0 from a clean clone (make release); SIGNOFF PASS with 30 checks passed; record within 2% of runs/signoff.csv; own checks pass
eco_stage,94062cb,eco,1.0,0.0,11.1,0,0,21208.3,126734,release 1.1 spare-cell ECO on the routed 1.0 database; 4 spare gates and 1 tie net; 13 nets rerouted; flow timing as 1.0
eco1,678684d,signoff,3.1,,10.8,0,0,19436.5,123275,release 1.1 configuration with --record; SIGNOFF PASS with 30 checks passed; frozen 11 of 11 unchanged; cells added removed moved 0 and nets rerouted 13; power 190.1 mW; ir 0.87%/1.14%; 16 of 20 control mutants
rel3,08924d7,signoff,3.1,,10.8,0,0,19436.5,123275,release run of release 1.1 from a clean clone (make release); both configurations SIGNOFF PASS at the release bars (1.0 30 checks; 1.1 31 with frozen goals and record); own checks of both layouts pass; 108 minutes
trial1,3d24168,route,0.2,0.0,9.5,0,0,19439.7,123826,release 1.2 first outline (486 rows x 3923 sites; die 28543.6 um2); region edges .050/.380/.465/.915; density 0.80; no caps; routed regions west 55.7 FFT 79.9 bins 84.9 (over 80%) Jones 76.2 east 66.8%; wire 472232 um
trial2,3d24168,place,-2.5,-2.5,12.7,,,20547.0,120454,release 1.2 first outline; edges .045/.385/.470/.915; density 0.77; placed regions west 52.6 FFT 78.1 bins 78.2 Jones 73.0 east 66.2%; not routed
trial3,3d24168,place,2.9,0.0,13.5,,,20633.4,121124,release 1.2 first outline; edges .040/.400/.485/.915; density 0.77; placed regions west 49.4 FFT 78.4 bins 80.3 Jones 72.9 east 67.1%: the FFT region holds its fill whatever its width; not routed
trial4a,d931c02,route,0.5,0.0,12.2,0,0,19322.2,122444,release 1.2 first outline; edges .040/.390/.485/.915; density 0.77; caps FFT 0.86 bins 0.90; placed regions west 61.5 FFT 73.9 bins 73.5 Jones 75.6 east 72.7%; routed at most 77.5% (Jones); own placed and routed checks pass
trial4b,d931c02,place,-1.6,-1.6,14.0,,,20594.9,121106,release 1.2 first outline; as trial4a with density 0.74 and caps FFT 0.90 bins 0.93; placed regions west 66.1 FFT 75.2 bins 76.9 Jones 73.7 east 73.5%; bins too full for its growth; not taken
trial5,d931c02,route,0.4,0.0,10.9,0,0,19239.9,121723,release 1.2 exact 1.6:1 core (488 rows x 3904 sites; die 28521.7 um2) with trial4a's shares and caps; placed +1.7 ps; routed regions west 73.9 FFT 74.5 bins 77.8 Jones 77.1 east 74.9%
compact_layout,d71be6d,route,0.4,0.0,10.9,0,0,19239.9,121723,release 1.2 layout built from the committed settings at 4 threads; identical to trial5; own checks of 1.2 and their fault runs pass; CI of ae4db93 passed on a clean clone in 30 minutes
compact1,eae1ce9,signoff,2.8,,10.0,0,0,19239.9,121723,release 1.2 configuration with --record; SIGNOFF PASS with 29 checks passed; die_area_um2 28521.7 against the goal of 28549; power 189.9 mW; ir 0.89%/1.24%; clock arrival 280 ps and skew 33.8 ps; 16 of 20 control mutants
rel5,00f33ba,signoff,2.8,,10.0,0,0,19239.9,121723,release run of 1.0 1.1 and 1.2 from a clean clone (make release); 1.0 and 1.2 SIGNOFF PASS at the release bars (30 checks each; record within 2%); 1.1 run killed by the kernel out of memory 16 minutes in (three configurations side by side) and has no verdict; own checks of all three layouts pass
trial11,cf6f88b,place,-87.3,-102862.1,13.3,,,20492.4,120689,release 1.3 trial: the 1.1 netlist in the 1.0 outline at 625 ps with the 1.0 settings (LVT and RVT repair); 2517 failing endpoints in 14 classes each 66 to 87 ps short
synth625,cf6f88b,synth,,,,,,17855.9,109375,1.1 RTL synthesized at 625 ps; estimate misses by 117 ps and synthesis relaxes the clock; 1.4% more cells; not taken
trial_synth625,cf6f88b,place,-73.0,-81051.9,13.2,,,20591.9,121619,the 625 ps netlist placed as trial11; 2227 failing endpoints; 14 ps better than the 1.1 netlist
synth625_rebuild,cf6f88b,synth,,,,,,17816.9,108775,as synth625 with hand-written adders and chains rebuilt; estimate misses by 124 ps; not taken
synth625_slvt,cf6f88b,synth,,,,,,17548.2,106926,as synth625 with the SLVT library beside LVT and RVT; estimate misses by 141 ps; not taken
trial_s625slvt,cf6f88b,place,21.3,0.0,13.3,,,20594.1,120652,the 625 ps netlist placed with SLVT allowed to repair; 31.6% SLVT of logic cells; over the 28% limit
trial_slvt_first,cf6f88b,place,20.4,0.0,10.6,,,20576.6,121198,failed run: meant as the 1.1 netlist with SLVT allowed; the flavour setting reached the 1.1 synthesis through make and resynthesized it with SLVT cells; figures not used; both syntheses now run with it unset
trial_slvt,9b1c407,place,13.4,0.0,13.2,,,20483.4,120058,the 1.1 netlist placed with SLVT allowed to repair; 30.5% SLVT of logic cells; every class at +13.4 ps or more; unwrap recursion +23.6 ps
grade_layout1,93793ca,route,-2.2,-5.9,11.9,0,0,21059.7,125193,first 1.3 layout: SLVT recovery at 25 ps (placed +4.8 ps 16.1% SLVT) and 15 ps after the tree; clock -13.2 ps; detailed -5.3 ps; ECO +0.3 ps; routed 20.2% SLVT; sign-off slack and electrical at 625 ps: setup +3.1 ps hold +11.1 ps; routed gate failed on the flow's -2.2 ps and the scan enable check on an inverter pair that repair built
grade_layout2,5256fed,route,-2.1,-5.8,11.9,0,0,21059.7,125193,as grade_layout1 with the ECO repair's margin at 12 ps; ECO +0.4 ps; no gain; stopped before GDS
tau1,0c74b24,spice,,,,,,,,resolution time constant at SS 0.63 V 100 C of the kit's flops (scripts/flop_tau.py): SDFHx1 RVT 21 ps LVT 11 ps SLVT 10 ps; DFFHQNx1 RVT 20 ps LVT 12 ps SLVT 10 ps; request synchronizer MTBF at 625 ps 3 hours on RVT and 10^10 years on SLVT
grade_layout4,4a422c9,route,3.4,0.0,9.6,0,0,21275.7,124470,release 1.3 layout: request synchronizer on SLVT flops; SLVT swaps under 6 ps and recovery at 6 ps in the ECO stage; placed +8.2 ps (15.5% SLVT); clock -28.3 ps; detailed -22.9 ps (23.5%); ECO and routed +3.4 ps with 11.2% SLVT; regions 56.9 to 79.2%; own checks of 1.3 and their fault runs pass; rebuilt identically in release clone rel6
speed1,9efd084,signoff,6.2,,8.8,0,0,19503.9,124470,release 1.3 configuration with --record; SIGNOFF PASS with 29 checks passed at 625 ps; setup +6.2 ps SS hold +8.8 ps FF shift setup +6.07 ns; power 212.2 mW (clock 17.4 leakage 2.0); ir 0.94%/1.25%; clock arrival 257/204/176 ps skew 41.1 ps; wire 491663 um; mutants 100% and 80% control (95 99 101 110 survive)
ci8,2c62a61,ci,,,,,,,,continuous integration on a clean clone with an empty home: passed in 2197 s beside sign-off run speed1; released files equal their hashes
rel6,982a44e,signoff,6.2,,8.8,0,0,19503.9,124470,release run from a clean clone (layouts built at 2c62a61; make release at 982a44e on the same build): four layouts rebuilt; 1.3 final DEF equal to speed1's; nine released files equal their hashes; own checks of all four layouts pass; 1.0 and 1.2 at the release bars stopped after 52 minutes with 14 and 15 checks passed and none failed; 1.1 not run; 1.3 at the release bars alone at six jobs: SIGNOFF PASS with 30 checks in 49 minutes (goals and record within 2%); setup +6.2 ps hold +8.8 ps
tau2,56f45ed,spice,,,,,,,,resolution time constant and window at SS of the kit's scan and plain flops repeated (scripts/flop_tau.py): SDFHx1 RVT 21.4 ps window 9.5 ps; LVT 11.1 ps 8.7 ps; SLVT 10.2 ps 6.0 ps; taken for the MTBF table of the plan's section 11.3
sync111,c8fad32,sta,,,,,,,,synchronizer paths of the routed 1.0 1.1 1.2 and 1.3 databases one corner and mode a session (make sync-paths): resolution time of the request 525.7/532.7/509.5 ps and of the core reset 368.7/331.1/351.3 ps at SS; core reset synchronizer on RVT found below 10^6 years in every release
flavour111,c8fad32,eco,1.0,0.0,8.9,0,0,21208.3,123275,release 1.1.1 flavour ECO on the routed 1.1 database: three synchronizer flops (request pair and core reset's first) swapped to their SLVT twins in place; DEF and netlist differ in three masters only; flow's hold WNS 11.1 to 8.9 ps; request MTBF 5.0x10^11 years; a first setting put the request's pair on LVT
flavour121,c8fad32,eco,0.4,0.0,9.3,0,0,21005.8,121723,release 1.2.1 flavour ECO on the routed 1.2 database: the same three flops to SLVT in place; flow's hold WNS 10.9 to 9.3 ps; request MTBF 9.4x10^11 years
tau3,75d875a,spice,,,,,,,,slave latch time constant with the clock falling 75 to 130 ps after the edge (scripts/flop_tau.py --clock-fall-ps): SDFHx1 SLVT 7.5 to 8.9 ps; LVT 9.3 to 10.7 ps; RVT 17.1 to 17.5 ps; none above its master's
bench111,b8f926c,bench,,,,,,,,bench of 1.1.1 and 1.2.1 (erratum/bench.patch): resets seed 20 fails the 1.1 bench at cycle 2026 and passes the new one; resets seeds 1 to 20 pass on the 1.1 RTL and the routed 1.1.1 and 1.2.1 netlists; the fault run with res_valid dropped outside reset fails 10 times on the mended check; 12 design runs 4.97 s
fix121,5fa8f68,signoff,2.8,,9.3,0,0,19239.9,121723,release 1.2.1 configuration with --record; SIGNOFF PASS with 30 checks passed; frozen 24 of 24; cells added removed moved 0 resized 3 nets rerouted 0; die 28521.7 um2; hold +9.3 ps on the scan hop out of the request's first flop; power 189.9 mW; 62 minutes at six jobs
fix111,5fa8f68,signoff,3.1,,8.7,0,0,19436.5,123275,release 1.1.1 configuration with --record; SIGNOFF PASS with 30 checks passed; frozen 24 of 24; cells added removed moved 0 resized 3 nets rerouted 0; hold +8.7 ps on the scan hop out of the core reset's first flop; power 190.1 mW; a first try at six jobs was killed out of memory after 9 minutes; 92 minutes at four jobs
ci10,18f5d3e,ci,,,,,,,,continuous integration on a clean clone with an empty home: passed in 30 minutes; the 1.1.1 and 1.2.1 final DEFs and netlists equal those of fix111 and fix121; twelve released files equal their hashes (an earlier clone ci9 collided with a stopped first start and is not counted)
rel7,7c76250,signoff,3.1,,8.7,0,0,19436.5,123275,release run (make release) in the clean CI clone of ci10: six layouts built from an empty folder; sixteen released files equal their hashes; 1.2.1 SIGNOFF PASS 31 checks and 1.3 SIGNOFF PASS 30 checks at the release bars; the 1.1.1 run beside 1.2.1 was killed out of memory at 15.0 GB after 11 minutes; own checks of all six layouts pass; 134 minutes
rel7b,7c76250,signoff,3.1,,8.7,0,0,19436.5,123275,the 1.1.1 configuration alone at the release bars in the rel7 clone: SIGNOFF PASS 31 checks (frozen goals and record among them) in 47 minutes
gds1,91d0e81,check,,,,,,,,GDS of 1.1.1 and 1.2.1 against the 1.1 and 1.2 GDS cell by cell and layer by layer (make 1.1.1-compare-gds and 1.2.1-compare-gds): only three top-cell instances changed from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL under the same transformation where the final DEF places the named flops; the twins differ only on layer 97/0; the fault run with one Metal2 rail shifted by 9 nm fails as it must
rel8,4d04421,signoff,3.1,,8.7,0,0,19436.5,123275,release run (make release) in a clean clone with an empty build folder and home: six layouts rebuilt in 24 minutes; sixteen released files equal their hashes; 1.1.1 SIGNOFF PASS 31 checks then 1.2.1 SIGNOFF PASS 31 then 1.3 SIGNOFF PASS 30 at the release bars one after another at eight jobs; own checks of all six layouts pass beside them; exit 0 after 158 minutes
ci11,032cade,ci,,,,,,,,continuous integration on a clean clone with an empty home: passed in 27 minutes; sixteen released files equal their hashes; GDS comparison of 1.1.1 and 1.2.1 passes and its fault runs fail as they must
ci12,57c67cc,ci,,,,,,,,continuous integration on a clean clone with an empty home (specification documents and model comparison over many draws): passed; sixteen released files equal their hashes
fix131,361974e,signoff,6.2,,8.8,0,0,19503.9,124470,signoff/pennar_jma_1_3_1.toml with --record at eight jobs in 27 minutes: SIGNOFF PASS 30 checks; frozen 24 of 24; goals 8 of 8 (cells added removed moved 0 0 0; resized 1; nets rerouted 0); 625 ps; 212.2 mW; figures equal speed1
checks131,9550383,check,,,,,,,,make 1.3.1-checks with the folder's stage rules left out: every own check passes and every fault run fails as it must in 5.3 minutes; no stage GDS or view rebuilt; core reset MTBF 4.5e11 years at one reset a second; request 2.9e8 years
rel9,72eee81,signoff,6.2,,8.8,0,0,19503.9,124470,release run (make release) in a clean clone with an empty build folder and home: seven layouts rebuilt in 13 minutes; eighteen released files equal their hashes (1.3.1 final DEF and netlist among them); 1.1.1 SIGNOFF PASS 31 then 1.2.1 SIGNOFF PASS 31 then 1.3.1 SIGNOFF PASS 31 at the release bars one after another at eight jobs; own checks of all seven layouts pass beside them; no stage rerun in the flavour ECO folders; exit 0 after 104 minutes
ci13,2d6a36f,ci,,,,,,,,continuous integration on a clean clone with an empty home: passed in 19 minutes; eighteen released files equal their hashes; 1.3.1 flavour ECO with its synchronizer check and GDS comparison and their fault runs; lock design and bench of the 1.3.1 configuration pass
