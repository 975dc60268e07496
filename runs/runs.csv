run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
floorplan-grid-metal5,floorplan (failed in the grid),,,,,,
early-platform-lef,place (sign-off could not read the DEF),0.416,0.00,-0.271,,,821397
place-first,place,0.546,0.00,-0.267,,,823206
cts-scan-enable,cts (setup missed at the scan enable),-0.342,-3.09,0.100,,,841673
backend-first,final (layout checks pass; 50 supply shorts),0.416,0.00,0.077,0,50,850772
equivalence-first,place (equivalence inconclusive),0.546,0.00,-0.267,,,823206
equivalence-second,place (equivalence proved in 22 s),0.526,0.00,-0.268,,,823585
signoff-first,sign-off (FAIL: mutants crossings routing drc lvs electrical goals record),0.372,0.00,0.062,0,1,850770
signoff-second,sign-off (FAIL: electrical record),0.477,0.00,0.058,0,0,845590
route-second,final (0 router markers),0.540,0.00,0.076,0,0,849455
signoff-third,sign-off (PASS),0.520,0.00,0.068,0,0,849455
equivalence-third,place (equivalence proved with golden_x free),0.526,0.00,-0.268,,,823585
signoff-fifth,sign-off (PASS),0.520,0.00,0.068,0,0,849455
layout-checks-parasitics,final (own clock checks read with wires; PASS),0.540,0.00,0.076,0,0,849455
signoff-sixth,sign-off from a clean checkout (PASS),0.520,0.00,0.068,0,0,849455
release-1.0,sign-off from a clean checkout under the release bars (PASS),0.520,0.00,0.068,0,0,849455
release-1.1,ECO on release 1.0 and sign-off of both levels from a clean checkout (PASS),0.252,0.00,0.066,0,0,856972
taps2-first,derivative sign-off (FAIL: record; every other check passed),0.445,0.00,0.056,6,0,1009264
release-1.2a,both releases rebuilt from a clean checkout (1.0 PASS; ECO FAIL: record; equiv open),0.252,0.00,0.066,0,0,856972
eco1-resign,ECO level signed off again on the clean build with its figure corrected (OPEN: equiv pending),0.252,0.00,0.066,0,0,856972
taps2-second,derivative sign-off with its figures recorded (PASS),0.445,0.00,0.056,6,0,1009264
groute-taps2,derivative global route after routability-driven placement (placement unchanged; 6 edges over),0.522,0.00,0.100,6,,
equiv_retry,ECO level's equiv check alone with sign-off 1.6d (OPEN: the same 23 next states undecided),,,,,,
views-taps2,derivative hand-off views rebuilt and read back alone against flat timing (PASS),,,,,,
release-1.2,all three levels from a clean checkout under make release (1.0 PASS; ECO OPEN on its tool: row; derivative PASS; figures of the derivative),0.445,0.00,0.056,6,0,1009264
f150-base,grade's flow with release 1.1's RTL renamed at 6.66 ns on release 1.0's die (route 0 markers; 3 gcell edges one track over),0.324,0.00,0.071,3,0,866824
f150_first,first whole sign-off of the grade on f150-base (FAIL: bench on release 1.1's ID; record; every layout check PASS with extra DRC rules),0.259,0.00,0.059,,0,866824
f150-s2,grade's frozen RTL placed and routed (route 0 markers; no overflow),0.371,0.00,0.074,0,,880971
f150_second,whole sign-off of f150-s2 (FAIL: bench runs without +port_latency; layout checks PASS),0.289,0.00,0.079,,0,880971
f150-s4,grade's RTL with the reset fix placed and routed (route 0 markers; no overflow; hashes of record),0.344,0.00,0.082,0,,877852
f150_bench1,design bench coverage and mutants of the grade alone (PARTIAL: all four PASS),,,,,,
f150_third,closing whole sign-off of the grade with --record (PASS),0.241,0.00,0.069,0,0,877852
ci15,.ci/run on a clean clone of 928f3eb (10 of 10 passed in 1081 s),,,,,,
release-1.3,all four levels from a clean checkout of e1aa089 under make release (1.0 PASS; ECO OPEN on its tool: row; derivative PASS; grade PASS; figures of the grade),0.241,0.00,0.069,0,0,877852
signoff-1.3,all four levels from a clean checkout of e1aa089 under make signoff beside release-1.3 (the kit's extra DRC rules at every level: 0 violations; 1.0 PASS; ECO OPEN; derivative PASS; grade PASS),0.241,0.00,0.069,0,0,877852
ci16,.ci/run on a clean clone of 6d82c73 at the script's settings alone (10 of 10 passed in 719 s),,,,,,
ci17,.ci/run on a clean clone of 3701674 at four threads beside eco2_record (12 of 12 passed in 1237 s),,,,,,
eco2_record,whole sign-off of padstow_ifr_eco2 with --record (OPEN on the pending equiv tool: row only),0.203,0.00,0.066,15,0,870861
f150_eco2_record,whole sign-off of padstow_ifr_f150_eco2 with --record (SIGNOFF PASS),0.187,0.00,0.072,3,0,891616
release-1.4,all six levels from a clean checkout of 7f44b1a under make release (1.0 PASS; ECOs on release 1.0's cells OPEN on their tool: rows; derivative PASS; grade PASS; grade's ECO PASS; figures of the grade's ECO),0.187,0.00,0.072,3,0,891616
signoff-1.4,make signoff on a clean checkout of 7f44b1a beside release-1.4 (all six layouts rebuilt to their hashes; 1.0 PASS and release 1.1 OPEN with the kit's extra DRC rules; stopped in the derivative's DRC),,,,,,
ci18,.ci/run on a clean clone of 88d32fc at the script's settings beside taps2_eco2_record (13 of 13 passed in 1351 s),,,,,,
groute-ensemble-1.5,fresh global routes of release 1.2's layout and of padstow_ifr_taps2_eco2's final layout as built and with 16 one-gate moves each (edges over: release 4/5/7 least/median/most; ECO 4/4/8),,,,4,,
taps2_eco2_record,whole sign-off of padstow_ifr_taps2_eco2 with --record and the kit's extra DRC rules (SIGNOFF PASS),0.436,0.00,0.057,4,0,1027292
drc_extra_1.5,sign-off --only drc of padstow_ifr_taps2_eco2 at b1f0e36 without the release bars (862 rules of the kit including the extra ones: 0 violations),,,,,0,
release-1.5,all seven levels from a clean checkout of b1f0e36 under make release in 163 minutes (1.0 PASS; ECOs on release 1.0's cells OPEN on their tool: rows; derivative PASS; grade PASS; grade's ECO PASS; derivative's ECO PASS; 14 hashes OK; figures of the derivative's ECO),0.436,0.00,0.057,4,0,1027292
groute-ensemble,"make groute-ensemble: fresh global routes of release 1.2's layout and of padstow_ifr_taps2_eco2's final layout as built and with a written set of 16 one-gate moves each, rebuilt from the checkout (edges over: release 4/5/6 least/median/most; ECO 4/4/8; medians at channel A 2 and 3, at B 3 and 1)",,,,4,,
respin-first,"padstow_ifr_respin from synthesis to GDS at 764776d with spares placed among locked standing cells (route 0 markers; tile (3,1) without spares; 1 gcell edge over in a fresh global route)",0.313,0.00,0.076,1,,869112
respin_first,"whole sign-off of respin-first: every item up to the decks passed, equivalence proved by sign-off; stopped during the extra DRC rules when the layout was replaced",0.313,0.00,0.076,,,869112
respin-second,"padstow_ifr_respin with spares that make room (standing cells moved aside, largest 16.7 um), 69 clusters, every tile covered, no gcell edge over in a fresh global route; DEF and GDS equal at two builds",0.588,0.00,0.082,0,,871023
respin_record,"whole sign-off of padstow_ifr_respin with --record and the kit's extra DRC rules (SIGNOFF PASS, no pending row); own checks and their fault cases passed",0.530,0.00,0.074,0,0,871023
ci19,".ci/run on a fresh clone of 62993c0 with an empty HOME beside make release of the same commit: 14 of 14 steps passed in 1383 s (ci-respin 183 s)",,,,,,
drc_extra_1.6,"sign-off --only drc of padstow_ifr_respin in the clean clone of 62993c0 without the release bars (862 rules of the kit including the extra ones: 0 violations, 1246 s)",,,,,0,
release-1.6,"all eight levels from a clean checkout of 62993c0 under make release in 172 minutes (1.0 PASS; ECOs on release 1.0's cells OPEN on their tool: rows; derivative PASS; grade PASS; grade's ECO PASS; derivative's ECO PASS; respin PASS; 16 hashes OK; figures of the respin)",0.530,0.00,0.074,0,0,871023
equiv_retry17_eco1,"padstow_ifr_eco1's equiv check alone with sign-off 1.6d (OPEN: the same 23 next states undecided, 626 s)",,,,,,
equiv_retry17_eco2,"padstow_ifr_eco2's equiv check alone with sign-off 1.6d (OPEN: the same 68 next states undecided, 634 s)",,,,,,
ci-isolation,"each of CI's 14 steps alone with make STEP in a fresh clone of 5973964 at five threads and five sign-off jobs, two clones at a time: 14 passed, no file written by two lanes, 2.3 GiB at most a step",,,,,,
ci20,".ci/run on a fresh clone of 1ed4b9b with an empty HOME and nothing else running, steps in lanes three at once at five threads and five sign-off jobs: 14 of 14 passed in 701 s",,,,,,
ci21,".ci/run with CI_SLOTS=1 on a fresh clone of bd4e050 with an empty HOME beside ci22 and signoff17: 14 of 14 passed in 2114 s; placed DEFs and sign-off figures equal to ci20's",,,,,,
ci22,".ci/run with CI_SLOTS=2 on a scratch clone of bd4e050 with one line of taps2_eco2/rtl.patch broken: ci-taps2-eco2 FAILED in bench, coverage and mutants, 13 passed, exit 2 (975 s)",,,,,,
signoff17,"make signoff on a fresh clone of bd4e050 (layouts of v1.6) with an empty HOME, 263 minutes, exit 0: 1.0 PASS; ECOs on release 1.0's cells OPEN on their tool: rows; derivative, grade, grade's ECO, derivative's ECO and respin PASS; extra DRC rules at every level; 16 hashes OK; figures of the respin",0.530,0.00,0.074,0,0,
flow-gate-one,"release 1.0 placed layout timed with dac_valid left without its output delay: one unconstrained endpoint, which the old gate passed and the new gate fails (make flow-gates-fault)",,,,,,
release-1.7-first,"padstow_ifr_respin, padstow_ifr_taps2_eco2 and padstow_ifr_f150_eco2 with the release 1.7 RTL from synthesis to GDS (flow figures; the derivative on its own outline, which moved 66 pins)",0.632,0.00,0.058,0,,
respin_dev1,"whole sign-off of the release 1.7 respin before the crossing entry was corrected: 29 items passed, crossings failed on hold2, record differed",0.605,0.00,0.055,,0,867592
taps2_eco2_dev3,"sign-off --only layout checks of the derivative on release 1.2's outline after its timing ECO (slack passes; before the ECO seven endpoints missed by up to 0.129 ns)",,,,45,,
rebuild-1.7,"release 1.0, 1.1, 1.2, 1.3 and 1.4's ECO rebuilt with release 1.7's flow in the working build folder: all ten DEF and GDS hashes as recorded",,,,,,
ci23,".ci/run on a fresh clone of 2f6b8b6 with an empty HOME beside a whole sign-off and two layout runs: 18 of 18 steps passed in 2906 s",,,,,,
record-1.7-respin,"whole sign-off of padstow_ifr_respin at release 1.7 with --record (SIGNOFF PASS, 30 items); the record renewed by a run of the checks that give its figures",0.605,0.00,0.055,0,0,867592
record-1.7-taps2,"whole sign-off of padstow_ifr_taps2_eco2 at release 1.7 with --record (SIGNOFF PASS, 30 items)",0.377,0.00,0.114,45,0,1037367
record-1.7-f150,"whole sign-off of padstow_ifr_f150_eco2 at release 1.7 with --record (SIGNOFF PASS, 30 items), repeated after the first run read a layout rebuilt by the ECO stages",0.446,0.00,0.087,1,0,894320
ci25,".ci/run on a fresh clone of a10a15c with an empty HOME, alone: 18 of 18 steps passed in 1222 s, three at once",,,,,,
so47,"make signoff THREADS=6 on a fresh clone of df5ff79 with an empty build folder and HOME, its prerequisites first built by three makes side by side in the target's order (15 minutes), then 267 minutes, exit 1 on the five pending own checks: 1.0 PASS; ECOs on release 1.0's cells OPEN on their tool: rows; derivative, grade, grade's, derivative's and respin PASS; extra DRC rules at every level; 16 hashes OK; figures of the respin",0.605,0.00,0.055,0,0,
