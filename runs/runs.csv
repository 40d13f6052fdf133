run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,notes
sizing-1,tfm_partition,synthesis,,,,,,316800,550994f,CORDIC_STAGES 12: 18693 cells (18023 without buffers and ties)
sizing-2,tfm_partition,synthesis,,,,,,305222,5601a4d,CORDIC_STAGES 10: 17997 cells (17397 without buffers and ties)
sizing-2,tfm_top,synthesis,,,,,,127455,5601a4d,partitions as black boxes: 6920 cells (6470 without buffers and ties)
place-1,tfm_partition,placement,0.577,0.000,,,,385600,550994f,die 1650.24 x 907.20 at 12 stages; 64% utilization after scan and repair fails the 53% target
place-2,tfm_partition,placement,0.304,0.000,,,,373083,c4555bc,die 1650.24 x 971.46 at 10 stages; 52.9% utilization
route-1,tfm_partition,cts,0.845,0.000,0.102,,,,815938a,insertion 1.03 to 1.22 ns; skew 0.197 ns
route-1,tfm_partition,global route,0.647,0.000,0.076,0,,,815938a,
route-1,tfm_partition,detailed route,0.530,0.000,0.121,0,0,,815938a,589 hold buffers in post-route repair; 0 antenna violations
signoff-1,tfm_partition,sign-off,0.617,0.000,0.113,0,0,391987,815938a,FAIL: structure gatesim mutants record; 25 checks passed incl. timing in every mode and corner drc lvs ir (0.053%)
top-route-1,tfm_top,synthesis,-2.204,-37.267,,,,127204,47015de,partition timed by its slow view; estimate with fan-out wires over the whole die; 6908 cells
top-route-1,tfm_top,placement,0.736,0.000,,,,173137,47015de,ideal clocks; func with test controls free
top-route-1,tfm_top,cts,2.141,0.000,0.151,,,175356,47015de,tree over func shift capture; top flops 2.54 to 2.75 ns; partition clk pins 1.21 to 1.55 ns
top-route-1,tfm_top,global route,2.063,0.000,0.110,0,,178809,47015de,361 diodes beside gates driven by partition outputs
top-route-1,tfm_top,detailed route,1.950,0.000,0.116,0,0,178880,47015de,extracted; hold margin 0.15 (0.10 left 0.067 at sign-off)
top-route-1,tfm_top,sign-off quick,2.040,0.000,0.089,0,0,178880,47015de,PASS slack electrical clocks; flat timing PASS; insertion at most 2.75 ns
signoff-2,tfm_partition,sign-off,0.617,0.000,0.113,0,0,391987,d5c0a4f,SIGNOFF PASS; power 25.9 mW in the delay-solve phase; ir 0.086%
top-signoff-2,tfm_top,sign-off,2.040,0.000,0.089,0,32,178880,f2cded0,FAIL: gatesim (scan run) ir (1.83% VDD 2.81% VSS) drc (tap pins off grid); 27 checks passed incl. lvs levels goals mutants
scan-ir-1,tfm_partition,power and drop,,,,,,,f2cded0,scan-shift workload variant: 9.97 mW; ir 0.029% (0.34 mV)
ir-base-1,tfm_top,power and drop,,,,,,,817c0f1,the layout of top-signoff-2 rebuilt: drop 22.0 mV VDD 33.7 mV VSS reproduced at 113.4 mW; voltage flat over the die; partitions at 25.934 mW through power.macro_mw in a scratch copy of the configuration
ir-columns-1,tfm_top,power and drop,,,,,,,f9dffed,supply columns through partitions and spine; 113.4 mW; drop 2.65 mV VDD 2.40 mV VSS (0.22% 0.20%) against 22 and 33.7 mV
signoff-3,tfm_partition,sign-off,0.664,0.000,0.124,0,0,392003,f9dffed,SIGNOFF PASS on the supply-column grid; power 25.93 mW in the delay-solve phase; ir 0.0705% (0.846 mV)
scan-ir-2,tfm_partition,power and drop,,,,,,,f9dffed,scan-shift workload variant on the supply-column grid: 9.97 mW; ir 0.026% (0.31 mV)
top-scan-ir-1,tfm_top,power and drop,,,,,,,f9dffed,scan-shift workload variant: 110.6 mW with each partition at its delay-solve 25.93 mW; ir 0.20% (2.42 mV)
drc-try-1,tfm_top,drc,,,,,14336,,f9dffed,DRC alone: tap pins now on the grid; 14336 metal1_pin_Offgrid markers all inside the kit's SRAM layouts within the partitions; 58 min at -j 4
top-signoff-3,tfm_top,sign-off,2.235,0.000,0.108,0,0,180690,85e7e2d,FAIL crossings only: chain 5 ended on u_reg_host.reg_rdata[31] (host_clk) into scan_out[5] timed on core_clk; drc passed with the partition as a black box; ir and gatesim passed
top-signoff-4,tfm_top,sign-off,2.117,0.000,0.101,0,0,178030,5e082ff,SIGNOFF PASS (30 checks); host-side registers kept off chain ends; superseded by the run on the time-stamp-free partition GDS
signoff-4,tfm_partition,sign-off,0.664,0.000,0.124,0,0,392003,d45218e,SIGNOFF PASS by make signoff on the time-stamp-free GDS; figures equal to signoff-3
top-signoff-5,tfm_top,sign-off,2.117,0.000,0.101,0,0,178034,d45218e,SIGNOFF PASS (30 checks) by make signoff; power 113.3 mW; ir 0.22% (2.65 mV); project checks pass: flat +0.546/+0.039 ns; insertion 2.743 ns; edge separation 7.24 ns
top-scan-ir-2,tfm_top,power and drop,,,,,,,d45218e,scan-shift workload variant on the final layout: 110.5 mW with partitions at 25.93 mW; ir 0.1995% (2.39 mV)
antenna-strict-1,tfm_top,antenna,,,,,0,,f605be4,the kit's KLayout antenna deck run on the merged chip GDS with its diode test made stricter (a gate counts as protected only by a diode of over 0.16 um2 on its own net): 0 markers on every rule; 8 min
signoff-5,tfm_partition,sign-off,0.664,0.000,0.124,0,0,392003,670045d,SIGNOFF PASS by make signoff with the stronger bench; mutants 90% all 85% control
top-signoff-6,tfm_top,sign-off,2.117,0.000,0.101,0,0,178034,670045d,SIGNOFF PASS by make signoff with the stronger bench; mutants 86.7% all 95% control; project checks pass as in top-signoff-5
signoff-clean-1,tfm_partition,sign-off,0.664,0.000,0.124,0,0,392003,58b1fe5,make signoff from a clean clone in an empty build folder: SIGNOFF PASS (31 checks; die-area goal 1603142 of 1603200 um2); partition layout byte-identical to signoff-5
top-signoff-clean-1,tfm_top,sign-off,2.175,0.000,0.086,0,0,180466,58b1fe5,make signoff from a clean clone: SIGNOFF FAIL on rebuilt (committed top views differ) and record (excepted_endpoints 7564 against 7544): the clean top was synthesized against the current partition view (6880 cells) where the cached build kept one synthesized against an earlier view (6908); read-views failed the same way; fixed in 6ffb0c4 (synthesis sum holds the content of macro views)
signoff-6,tfm_partition,sign-off,0.664,0.000,0.124,0,0,392003,e5e7d83,make signoff SIGNOFF_ARGS=--record from a clean clone: SIGNOFF PASS (30 checks); mutants 93.3% all 85% control; rebuilt views equal; die area 1603142 um2
top-signoff-7,tfm_top,sign-off,2.175,0.000,0.086,0,0,180466,e5e7d83,SIGNOFF PASS (32 checks) in the same run; power 114.2 mW; ir 0.239% (2.87 mV); mutants 96.7% all 100% control; both planted faults caught; project checks pass: flat +0.546/+0.059 ns; insertion 2.476 ns; edge separation 7.32 ns; position 426292
top-scan-ir-3,tfm_top,power and drop,,,,,,,e5e7d83,scan-shift workload variant on the layout of top-signoff-7: 110.8 mW with partitions at 25.93 mW; ir 0.2069% VDD 0.1801% VSS (2.48 mV)
read-views-1,both,hand-off views,,,,,,,e5e7d83,make read-views in the same run: both levels at three corners; views against layout within 3.6 ps; hand-off constraints against sign-off within 21 ps; read-views-bad fails the 5% slower view
release-1,tfm_partition,release,0.664,0.000,0.124,0,0,392003,e5e7d83,make release in the same clean clone: SIGNOFF PASS at the release bars (31 checks; extra DRC rules left out above 10000 cells; density not checked); figures equal signoff-6
top-release-1,tfm_top,release,2.175,0.000,0.086,0,0,180466,e5e7d83,SIGNOFF PASS at the release bars (33 checks); figures equal top-signoff-7; project checks and read-views pass again
signoff-7,tfm_partition,sign-off,0.664,0.000,0.124,0,0,392003,d120707,make signoff SIGNOFF_ARGS=--record from a clean clone after the bench's SRAM models were folded into one core: SIGNOFF PASS (30 checks); every figure as signoff-6 (runs/signoff.csv unchanged)
top-signoff-8,tfm_top,sign-off,2.175,0.000,0.086,0,0,180466,d120707,SIGNOFF PASS (32 checks) in the same run; every figure as top-signoff-7; project checks and read-views pass with the same figures
release-2,tfm_partition,release,0.664,0.000,0.124,0,0,392003,d120707,make release in the same clone: SIGNOFF PASS at the release bars (31 checks); release 1.0
top-release-2,tfm_top,release,2.175,0.000,0.086,0,0,180466,d120707,SIGNOFF PASS at the release bars (33 checks); release 1.0
floorplan-check-1,both,placement,,,,,,,d120707,make check-floorplan on the placed layouts of the same clone: partition 15 and top 28 items pass; utilization 52.9%; widest channel 38.88 um; chains 6 x 547-548 and 8 x 198-199
top-signoff-9,tfm_top,sign-off,2.175,0.000,0.086,0,0,180466,24bbe10,working build: first whole sign-off of the supply ECO's layout: SIGNOFF PASS (34 checks with frozen); every timing figure and the record as top-signoff-8; ir VDD 0.264% VSS 0.231% (114.2 mW)
release-3,tfm_partition,release,0.664,0.000,0.124,0,0,392003,412a52c,make release from a clean clone with an empty HOME in 27.6 min: SIGNOFF PASS at the release bars (31 checks); partition GDS byte for byte as release 1.0's; figures equal release-2
top-release-3,tfm_top,release,2.175,0.000,0.086,0,0,180466,412a52c,SIGNOFF PASS at the release bars (34 checks) on the supply ECO's layout; release 1.0's top GDS rebuilt with the same sha256; frozen: 0 cells added removed resized or moved and 2 supply nets rerouted; ir VDD 0.264% VSS 0.231% (114.2 mW); release 1.1
scan-ir-3,tfm_partition,power and drop,,,,,,,412a52c,make scan-ir in the same run: 9.97 mW; ir VDD 0.0259% VSS 0.0216%
top-scan-ir-4,tfm_top,power and drop,,,,,,,412a52c,scan-shift variant on the supply ECO's layout in the same run: 110.85 mW with partitions at 25.93 mW; ir VDD 0.2316% VSS 0.1998%
check-supply-1,tfm_top,supply entry,,,,,,,412a52c,make check-supply in the same run: 184 partition pins joined at both ends; 12 taps reaching their edges; taps equal to sources; check-supply-bad fails all three items
read-views-2,both,hand-off views,,,,,,,412a52c,make read-views in the same run: views against layout within 3.6 ps and against sign-off within 21 ps; supply reach 12 of 12 taps; read-views-bad fails the slow view and the set-back and release-1.0 abstracts
antenna-strict-2,tfm_top,antenna,,,,,0,,412a52c,the kit's KLayout antenna deck made stricter as in antenna-strict-1 on the supply ECO's merged GDS of the clean clone (build/tfm_top/eco_supply.gds): 0 markers in 31 rule categories; 8 min
frozen-try-1,tfm_top,sign-off partial,,,,,,,a0ef2d9-modified,working build with the first supply ECO (as committed in 4de69dd) and [frozen] start = build/tfm_top/final.odb: frozen ERROR (sign-off's OpenROAD reads schema 0.129; the router writes 0.139); antenna grid routing power ir PASS; ir VDD 0.264% VSS 0.231% at 114.17 mW; start set to final.def
frozen-try-2,tfm_top,sign-off partial,,,,,,,a0ef2d9-modified,--only frozen with layers = TopMetal1 TopVia2 TopMetal2: FAIL on the ECO's own VDD and VSS shapes (layers names what must stay unchanged); every other item 0 changes; layers set to all 13 metal and cut layers with VDD and VSS under except: PASS 23 of 23
eco-drc-1,tfm_top,sign-off partial,,,,,0,,a0ef2d9-modified,--only drc lvs on the ECO's merged GDS in the working build: PASS (590 KLayout rules; LVS 11 items; partition and SRAM as black boxes)
project-checks-1,both,project checks,,,,,,,412a52c,make project-checks and project-checks-bad in the make release run of release-3 and top-release-3: 32 chains shift; reset check PASS; flat timing +0.546 ns setup +0.059 ns hold; insertion 2.476 ns flops 2.316 ns SRAMs; edge separation 7.32 ns; position 426292 cycles; supply check PASS; each damaged input fails
compare-views-1,tfm_top,hand-off views,,,,,,,412a52c,make compare-views in the same run against d120707: 12 tap pins replaced by VDD and VSS; no signal pin changed; 1767 timing tables at each corner within 0.05 ps
release-4,tfm_partition,release,0.664,0.000,0.124,0,0,392003,1d95228,make release repeated from a clean clone with an empty HOME after the review's mends (36 min): SIGNOFF PASS at the release bars (31 checks); every figure equals release-3; release 1.1
top-release-4,tfm_top,release,2.175,0.000,0.086,0,0,180466,1d95228,SIGNOFF PASS at the release bars (34 checks); final.gds and eco_supply.gds with the same sha256 as at 412a52c; every figure and item of ir and frozen equals top-release-3; scan-shift drop project checks view reading and view comparison of the same run equal those of release-3; release 1.1
partition-capture-view-1,tfm_partition,timing view,,,,,,,a3f27cf-modified,working build: a capture-mode view of the partition at the slow corner written by hand (test_mode 1 and scan_en 0 held) and read in the top's capture session: the arc at u_partition_3/tx_delay_out_data[12] is 2.687 ns as in the committed view; no view of each mode given
release-5,tfm_partition,release,0.664,0.000,0.124,0,0,392003,89dda00,make release from a clean clone with an empty HOME (38 min for the whole release): SIGNOFF PASS at the release bars (31 checks); GDS b7a3a415...fba2 as release 1.1; every figure equals release-4; release 1.2
top-release-5,tfm_top,release,2.175,0.000,0.086,0,0,180466,89dda00,SIGNOFF PASS at the release bars (34 checks); final.gds 6b7825e2...c85 and eco_supply.gds bb1f8bcd...5d4 as release 1.1; rebuilt holds the six new test-mode views; every figure equals top-release-4 but the bench's run time; release 1.2
scan-ir-4,tfm_partition,power and drop,,,,,,,89dda00,make scan-ir in the same run: 9.97 mW; ir VDD 0.0259% VSS 0.0216%
top-scan-ir-5,tfm_top,power and drop,,,,,,,89dda00,scan-shift variant in the same run: 110.85 mW with partitions at 25.93 mW; ir VDD 0.2316% VSS 0.1998%
project-checks-2,both,project checks,,,,,,,89dda00,make project-checks and project-checks-bad in the same run: 32 chains shift; reset check PASS; flat timing +0.546 ns setup +0.059 ns hold; insertion 2.476 ns flops 2.316 ns SRAMs; position 426292 cycles; supply check PASS; each damaged input fails; edge separation 7.316 ns (groups 1 to 2 slow) from make edge-separation repeated in the same clone after the run since the damaged run writes the same log
read-views-3,both,hand-off views,,,,,,,89dda00,make read-views and read-views-bad in the same run: views against layout within 3.6 ps and sign-off within 21 ps; top's views of func shift and capture at its ports against the flat design: 437 ports within 0.0151 ns at slow and fast (resets not judged: up to 2.40 ns better); supply reach 12 of 12; read-views-bad fails the slow partition view and three damaged test-mode view sets (scan_in[9] scan_in[14] scan_in[0]) and two abstracts
compare-views-2,tfm_top,hand-off views,,,,,,,89dda00,make compare-views in the same run against d120707: as compare-views-1 (func views unchanged)
hierarchy-timing-1,both,hand-off views,,,,,,,b5782f8,make hierarchy-timing in the clone of release-5 after pulling b5782f8 (no layout input changed): FAIL (listed miss): at slow in every mode u_partition_3/tx_delay_out_data[12] 0.167 ns optimistic (setup) and u_partition_1/cfg_rdata[3] 0.102 ns (hold); fast within 0.067 ns; shift and capture worst slacks through the views and flat within 6 ps; hierarchy-timing-bad fails at u_partition_0 as it must
path-slack-1,both,flat timing,,,,,,,b5782f8-modified,working build: slack through the two pins of hierarchy-timing-1 read by hand in flat sessions under the hand-off constraints at slow: tx_delay_out_data[12] setup at least 4.13 ns (shift) and cfg_rdata[3] hold at least 1.42 ns (capture)
release-6,tfm_partition,release,0.664,0.000,0.124,0,0,392003,d4beea1,make release repeated from a clean clone with an empty HOME after the review of the view checks (41 min): SIGNOFF PASS at the release bars (31 checks); GDS b7a3a415...fba2; every figure equals release-4 and release-5; release 1.2
top-release-6,tfm_top,release,2.175,0.000,0.086,0,0,180466,d4beea1,SIGNOFF PASS at the release bars (34 checks); final.gds 6b7825e2...c85 and eco_supply.gds bb1f8bcd...5d4; rebuilt holds the nine Liberty views and the abstract; every figure equals top-release-4 but the bench's run time; release 1.2
scan-ir-5,tfm_partition,power and drop,,,,,,,d4beea1,make scan-ir in the same run: 9.97 mW; ir VDD 0.0259% VSS 0.0216%
top-scan-ir-6,tfm_top,power and drop,,,,,,,d4beea1,scan-shift variant in the same run: 110.85 mW with partitions at 25.93 mW; ir VDD 0.2316% VSS 0.1998%
project-checks-3,both,project checks,,,,,,,d4beea1,make project-checks and project-checks-bad in the same run: as project-checks-2 (32 chains; reset check; flat timing +0.546 ns setup +0.059 ns hold; insertion 2.476 and 2.316 ns; position 426292; supply); edge separation 7.316 ns from make edge-separation repeated after the run
read-views-4,both,hand-off views,,,,,,,d4beea1,make read-views and read-views-bad in the same run: as read-views-3; constraints at the ports against the hand-off constraints in the flat design: inputs equal and outputs at most 0.229 ns worse within the latency spread (0.2591 ns slow 0.1049 ns fast); read-views-bad also fails moved budgets that read better at scan_out[0] and worse at scan_in[0]
compare-views-3,tfm_top,hand-off views,,,,,,,d4beea1,make compare-views in the same run against d120707: as compare-views-1
hierarchy-timing-2,both,hand-off views,,,,,,,d4beea1,make hierarchy-timing in the same clone after the run: FAIL (listed miss) as hierarchy-timing-1: slow in every mode u_partition_3/tx_delay_out_data[12] 0.167 ns and u_partition_1/cfg_rdata[3] 0.102 ns optimistic; fast within 0.067 ns; hierarchy-timing-bad fails at u_partition_0 as it must
boundary-load-1,both,timing view,,,,,,,b5782f8-modified,working build: by hand in the top's session through the partition's views (func slow): u_partition_3/tx_delay_out_data[12] drives 119 fF of the top (Ceff 117 fF) and its clock-to-output table in views/tfm_partition/tfm_partition_slow.lib has load points 4.3 23.4 180 and 300 fF (cfg_rdata[3]'s: 1.9 23.4 180 and 300 fF); in the flat session u_partition_1/cfg_rdata[3]'s output buffer drives 62.5 fF
release-7,tfm_partition,release,0.664,0.000,0.124,0,0,392003,715a3c3,make release repeated from a clean clone with an empty HOME after the second review (one writer of the top's views; pending lists every miss as project rows) in 34 min: SIGNOFF PASS at the release bars (31 checks) with the project rows in signoff/pending; GDS b7a3a415...fba2; every figure equals release-4 to release-6; release 1.2
top-release-7,tfm_top,release,2.175,0.000,0.086,0,0,180466,715a3c3,SIGNOFF PASS at the release bars (34 checks); final.gds 6b7825e2...c85 and eco_supply.gds bb1f8bcd...5d4; rebuilt holds the nine Liberty views and the abstract written by the one script; every figure equals top-release-4 but the bench's run time; release 1.2
scan-ir-6,tfm_partition,power and drop,,,,,,,715a3c3,make scan-ir in the same run: 9.97 mW; ir VDD 0.0259% VSS 0.0216%
top-scan-ir-7,tfm_top,power and drop,,,,,,,715a3c3,scan-shift variant in the same run: 110.85 mW with partitions at 25.93 mW; ir VDD 0.2316% VSS 0.1998%
project-checks-4,both,project checks,,,,,,,715a3c3,make project-checks and project-checks-bad in the same run: as project-checks-3; edge separation 7.316 ns from make edge-separation repeated after the run
read-views-5,both,hand-off views,,,,,,,715a3c3,make read-views and read-views-bad in the same run: summary equal to read-views-4 to the last digit; read-views-bad fails all eight damaged inputs
compare-views-4,tfm_top,hand-off views,,,,,,,715a3c3,make compare-views in the same run against d120707: as compare-views-1
hierarchy-timing-3,both,hand-off views,,,,,,,715a3c3,make hierarchy-timing in the same clone after the run: FAIL (listed miss; both pins in signoff/pending) with a summary equal to hierarchy-timing-2; hierarchy-timing-bad fails at u_partition_0 as it must
density-before-1,tfm_partition,drc variant,,,,,12,,944eb49,signoff --only drc with [decks] density = true on release 1.2's GDS: AFil.g 31.586% M1.j 31.500% M2.j 23.927% M3.j 27.232% M4.j 28.616% M5.j 18.899% TM1.c 6.132% TM2.c 0.000%; windows M2Fil.h 4 (worst 17.327%) M3Fil.h 2 (20.946%) M4Fil.h 2 (20.623%) M5Fil.h 8 (14.908%); extra rules ran; no other rule broken
top-density-before-1,tfm_top,drc variant,,,,,13,,944eb49,as density-before-1 on release 1.2's top: AFil.g 29.591% M1.j 27.705% M2.j 19.965% M3.j 23.509% M4.j 24.159% M5.j 16.839% TM1.c 7.470% TM2.c 21.008%; windows M1Fil.h 7 (20.207%) M2Fil.h 46 (8.853%) M3Fil.h 29 (13.290%) M4Fil.h 26 (11.193%) M5Fil.h 48 (9.819%); drc 3201 s
frozen-fill-1,tfm_partition,frozen variant,,,,,,,944eb49,signoff --only frozen with the metal fill in the fill stage's database and every layer kept: 16 of 22 items; Metal1 to Metal5 and TopMetal1 fail 'fill new': the check counts fill as a change of its layer
fill-signoff-0,tfm_partition,sign-off,,,,,,,944eb49,fill in the GDS alone and the fill stage's database equal to the final one: frozen ERROR 'frozen.start is the final layout itself'; run stopped; the metal fill moved into the database
fill-signoff-1,tfm_partition,sign-off,0.664,0,0.124,,103,1603142,944eb49,FAIL drc: M2Fil.b 84 M3Fil.b 8 M4Fil.b 10 (fill tiles under 0.42 um apart where parts of the free area a sliver apart took grids of their own origin) and TM2.c open; 31 passed; fill.py then drops one tile of each such pair; run from the work tree before 8172a44 (whose fill.py drops the close pairs); configuration as later committed in 3198c47
fill-signoff-2,tfm_partition,sign-off,0.664,0,0.124,,1,1603142,8172a44,OPEN: drc TM2.c 0.000% alone (pending tool row); extra rules ran clean; frozen 16 of 16; lvs and routing pass; density Activ 36.91% M1 41.52% M2 35.62% M3 37.82% M4 45.01% M5 48.94% TM1 38.67%; every timing and drop figure of release 1.2; fill of 8172a44; configuration as committed in 3198c47
top-fill-signoff-1,tfm_top,sign-off,2.175,0,0.086,,14336,8173872,9d911e5,FAIL before the pending rows: drc metal1_pin_Offgrid 14336 all on the kit's SRAM pins inside the partitions; lvs error inside/tfm_partition (the partition's run says OPEN); levels open; density Activ 36.96% M1 44.04% M2 39.45% M3 39.04% M4 46.66% M5 47.96% TM1 38.64% TM2 46.32% with no window marked; frozen 15 of 15; drc 3798 s; fill of 8172a44; configuration as committed in 3198c47 without its pending rows
fill-timing-1,both,fill timing,0.426,0,0.117,,,,3198c47,make fill-timing: flat chip worst setup 0.426 ns (func slow; 0.546 unfilled) and hold 0.117 ns (capture fast; 0.059 unfilled) with the fill grounded; capacitance at typ +12.65% partition +16.05% top; fill-timing-bad fails both damaged inputs
fill-extraction-1,both,parasitics,,,,,,,3198c47,the router's extraction of the fill stages' databases with their fill: partition 204.707 pF and top 269.925 pF at typ against 190.379 and 246.357 unfilled and 214.468 and 285.903 grounded; sign-off's extraction of the filled partition gives 185.501 pF as on release 1.2's database (wire_capacitance at typ)
top-extra-1,tfm_top,drc variant,,,,,,,3198c47,make extra-rules-top (the kit's extra rules on the filled top with patience 4): not finished; the kernel killed a 26 GB KLayout process while a release sign-off of the top ran beside it; stopped and not repeated
release-8,tfm_partition,release,0.664,0,0.124,,1,1603142,fc99504,make release from a clean clone with an empty HOME: SIGNOFF FAIL at the release bars on the open tool row TM2.c alone (31 passed); every other figure as release-7; fill.gds c9f761d6...a0ec
top-release-8,tfm_top,release,2.175,0,0.086,,14336,8173872,fc99504,same clone; the first run in make release was killed out of memory beside top-extra-1 and this is the same command run alone: SIGNOFF FAIL at the release bars on the open tool rows (lvs inside/tfm_partition and drc metal1_pin_Offgrid) and levels (the partition's run says FAIL); 31 passed; frozen 15 of 15; every density rule passes; fill.gds 65f90585...8487
scan-ir-7,tfm_partition,power and drop,,,,,,,fc99504,scan-shift variant in make release: 9.97 mW; ir 0.0259%
top-scan-ir-8,tfm_top,power and drop,,,,,,,fc99504,scan-shift variant in make release: 110.85 mW with partitions at 25.93 mW; ir 0.2316%
project-checks-5,both,project checks,,,,,,,fc99504,make project-checks and project-checks-bad in make release: every check passes on the filled layouts (check-supply with fill_corridors fill-xor fill-timing as fill-timing-1) and every damaged input fails
read-views-6,both,hand-off views,,,,,,,fc99504,make handoff read-views read-views-bad compare-views in the clean clone after top-release-8: summary equal to read-views-5 (437 ports within 0.0151 ns); read-views-bad fails all eight damaged inputs; the manifests give the filled GDS with the unfilled one it replaces
compare-views-5,tfm_top,hand-off views,,,,,,,fc99504,make compare-views in the same run against d120707: as compare-views-1
fill-review-1,both,review,0.426,0,0.117,,,,8c0191a,after the review's mends: make fill-partition fill-top give the same fill lists and GDS hashes; make fill-timing with the routed SPEFs as the unfilled state gives a summary equal to fill-timing-1; fill-timing-bad fails all three damaged inputs the fill stage's own database among them; check-supply and check-supply-bad as in project-checks-5
top-extra-2,tfm_top,drc variant,,,,,,,784e5dd,make extra-rules-top JOBS=2 alone on the machine after top-extra-1: stopped unfinished after 75 minutes when the working session ended; no report
top-extra-3,tfm_top,drc variant,,,,,,,e573fe8,make extra-rules-top JOBS=2 with patience 8: the kit's extra deck (flat; one thread) was killed out of memory at 35.4 GB after 80 minutes while the main decks of the same run (8 GB) and a bench run shared the machine; drc ERROR klayout exited with -9; the main rules of the run passed as in top-release-8
extra-deep-1,tfm_top,drc variant,,,,,0,,e573fe8,the kit's extra deck (sg13g2_maximal.drc) by hand in deep mode with 4 threads on the GDS that top-extra-3 streamed for its checks (partitions and their SRAMs included; the top's image buffers left out as black boxes): 272 rules (292 rule outputs) and 0 markers in 77.5 minutes and 3.2 GB
partition-bench-1,tfm_partition,bench,,,,,,,5fa6b9d,signoff --only design bench then mutants then coverage then gatesim each in its own out folder with the partition testbench as an extra bench: mutants 29 of 30 (96.7%) and control 20 of 20 (before 28 of 30 and 17 of 20 in release-8); survivor 19 only (solver delay index bit 5 after the last batch); lines 98.97% and branches 96.73%; gatesim 20 of 20 (the top bench; the partition bench was also run on both partition netlists outside sign-off and passed)
top-open-1,tfm_top,sign-off,2.175,0,0.086,,14336,8173872,e573fe8,signoff run signoff/tfm_top.toml without --release on the layout of release 1.3 with the pending rows as committed: SIGNOFF OPEN; 31 passed; open drc (metal1_pin_Offgrid 14336 on the kit's SRAM pins inside the partitions) lvs (inside/tfm_partition) and levels (the partition's run says OPEN); every density rule passes; IR VDD 0.264% VSS 0.231% at 114.2 mW; drc 5888 s
extra-deep-2,tfm_top,drc variant,,,,,0,,c869dd9,make extra-rules-deep: the kit's extra deck in deep mode with 4 threads on the hand-off GDS build/tfm_top/fill.gds (the kit's image buffers included): PASS 272 rules and 0 markers in 81 minutes (2.8 GB at its end); make extra-rules-bad fails on its damaged layout with M1Fil.a1 1 and M1Fil.b 1
top-extra-4,tfm_top,drc variant,,,,,,,c869dd9,make extra-rules-top JOBS=1 alone on the machine: its decks run one at a time and the extra deck comes after the main ones; stopped after 42 minutes in the main decks because it could not end before the work had to land; no report
bench-inside-1,tfm_partition,bench,,,,,,,e573fe8,signoff --only design bench on a working copy of the top-level bench with checks of the partition's ports (a bound checker and then hierarchical references to dut.u_partition_0): FAIL design bench/inside (the bench reaches inside the design); the copy was not committed and the checks moved to the partition testbench of partition-bench-1
ci-22,both,bench,,,,,,,dcdfd5b,.ci/run in a clean clone with an empty HOME after the partition testbench's case-loading mend: passes; partition mutants 29 of 30 and 20 of 20 with the partition testbench; top 29 of 30 and 20 of 20
release-9,tfm_partition,release,0.664,0,0.124,,0,1603142,8e5b89e,make release from a clean clone with an empty HOME (57 min): SIGNOFF PASS at the release bars (32 passed); density rules left to the merged chip; drc 590 rules no marker; lvs 45606 instances; frozen 16 of 16; every figure as release-8; fill.gds c9f761d6...a0ec
top-release-9,tfm_top,release,2.175,0,0.086,,0,8173872,8e5b89e,same clone: SIGNOFF PASS at the release bars (34 passed); density deck over the whole die on density.gds with the four filled partitions: Activ 36.96% M1 44.04% M2 39.45% M3 39.04% M4 46.66% M5 47.96% TM1 38.64% TM2 46.32% as top-fill-signoff-1 and no marker; lvs took the partition as a black box after release-9's PASS; no metal1_pin_Offgrid marker; fill.gds 65f90585...8487
scan-ir-8,tfm_partition,power and drop,,,,,,,8e5b89e,scan-shift variant in make release: 9.97 mW; ir 0.0259%
top-scan-ir-9,tfm_top,power and drop,,,,,,,8e5b89e,scan-shift variant in make release: 110.85 mW with partitions at 25.93 mW; ir 0.2316%
project-checks-6,both,project checks,0.546,0,0.059,,,,8e5b89e,make project-checks and project-checks-bad in make release: every check passes with the figures of project-checks-5 and every damaged input fails
read-views-7,both,hand-off views,,,,,,,8e5b89e,make handoff read-views read-views-bad compare-views in make release and make handoff after it: as read-views-6; manifests of 13 and 28 files with sign-off PASS at the release bars; both GDS and every committed view equal release 1.3's
compare-views-6,tfm_top,hand-off views,,,,,,,8e5b89e,make compare-views in the same run against d120707: as compare-views-1
hierarchy-timing-4,both,hierarchy timing,,,,,,,8e5b89e,make hierarchy-timing in the release 1.4 clone after make release: FAIL as before: u_partition_3/tx_delay_out_data[12] setup optimism 0.1666 ns and u_partition_1/cfg_rdata[3] hold 0.1019 ns at the slow corner in every mode; every other pin within 0.09 ns
boundary-table-1,both,boundary budget,,,,,,,a9569d0,scripts/boundary_loads.tcl on the routed top (eco_supply.v and slow parasitics) in func shift and capture with the partition's slow view: outputs 12.6 to 172.9 fF (median 84.6; 83 of 84 above 20 fF); input transitions up to 1.174 ns with sg13g2_buf_1 and drive-1 flip-flops among the drivers; written to constraints/budget/tfm_partition_boundary_table.txt
eco-1,tfm_partition,eco,0.543,0,0.126,,0,1603142,3eccce4,the eco stage on release 1.4's final database: 84 sg13g2_buf_8 at the output ports 53.8 to 172.5 um from their pins (median 93.9; the rows in front of the ports are full; a 30 um reach failed every port); router 0 violations; antennas 0; stage timing under the budget before the edits +0.472 setup (scan_out[4]) +0.125 hold
eco-signoff-1,both,sign-off,0.486,0,0.124,,,,3eccce4,signoff --only of the ECO's layouts by hand: partition timing logic gatesim rebuilt placement routing antenna pass but sdc FAIL on drivers (the group entries after "*" did not bind); the entries moved before "*" and sdc passed 29 of 29; frozen 13 of 13 (84 cells added 183 nets routed again); top timing and rebuilt pass with the new views; top antenna passes with the new abstract
hierarchy-timing-5,both,hierarchy timing,,,,,,,3eccce4,make hierarchy-timing with the ECO's views and netlist: PASS 0 of 2434 checks differ in every mode and corner; largest 0.0888 ns (pessimism) and 0.0862 ns (optimism) at the input u_partition_2/echo_data[119]; the two pins of hierarchy-timing-4 within 0.0097 and 0.0054 ns; largest at an output 0.055 ns (tx_delay_out_data[3] fast)
boundary-timing-1,both,boundary timing,0.5455,0,0.1010,,,,3eccce4,make boundary-timing after the ECO: no negative slack in 12 sessions; worst hold out of the partitions' outputs +0.2970 ns (flat capture fast)
boundary-timing-2,both,boundary timing,0.5455,0,0.1010,,,,3eccce4,make boundary-timing BOUNDARY_STATE=before (the final stage and its views): worst hold out of the partitions' outputs +0.2551 ns (flat capture fast)
eco-release-partition-1,tfm_partition,sign-off,0.486,0,0.124,,0,1603142,3eccce4,signoff run --release of the partition after the ECO by hand: SIGNOFF PASS 32 passed
release-10,tfm_partition,release,0.486,0,0.124,,0,1603142,a32d519,make release from a clean clone with an empty HOME (53 min): SIGNOFF PASS at the release bars (32 passed); final.def equals release 1.4's; frozen against it 13 of 13 with 84 cells added and 183 nets routed again; recovery +0.486 (rst_n from sg13g2_buf_1) output_setup +0.952 output_hold +0.271; 25.94 mW; fill.gds 4a82c77a...1695
top-release-10,tfm_top,release,2.175,0,0.086,,0,8173872,a32d519,same clone: SIGNOFF PASS at the release bars (34 passed) with the partition's views after the ECO; layout and fill plan equal release 1.4's; frozen 15 of 15; density Activ 36.98% M1 44.02% M2 39.42% M3 39.01% M4 46.65% M5 47.93% TM1 38.64% TM2 46.32% no marker; 54 of 66 slack items unchanged and 12 setup items up to 0.083 ns lower; 114.21 mW; fill.gds 71142155...14ce
scan-ir-9,tfm_partition,power and drop,,,,,,,a32d519,scan-shift variant in make release: 10.10 mW; ir 0.0259%
top-scan-ir-10,tfm_top,power and drop,,,,,,,a32d519,scan-shift variant in make release: 110.89 mW with partitions at 25.94 mW; ir 0.2316%
project-checks-7,both,project checks,0.546,0,0.059,,,,a32d519,make project-checks and project-checks-bad in make release: every check passes and every damaged input fails; hierarchy-timing PASS as hierarchy-timing-5; boundary-check equal to boundary-table-1; boundary-timing as boundary-timing-1; abstract-check: same size pins and obstructions with antenna figures changed on 85 pins; fill timing +0.426 and +0.117
read-views-8,both,hand-off views,,,,,,,a32d519,make handoff read-views read-views-bad compare-views in make release and make handoff after it: 437 ports within 0.0159 ns; partition views within 0.003 ns of the layout and 0.024 ns of sign-off; top within 0.004 and 0.040 ns; manifests name release 1.4's files replaced (13 of 13 and 10 of 28)
compare-views-7,tfm_top,hand-off views,,,,,,,a32d519,make compare-views in the same run against d120707; by hand against 8e5b89e: the top's largest table change 0.567 ns at scan_out[12] (slow) and the partition's 0.462 ns at cfg_rdata[14]
extra-part-1,tfm_partition,drc variant,,,,,0,,3d7f945,signoff --only drc without the release bars on the filled partition after the ECO (GDS 4a82c77a...1695 as release-10): the main and extra decks 862 rules no marker
extra-deep-3,tfm_top,drc variant,,,,,0,,3d7f945,make extra-rules-deep on the filled top of release 1.5 (GDS 71142155...14ce as top-release-10): PASS 272 rules 0 markers in 58 minutes
ci-24,both,bench,,,,,,,3d7f945,.ci/run in a clean clone with an empty HOME: passes
pre-release-checks-1,both,project checks,0.546,0,0.059,,,,a32d519,make project-checks in the working build before the release run (work tree of a32d519 with the partition's release-mode run eco-release-partition-1 beside it) and make read-views read-views-bad compare-views with the partial sign-off reports of eco-signoff-1: all pass and every damaged input fails; the release run was started on this
ci-25,both,bench,,,,,,,a5f918d,.ci/run in a clean clone with an empty HOME: passes
review-2,both,project checks,,,,,,,a5f918d,after the review's mends (work tree of a5f918d): the eco stage rerun with its SPEF unit check gives eco.def eco.v SPEF views fill.gds of both levels and hand-off files with release-10's sha256; make hierarchy-timing PASS as project-checks-7; make boundary-timing from the hierarchy sessions gives boundary-timing-1's figures and BOUNDARY_STATE=before boundary-timing-2's; boundary-check abstract-check and the four damaged inputs as before
ci-26,both,bench,,,,,,,3316855,.ci/run in a clean clone with an empty HOME after the review's mends: passes
power-breakdown-1,tfm_partition,power,,,,,,,e7f1b67,make power-breakdown on release 1.5's filled partition: delay solve 25.939 mW (clock network 5.80; registers 15.40; combinational 1.46; SRAM 3.27); capture and sum 21.370 mW (window 163315 to 862875 ns of the frame run); scan shift 10.100 mW; each table within 0.00% of power_mw; idle register banks at about 4.35 uW a flop: configuration settings 2.3 mW; delay-and-sum banks 1.2 mW; data port registers 1.0 mW
power-trial-1,tfm_partition,final,0.648,0,0.132,,,305734,91727ec,the gated RTL through release 1.5's flow to its final stage (work tree): sign-off's power check on final.def 20.094 mW in the delay-solve window; scan shift 9.05 mW
flow-ports-1,tfm_partition,fill,0.347,0,0.358,0,0,391045,8409c76,the new flow on release 1.5's RTL (work tree): 84 sg13g2_buf_8 at 13.11 to 26.86 um from their pins; inputs timed with the top's transitions; sign-off's placement routing electrical slack and sdc pass; final.def and fill.gds repeat byte for byte
route-16,tfm_partition,final,0.564,0,0.135,0,0,,283f0a9,the gated RTL through the new flow: power 20.062 mW by sign-off's power check on that layout; clock latency 1.677 ns slow and 0.700 ns fast against 1.214 and 0.504 in release 1.5; port buffers 13.11 to 26.86 um
boundary-timing-3,both,project checks,,,-0.003,,,,283f0a9,make boundary-timing on route-16: worst hold flat func fast -0.003 ns (u_geometry.cfg_wdata[119] to u_partition_3/cfg_wdata[23]); capture fast +0.005; func slow +0.041; fails
route-17,tfm_partition,final,0.401,0,0.124,0,0,,25f802e,the gated trees built first and the root after them: latency 1.335 ns slow; power 21.767 mW with the clock network at 5.77 mW (sg13g2_inv_16 in the gated trees); the views 0.112 ns optimistic at u_partition_3/tx_delay_out_data[3] hold (slow); not kept
route-18,tfm_partition,final,0.426,0,0.126,0,0,,25f802e,as route-17 with -no_inverters (work tree): latency 1.403 ns; power 23.841 mW with the clock network at 7.79 mW (sg13g2_buf_16); not kept
route-19,tfm_partition,final,0.240,0,0.131,0,0,,25f802e,one tree call again and a hold lead of 0.25 ns at the data inputs (working build): boundary-timing-4 worst hold flat capture fast +0.004 ns; func fast +0.058 ns; sign-off electrical failed on one repair buffer at 301.7 fF
route-20,tfm_partition,final,0.260,0,0.128,0,0,402690,729d36e,hold lead 0.4 ns: boundary-timing-5 worst hold at fast +0.102 ns (func) and +0.101 ns (capture); out of the partition outputs at least +0.370 ns; make hierarchy-timing passes (largest difference 0.080 ns); power 20.03 mW by sign-off's power check on that layout
signoff-16,tfm_partition,signoff,0.346,0,0.122,,0,402690,729d36e,full sign-off of route-20 in the working build: every check passes but record (the recorded figures were release 1.5's); power 20.03 mW; ir 0.070%
top-quick-16,tfm_top,signoff,2.175,0,0.086,,,,729d36e,slack electrical clocks power frozen of the top with route-20's views: pass; power 90.54 mW; frozen 15 of 15; rebuilt failed on the top's committed views, renewed in 496c20f
release-11,tfm_partition,signoff,0.346,0,0.122,,0,402690,496c20f,make release in a clean clone: SIGNOFF PASS at the release bars (31 checks); power 20.03 mW; ir 0.070%; mutant survivors as release 1.5 (four in the partition); fill.gds 609887fb...8b55
top-release-11,tfm_top,signoff,2.175,0,0.086,,0,180466,496c20f,the same release run: SIGNOFF PASS at the release bars (34 checks); power 90.54 mW; frozen 15 of 15; ir 0.223%; one mutant survivor (u_partition_1.ctrl_solve_issued inverted)
project-checks-release-11,both,project checks,0.516,0,-0.002,,,,496c20f,the project checks of that release run: scan-sim and reset-check pass; make flat-timing fails: capture fast hold -0.002 ns at image_tdata[11] from u_image_egress.entry_data[11] against the mean clock arrival at a partition flop (func fast +0.021; capture slow +0.039); the checks after it did not run; every damaged input fails as it must
extra-part-2,tfm_partition,drc variant,,,,,0,,496c20f,signoff --only drc without the release bars on release-11's filled partition: 862 KLayout rules no marker (that layout was then replaced)
route-21,tfm_partition,fill,0.144,0,0.105,0,0,,4bb47d9,the two-step tree of route-17 with the hold lead of 0.4 ns and the kept input buffers (work tree): sign-off slack +0.318 ns hold +0.109 ns; power 21.715 mW (clock network 5.715); electrical passes
flat-timing-2,both,project checks,0.305,0,0.092,,,,4bb47d9,make flat-timing on route-21: hold at fast +0.093 ns (func) +0.092 ns (capture) +0.102 ns (shift); func slow setup +0.305 ns
boundary-timing-6,both,project checks,0.305,0,0.101,,,,4bb47d9,make hierarchy-timing and boundary-timing on route-21: every pin within 0.0895 ns (u_partition_0/scan_out[3] hold slow); worst hold at fast +0.102 ns (func) +0.101 ns (capture); out of the partition outputs at least +0.207 ns
ci-27,both,bench,,,,,,,496c20f,.ci/run in a clean clone with an empty HOME: passes
bench-16,both,bench,,,,,,,91727ec,signoff --only lock design bench coverage mutants on the gated RTL: both levels pass; partition 93.3% all 90% control by the top-level bench alone with only survivor 19 (solver delay index bit 5) left once the partition testbench runs; top 96.7% and 100% with survivor 32 (u_partition_1.ctrl_solve_issued inverted)
power-breakdown-2,tfm_partition,power,,,,,,,4bb47d9,make power-breakdown on route-21 (release-12's layout byte for byte): delay solve 21.715 mW (clock network 5.715 of which the solver's gated tree 4.941; registers 11.341; combinational 1.414; SRAM 3.245); capture and sum 14.813 mW (same window); scan shift 10.379 mW; each table within 0.00% of power_mw (the breakdown's inverter fix of 33b48b2 applied)
release-12,tfm_partition,signoff,0.318,0,0.109,,0,403824,4bb47d9,make release in a clean clone with an empty HOME: SIGNOFF PASS at the release bars (31 checks); power 21.715 mW (goal 22.0); clock latency 1.345 ns skew 0.147 ns; ir 0.119%; four mutant survivors as since release-3; fill.gds d5ff4eb2...c8fb
top-release-12,tfm_top,signoff,2.175,0,0.086,,0,180466,4bb47d9,the same release run: SIGNOFF PASS at the release bars (34 checks); power 97.317 mW (goal 98.5); frozen 15 of 15; ir 0.235%; density on the merged chip clean; one mutant survivor (u_partition_1.ctrl_solve_issued inverted); fill.gds f9fcc606...9270
scan-ir-10,tfm_partition,power variant,,,,,,,4bb47d9,the release run's scan-shift workload: 10.379 mW; drop 0.0315% VDD 0.0327% VSS
top-scan-ir-11,tfm_top,power variant,,,,,,,4bb47d9,the release run's scan-shift workload: 93.98 mW with the partitions at their delay-solve power; drop 0.202% VDD 0.174% VSS
project-checks-8,both,project checks,0.305,0,0.092,,,,4bb47d9,the release run's project checks: all pass and every damaged input fails; flat hold at fast +0.093 (func) +0.092 (capture); insertion delay 2.486 ns flops 2.316 ns SRAMs; edge separation 7.27 ns; position 426292 cycles; fill timing +0.167 ns setup +0.116 ns hold; hierarchy within 0.0895 ns; boundary-check equal to the committed table and budget; boundary timing +0.101 ns (+0.207 ns out of the outputs); abstract as release 1.5's
read-views-9,both,hand-off,,,,,,,4bb47d9,the release run's make handoff read-views read-views-bad compare-views: the views within 0.002 and 0.025 ns (partition) and 0.004 and 0.009 ns (top) of the layout and sign-off; 437 ports within 0.0156 ns; resets 2.379 and 2.399 ns not judged; each damaged view fails; manifests name release 1.5's files (top 18 unchanged 10 replaced)
extra-part-3,tfm_partition,drc variant,,,,,0,,4bb47d9,signoff --only drc without the release bars on release-12's filled partition (d5ff4eb2...c8fb): 862 KLayout rules no marker
extra-deep-4,tfm_top,drc variant,,,,,0,,4bb47d9,make extra-rules-deep on the filled top's GDS of release 1.6 (f9fcc606...9270 as top-release-12; made in a work tree of 496c20f with the two-step tree of 4bb47d9): 272 rules of the kit's extra deck 0 markers
ci-28,both,bench,,,,,,,ab11c8f,.ci/run in a clean clone with an empty HOME on the release 1.6 products and its constraints' comment: passes
top-extra-5,tfm_top,drc variant,,,,,0,,4bb47d9,make extra-rules-top in the release clone on the filled top of top-release-12 (f9fcc606...9270): sign-off's drc without the release bars ran 862 KLayout rules with density and no marker in 1320 s; tfm_partition a black box passed in its own report; the tool: row of signoff/pending removed
boundary-timing-4,both,project checks,0.363,0,0.004,,,,25f802e,make hierarchy-timing and boundary-timing on route-19 (hold lead 0.25 ns): passes with worst hold at fast +0.058 ns (func) and +0.004 ns (capture, u_echo_ingress.west_data[108] to u_partition_0/echo_data[108]); the lead was raised to 0.4 ns
boundary-timing-5,both,project checks,0.516,0,0.101,,,,729d36e,make hierarchy-timing and boundary-timing on route-20 (hold lead 0.4 ns): worst hold at fast +0.102 ns (func) and +0.101 ns (capture) flat and through the views; out of the partition outputs at least +0.370 ns; every pin within 0.080 ns; the reset pins read up to 1.499 ns better through the views (not judged)
manifests-1.5,both,hand-off,,,,,,,a32d519,make handoff in a work tree of a32d519 whose build held a copy of release 1.5's partition build and the top's layout (its DEFs release 1.5's): GDS 4a82c77a...1695 and 71142155...14ce as release-10 and top-release-10; the manifests committed under views/release-1.5
review-3,both,review,,,,,,,832aa3a,reading of the release 1.6 change (flow scripts and make files, constraints, RTL, sign-off configurations, the power breakdown and its window): make boundary-timing's before state removed (it read an uncommitted copy of release 1.5's build); make boundary-timing and boundary-timing-bad as before; no product changed
ci-29,both,bench,,,,,,,a5abbf7,.ci/run in a clean clone with an empty HOME after the review mend: passes
top-power-report-1,tfm_top,power,,,,,,,568a0d4,sign-off's power check on release 1.6's filled top with a scratch copy of the configuration naming the partition's power-only run (power-solve) as the macro's report: 10.459 mW; the partitions counted at nothing (note: only what Liberty and power.macro_mw state)
power-breakdown-3,both,power,,,,,,,82c16bb,make power-breakdown on release-12's and top-release-12's layouts (fill.gds d5ff4eb2... and f9fcc606...): partition 21.715 / 14.813 / 10.379 mW as power-breakdown-2; chip delay solve 97.317 mW (top's own 10.459: clock network 3.627; registers 6.712; combinational 0.055; SRAM 0.065; partitions 4 x 21.715); chip scan shift 93.982 mW (top's own 7.124); every table within 0.00% of power_mw; 1593 of the top's 1602 registers clocked in every cycle while they held (6.674 mW); echo ingress data registers 260 bits 1.157 mW
power-breakdown-bad-1,both,power,,,,,,,82c16bb,make power-breakdown-bad on the runs of power-breakdown-3: all eight damaged runs fail with their own messages (four of the partition and four of the top)
signoff-spares-1,tfm_partition,signoff,0.297,0,0.105,,0,408989,221d9cc,signoff run -j 4 on the first partition layout with spare cells (views committed at 34a0657): SIGNOFF FAIL on electrical alone (load_slew4879/X 304.2 fF against 300 fF at the slow corner in func shift and capture); every other check passes; power 21.875 mW (goal 22.0)
spares-1,both,project checks,,,,,,,a2d9494,make spare-check on the filled partition built with PARTITION_CAP_MARGIN (a2d9494) and the filled top built with the flow of 221d9cc: partition 12 groups 228 spare cells (168 gates 60 ties) of 22846 cells 1.00% farthest row site 247.7 um at 498.96 591.57; top 26 groups 494 (364 gates 130 ties) of 10359 cells 4.77% farthest 247.4 um at 196.56 1014.93; 11 of 11 items each; make spare-check-bad fails 8 items
signoff-spares-2,tfm_partition,signoff,0.316,0,0.103,,0,409164,a2d9494,signoff run -j 4 on the partition layout with spare cells and the capacitance margin (views at a2b3b6a): SIGNOFF PASS (31 checks; rebuilt 5 of 5 with the spares list); power 21.875 mW against release-12's 21.715 (clock network 5.866 against 5.715); setup +0.316 ns hold +0.103 ns against +0.318 and +0.109; nothing flagged about spares
