run,stage,cells,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,record
place-1 tie per pin,global placement,48559,53.72,-40.2,-1909.1,15.0,66 edges over by one track,not run,21975,layout_first_placement.rst
place-2 tie per macro,global placement,47332,53.53,20.5,0.0,15.0,68 edges over by one track,not run,21975,layout_first_placement.rst
place-3 pick guided to centre,global placement,47887,53.69,-35.2,-230.6,15.2,1469 edges over,not run,21975,layout_first_placement.rst
place-4 bus pins grouped in order,global placement,47371,53.49,1.4,0.0,19.6,59 edges over by one track,not run,21975,layout_first_placement.rst
place-5 second netlist,global placement,49151,53.72,-79.8,-1594.1,15.5,44 edges over by one track,not run,22268,layout_first_placement.rst
place-6 third netlist,global placement,51178,53.59,-0.0,-0.0,18.5,46 edges over by one track,not run,22719,layout_clock_tree.rst
cts-1 macro pins fed from tree nets,clock tree,53814,55.05,18.4,0.0,9.8,not run,not run,22719,layout_clock_tree.rst
cts-2 macro pins on tree taps,clock tree,53635,54.83,7.6,0.0,10.0,not run,not run,22719,layout_clock_tree.rst
route-1 clock-stage hold margin 10 ps,detailed route,55084,55.33,54.5,0.0,8.4,0 (41 gcells over adjusted capacity),0,22719,layout_first_route.rst
cts-3 clock-stage hold margin 5 ps,clock tree,53229,54.72,5.6,0.0,7.2,not run,not run,22719,layout_clock_tree.rst
route-2 clock-stage hold margin 5 ps,detailed route,54677,55.22,27.4,0.0,8.1,0 (44 gcells over adjusted capacity),0,22719,layout_first_route.rst
place-7 pick restructure and multiplier split (27 columns),global placement,50672,53.54,48.5,0.0,15.6,23 edges over by one track,not run,22844,signoff_first_whole_run.rst
route-3 frozen netlist,detailed route,54493,55.04,19.6,0.0,6.3,0 (6 gcells over adjusted capacity),0,22844,signoff_first_whole_run.rst
signoff-1 whole sign-off of route-3,sign-off,54493,55.04,27.4,0.0,5.5,0,0,22844,signoff_first_whole_run.rst
route-4 port buffers kept,detailed route,54935,55.19,36.3,0.0,5.6,0,0,22844,signoff_first_whole_run.rst
place-8 port buffers kept (placement of route-4),global placement,50866,53.56,-6.7,-6.7,15.6,not run,not run,22844,signoff_first_whole_run.rst
signoff-2 whole sign-off of route-4,sign-off,54935,55.19,45.4,0.0,4.2,0,0,22844,signoff_base_pass.rst
place-9 second-review RTL (outline from area),global placement,51829,53.59,11.6,0.0,15.0,not recorded,not run,22926,second_review_fixes.rst
route-5 second-review RTL (outline from area),detailed route,55256,55.00,31.6,0.0,7.3,0,0,22926,second_review_fixes.rst
place-10 second-review RTL on the frozen outline,global placement,51990,53.80,40.8,0.0,15.2,26 edges over by one track,not run,22844,second_review_fixes.rst
route-6 second-review RTL on the frozen outline,detailed route,55447,55.17,32.1,0.0,6.0,0 (10 gcells over adjusted capacity),0,22844,second_review_fixes.rst
signoff-3 whole sign-off of route-6,sign-off,55447,55.17,39.8,0.0,5.2,0,0,22844,second_review_fixes.rst
signoff-4 whole sign-off of route-6 with the final bench,sign-off,55447,55.17,39.8,0.0,5.2,0,0,22844,second_review_fixes.rst
trial-1 one-line change synthesized against route-6,synthesis,46842,,,,,,not run,22844,base_eco_provisions.rst
trial-2 ECO points kept in synthesis only,detailed route,56912,55.76,43.0,0.0,6.7,0,0,22844,base_eco_provisions.rst
place-11 ECO points kept in synthesis and layout,global placement,52735,54.08,-34.6,-75.4,16.3,19 gcells over adjusted capacity at route,not run,22844,base_eco_provisions.rst
route-7 base with ECO points and pins inside the die,detailed route,57444,55.88,45.4,0.0,6.7,0 (19 gcells over adjusted capacity),0,22844,base_eco_provisions.rst
signoff-5 whole sign-off of route-7,sign-off,57444,55.88,48.6,0.0,6.7,0,0,22844,base_eco_provisions.rst
eco-0 ECO patch with base nets taken on simulation alone,detailed route,58548,56.34,-191.9,,6.7,0,0,22844,eco_revision.rst
eco-1 exact ECO patch and repair of the new logic,detailed route,60904,57.46,-249.9,-198247.5,6.7,0,0,22844,eco_revision.rst
eco-2 exact ECO patch with base cells sized,detailed route,60904,57.45,-173.9,-91268.0,6.7,0,0,22844,eco_revision.rst
eco-signoff-1 whole sign-off of eco-2,sign-off,60904,57.45,-152.6,-81060,6.9,0,0,22844,eco_revision.rst
eco-3 eco-2 with the ECO's names escaped,detailed route,60904,57.45,-173.9,-91268.0,6.7,0,0,22844,eco_revision.rst
eco-signoff-2 whole sign-off of eco-3,sign-off,60904,57.45,-171.5,-83760,6.9,0,0,22844,eco_revision.rst
eco-signoff-3 bench and mutants of eco-3 with the first stray-return case,sign-off (bench; gate simulation; coverage; mutants; slack),60904,57.45,-171.5,-83760,6.9,,,22844,eco_revision.rst
eco-signoff-4 bench and mutants of eco-3 with the stray return in every thread,sign-off (bench; mutants),60904,57.45,,,,,,22844,eco_revision.rst
make-signoff-1 make signoff from a clean checkout of 11efc87,sign-off of both revisions,60904,57.45,-171.5,,6.9,0,0,22844,release_1_0.rst
release-base release run of the base configuration,sign-off (release),57444,55.88,48.6,0.0,6.7,0,0,22844,release_1_0.rst
release-eco release run of the ECO configuration,sign-off (release),60904,57.45,-171.5,-83760,6.9,0,0,22844,release_1_0.rst
route-8 base with the pick's own candidate and issue kept,detailed route,58004,55.98,22.4,0.0,6.6,not read,0,22844,eco_deferred_commit.rst
signoff-6 whole sign-off of route-8,sign-off,58004,55.98,32.7,0.0,5.9,0,0,22844,eco_deferred_commit.rst
patch-1 deferred commit with the claims skipping the commit's slot,patch on route-8,,,,,,,,,eco_deferred_commit.rst
patch-2 load and MAU claims and issue slots kept,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
patch-3 base judged with the ECO's values on its kept nets,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
patch-4 return's claim deferred beside an early store,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
patch-5 base nets behind changed kept nets reused,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
patch-6 base selects kept whole in the ECO RTL,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
patch-7 rare nets proposed to the solver,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
patch-8 base logic of each input tried first,patch on the synthesized base,,,,,,,,,eco_deferred_commit.rst
route-9 base with issue_slot kept as well,detailed route,57445,56.06,28.6,0.0,5.7,not read,0,22844,eco_deferred_commit.rst
eco-4 deferred commit on route-9,placement (stopped),,,-354.2,,,,,22844,eco_deferred_commit.rst
eco-5 deferred commit on route-9,detailed route,58840,56.63,22.4,0.0,5.1,not read,0,22844,eco_deferred_commit.rst
signoff-7 whole sign-off of route-9,sign-off,57445,56.06,29.7,0.0,5.2,0,0,22844,eco_deferred_commit.rst
route-10 base with no scan chain ending on a synchronizer,detailed route,57349,55.90,42.5,0.0,7.1,0 (4 gcells over adjusted capacity),0,22844,eco_deferred_commit.rst
eco-6 deferred commit on route-10,placement (stopped),,,-459.7,,,,,22844,eco_deferred_commit.rst
eco-7 deferred commit on route-10,detailed route,58780,56.46,14.6,0.0,6.9,16 after incremental global route,0,22844,eco_deferred_commit.rst
signoff-8 whole sign-off of route-10,sign-off,57349,55.90,42.7,0.0,6.3,0,0,22844,eco_deferred_commit.rst
eco-signoff-5 whole sign-off of eco-7,sign-off,58780,56.46,23.8,0.0,6.3,0,0,22844,eco_deferred_commit.rst
make-signoff-2 make signoff RELEASE=1 from a clean checkout of 2cf2dc7,sign-off of both revisions (release),58780,56.46,23.8,0.0,6.3,0,0,22844,release_1_1.rst
route-11 base with 28 spare cell islands,detailed route,57561,56.04,29.1,0.0,6.5,0 (4 gcells over adjusted capacity),0,22844,spare_cells.rst
signoff-9 whole sign-off of route-11,sign-off,57561,56.04,35.4,0.0,5.6,0,0,22844,spare_cells.rst
eco-8 deferred commit on route-11,detailed route,59130,56.65,-11.3,-17.3,6.3,not read,0,22844,spare_cells.rst
eco-9 eco-8 with a 25 ps repair margin at placement,detailed route,59289,56.70,-16.8,-16.8,6.4,not read,0,22844,spare_cells.rst
eco-10 eco-9 with post-route Vt swaps on failing paths,detailed route,59289,56.70,5.9,0.0,6.4,0 (1 gcell over adjusted capacity),0,22844,spare_cells.rst
eco-11 eco-10 with early_allow kept in the ECO RTL,detailed route,59081,56.62,-44.8,-698.0,6.2,not read,0,22844,spare_cells.rst
eco-12 eco-10 with the ECO flow naming RTL-named nets plainly,detailed route,59289,56.70,5.9,0.0,6.4,0 (1 gcell over adjusted capacity),0,22844,spare_cells.rst
metal-1 metal-only patch with the eligibility gated after its terms,detailed route,59289,56.70,-230.7,-9812.4,6.4,not read,0,22844,metal_revision.rst
metal-2 metal-1 with the read data kept and spare buffers,detailed route,59289,56.70,-133.5,-16432.1,6.4,not read,0,22844,metal_revision.rst
metal-3 metal-2 with early_closed named for early_allow_q's output,stopped at binding,59289,,,,,,,22844,metal_revision.rst
metal-4 metal-3 with the alias names translated back,detailed route,59289,56.70,6.2,0.0,6.4,not read,0,22844,metal_revision.rst
metal-signoff-1 whole sign-off of metal-4,sign-off,59289,56.70,18.1,0.0,5.5,0,0,22844,metal_revision.rst
eco-signoff-7 whole sign-off of eco-12,sign-off,59289,56.70,18.1,0.0,5.5,0,0,22844,spare_cells.rst
eco-signoff-6 whole sign-off of eco-10 (stopped after slack passed),sign-off (stopped),59289,56.70,,,,,,22844,spare_cells.rst
make-signoff-3 make signoff RELEASE=1 from a clean checkout of a0c096a,sign-off of the base (release); ECO run stopped for memory,57561,56.04,35.4,0.0,5.6,0,0,22844,release_1_2.rst
release-metal-1 clean checkout of 6b260cc brought to 79f81f0: three revisions rebuilt; ECO and metal-only release runs,sign-off of the ECO and metal-only revisions (release),59289,56.70,18.1,0.0,5.5,0,0,22844,release_1_2.rst
released-rebuild-1 base; ECO and metal-only rebuilt in the project's build folder after the per-build ECO points,rebuild of the released revisions,,,,,,,,22844,speed_grade.rst
fast-place-1 900 MHz grade placed with the released place stage,global placement,53229,54.59,-52.5,-135.3,21.9,not read,not run,22844,speed_grade.rst
fast-place-2 setup repair at placement to a 30 ps margin,global placement,53309,54.58,51.2,0.0,21.9,not read,not run,22844,speed_grade.rst
fast-1 fast-place-2 routed,detailed route,57610,56.35,28.0,0.0,4.9,12 global-route cells over adjusted capacity,0,22844,speed_grade.rst
fast-signoff-1 whole sign-off of fast-1 at 1.111 ns,sign-off,57610,56.35,35.9,0.0,4.6,0,0,22844,speed_grade.rst
fast-bench850-1 bench coverage and mutants of the grade's RTL with the bench at 1.176 ns,sign-off (bench),,,,,,,,22844,speed_grade.rst
fast-signoff-2 whole sign-off of fast-1 with the grade's items listed,sign-off,57610,56.35,35.9,0.0,4.6,0,0,22844,speed_grade.rst
make-signoff-4 make signoff RELEASE=1 from a clean checkout of 71cd6af beside the lock,sign-off of the four configurations (release); the grade's figures,57610,56.35,35.9,0.0,4.6,0,0,22844,release_1_3.rst
fast-landing-1 hazards run alone on the grade's RTL at 1.000 to 1.250 ns with the grade's landing sweep,sign-off (bench),,,,,,,,22844,speed_grade.rst
fast-2 grade with synchronizer stages joined after the timing-driven placement,detailed route,57836,56.44,34.1,0.0,6.8,not read,0,22844,speed_grade.rst
fast-3 grade with synchronizer stages joined before the chains are stitched,detailed route,57185,56.20,30.4,0.0,4.8,21 global-route cells over adjusted capacity,0,22844,speed_grade.rst
sync-1 synchronizer report on fast-2 and the released layouts,report,,,,,,,,22844,speed_grade.rst
sync-2 synchronizer report on fast-3 and the released layouts,report,,,,,,,,22844,speed_grade.rst
fast-signoff-3 whole sign-off of fast-3 at 1.111 ns with the grade's landing sweep,sign-off,57185,56.20,42.0,0.0,6.1,0,0,22844,speed_grade.rst
make-signoff-5 make signoff RELEASE=1 from a clean checkout of 9b9545c beside the lock,sign-off of the four configurations (release); the grade's figures,57185,56.20,42.0,0.0,6.1,0,0,22844,release_1_4.rst
lp-synth-1 synthesis of the low-power copy with 36 macro clock gates,synthesis,47220,,-50.0,,,,,,low_power.rst
lp-1 low-power revision with each macro clock gate beside its pin,detailed route,57694,56.25,30.0,0.0,5.3,14 global-route cells over adjusted capacity,0,22844,low_power.rst
lp-signoff-1 whole sign-off of lp-1,sign-off,57694,56.25,37.3,0.0,0.8,0,0,22844,low_power.rst
metal-power-random1 power check of metal-4 on the random run with seed 1,power only,,,,,,,,22844,low_power.rst
lp-power-random1 power check of lp-1 on the random run with seed 1,power only,,,,,,,,22844,low_power.rst
ref-1.4 rebuild of commit b01b583 (release 1.4) for the released files' MD5,layouts of the four released configurations,,,,,,,,22844,release_1_5.rst
make-signoff-6 make signoff RELEASE=1 from a clean checkout of 7dba130 beside the lock,sign-off of the five configurations (release); low-power routing check killed for memory; the low-power revision's figures,57694,56.25,37.3,0.0,0.8,0,0,22844,release_1_5.rst
make-signoff-7 make signoff RELEASE=1 from a clean checkout of 3112c56 beside the lock,sign-off of the five configurations (release); the low-power revision's figures,57694,56.25,37.3,0.0,0.8,0,0,22844,release_1_5.rst
bound-build-1 the 850 MHz layouts built again from synthesis with the 1105 ps crossing bound; base pins moved and the run was dropped,detailed route,58253,56.33,33.6,0.0,4.8,19 global-route cells over adjusted capacity,0,22844,crossing_bound.rst
signoff-10 whole sign-off of route-11 with the 1105 ps crossing bound,sign-off,57561,56.04,35.4,0.0,5.6,0,0,22844,crossing_bound.rst
eco-signoff-8 whole sign-off of eco-12 with the 1105 ps crossing bound,sign-off,59289,56.70,18.1,0.0,5.5,0,0,22844,crossing_bound.rst
metal-signoff-2 whole sign-off of metal-4 with the 1105 ps crossing bound,sign-off,59289,56.70,18.1,0.0,5.5,0,0,22844,crossing_bound.rst
lp-signoff-2 whole sign-off of lp-1 with the 1105 ps crossing bound,sign-off,57694,56.25,37.3,0.0,0.8,0,0,22844,crossing_bound.rst
crossing-1 crossing and core_rst_n paths of route-11; eco-12; metal-4; lp-1 and fast-3 against their bounds,report,,,,,,,,22844,crossing_bound.rst
bound-release-1 release-bar sign-off of route-11; eco-12; metal-4 and lp-1 one after another with the 1105 ps crossing bound; the low-power figures,sign-off,57694,56.25,37.3,0.0,0.8,0,0,22844,crossing_bound.rst
