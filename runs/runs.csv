run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-22-place-units,9_place,-3.353,-1221.9,-0.682,23588 tracks over adjusted capacity on 13098 gcell edges,not routed,886374,RTL units through placement before timing repair
2026-12-23-place-timing,9_place,0.091,0,-0.681,not routed,not routed,899298,setup repair on the legal placement and scan_en tree; ideal clocks
2026-12-23-pdn-metal5,5_pdn,,,,,,,Metal5 straps across the core midway between rails at 1.2 um; no rail channel left without vias
2026-12-23-route-first,12_route,-0.446,-3.09,-0.122,28004 tracks over adjusted capacity (5 over full),0,,first routed layout; SRAM reads to far capture registers miss
2026-12-23-route,12_route,-0.124,-0.18,0.070,about 28000 tracks over adjusted capacity (not remeasured),0,929022,capture registers at SRAM read pins; port buffers; extraction as sign-off; sign-off setup -0.002 ns on 1 endpoint
2026-12-23-signoff-first,signoff,-3.511,-438.8,0.016,,0 (drc pass),941507,first whole sign-off on the committed top: 19 checks pass; final netlist unreadable (buffer and net of one name)
2026-12-23-signoff-second,signoff (part),-0.388,-45.73,0.080,,not rerun,939041,"capture registers at SRAM pins and routed repair; electrical, parasitics, gatesim, power, ir and equiv pass"
2026-12-23-rls-timing,13_eco,0.008,0,0.085,27814 gcell overflows over adjusted capacity,0,968603,RLS selects registered a cycle ahead; ECO stage balances aclk on extracted wires; flow timing
2026-12-23-rtl-freeze,13_eco,0.048,0,0.096,32132 gcell overflows over adjusted capacity,0 (router),959658,frozen outline 1748.16 x 1398.60 um at 56.1%; flow timing
2026-12-23-rtl-freeze-signoff,signoff,0.115,0,0.097,,0 (drc pass),959658,whole sign-off of the frozen layout; IR stopped on a stale VSS feed point
2026-12-23-rtl-freeze-make-signoff,signoff,0.115,0,0.097,,0 (drc pass),959658,make signoff on the frozen layout: SIGNOFF PASS (30 checks); project size check fails at 53413 placed cells
2026-12-23-handoff-views,views,,,,,,,hand-off views of the frozen layout from the DEF and sign-off's extraction; Liberty port slack within +2.8 and -9.8 ps of flat timing
2026-12-23-size,accounting,,,,,,959658,size accounted by unit and layout class on the frozen layout; corrected plan 53413 placed and 56764 routed; 11 release faults of the project checks
2026-12-23-closure-routing-1,13_eco,0.099,0,0.092,1717 tracks over adjusted capacity,0 (router),952919,derived routing shares; channels A and B 111 um; gutter at 30% density; flow timing
2026-12-23-closure-routing-2,11_global_route,,,,24671 tracks over adjusted capacity,not routed,,run 1 with channels A and B at 40% density; placement short of its target density; stopped
2026-12-23-closure-routing-3,13_eco,0.105,0,,1326 tracks over adjusted capacity,0 (router),,run 1 with west pins from channel B north and clock leaves at 150 ps; clk skew 0.489 ns
2026-12-23-closure-routing-4,13_eco,0.099,0,0.097,727 tracks over adjusted capacity,0 (router),936414,run 3 with the gutter closed south of channel B; clk skew 0.230 ns; layout of the closure record run
2026-12-23-closure-routing-5,11_global_route,,,,1611 tracks over adjusted capacity,not routed,,run 4 with tap columns at a 36 um pitch; stopped
2026-12-23-closure-routing-6,11_global_route,,,,1674 tracks over adjusted capacity,not routed,,run 4 with the routing shares given to the placer; stopped
2026-12-23-mutants,signoff,,,,,,,bench and mutants only: 30 of 30 (one set aside) and 18 of 20 before and after; survivors 98 and 104 equivalent by reasoning (104 with scan_en low); no bench check added
2026-12-23-closure-record,signoff,0.116,0,0.095,727 tracks over adjusted capacity,0 (drc pass),936410,clean rebuild of 39579f0 in a fresh clone and whole sign-off with --record: SIGNOFF FAIL (28 pass; gatesim fails a scan_out bench check); every project check passes; 11 of 11 faults caught
2026-12-23-closure-grid-1,13_eco,0.125,0,0.094,21 tracks over adjusted capacity,0 (router),950107,rail stacks two cuts wide; flow timing
2026-12-23-closure-grid-2,13_eco,0.274,0,0.100,1 track over adjusted capacity (2 after the repair on global routes),0 (router),942024,run 1 with Metal5 straps over the SRAMs only; clk skew 0.275 ns; layout taken forward
2026-12-23-closure-grid-3,11_global_route,,,,256 tracks over adjusted capacity,not routed,,run 2 with a 15 um strip at 50% density beside the column's east edge; stopped
2026-12-23-release-record,signoff,0.353,0,0.095,1 track over adjusted capacity,0 (drc pass),942024,clean rebuild of 444a35e in a fresh clone and whole sign-off with --record: SIGNOFF PASS (29 pass); floorplan and routed checks failed on the grid's Metal3 via fill and pass with the corrected check; other project checks pass
2026-12-23-release-1.0,signoff,0.353,0,0.095,1 track over adjusted capacity,0 (drc pass),942024,"release run of 58c65fa from a fresh clone: SIGNOFF PASS with --release (31 pass; 11 of 11 faults; record 17 of 17); all project checks pass; hand-off folder of 19 files, view read-back 0 faults"
2026-12-23-closure-last-track-1,11_global_route,,,,1 track over adjusted capacity (50 and 100 rounds),not routed,,release clock tree database; all rounds of global routing; same edge
2026-12-23-closure-last-track-2,11_global_route,,,,"2, 0, 1, 2 tracks",not routed,,macro column moved by -0.48/+0.48/+0.96/+1.44 um without placing again; diagnostic only; not taken
2026-12-23-closure-eco-clock-1,13_eco,0.439,0,0.091,1 track over adjusted capacity,0 (router),,clock tree stage estimates with the extraction rules; clk skew 0.291 ns routed; not kept
2026-12-23-closure-eco-clock-2,13_eco,0.336,0,0.091,1 track over adjusted capacity,0 (router),943073,clk tree repaired on routed wires in the ECO stage; clk skew 0.247 ns (sign-off 0.211 ns); sign-off slack/clocks/electrical pass at +0.425 ns; taken
2026-12-23-density,gds,,,,,11 density rules,,kit's density rules alone on the release 1.0 GDS without fill; Activ and Metal1 to Metal5 below minimum
2026-12-23-record-eco-clock,signoff,0.425,0,0.090,1 track over adjusted capacity,0 (drc pass),943073,"clean rebuild of a4e8a38 (routed clock repair) in a fresh clone and whole sign-off with --record: SIGNOFF PASS (29 pass); all 8 project checks pass; capture-mode check on the same build: setup +24.703 ns, hold +0.090 ns"
2026-12-23-release-1.1,signoff,0.425,0,0.090,1 track over adjusted capacity,0 (drc pass),943073,"release run of 211fb51 from a fresh clone: SIGNOFF PASS with --release (31 pass; 11 of 11 faults; record 17 of 17); all 9 project checks pass, capture-mode timing among them; hand-off folder of 19 files, view read-back 0 faults; 31 min"
2026-12-23-sram-clock-lead,13_eco,0.149,0,0.105,"0 first route, 2 after repair",0 (router),945974,"SRAM clock pins led the registers by 1.0 ns (latency built as skew by the tree builder): hold cells 1183 -> 702, read paths +0.92 -> +1.87 ns, clk register skew 0.247 -> 0.348 ns, 13 levels; setup 0.336 -> 0.149 ns at the add-compare-select; not taken"
2026-12-23-closure-last-track-4,13_eco,0.312,0,0.301,"3 first route, 1 after repair (channel A east end)",0 (router),945420,"u_mmem0 pin edge moved 1.62 um down onto the gcell grid: corner overflow gone, new overflow in channel A; not kept"
2026-12-24-sram-clock-spine,13_eco,0.552,0,0.098,"3 first route, 2 after repair",0 (router),935623,"SRAM clock pins off the tree builder and on a spine of buf_16 every 400 um from the clk pin (lead 0.33 to 0.99 ns): hold cells 1183 -> 436, setup 0.336 -> 0.552 ns, register skew 0.248 ns; sign-off slack/electrical/clocks pass at +0.542 ns; taken"
2026-12-24-record-sram-spine,signoff,0.542,0,0.091,"3 first route, 2 after repair",0 (drc pass),935623,"clean rebuild of c06f12f in a fresh clone with --record: SIGNOFF PASS (28 pass; lock not applicable outside the lock's folder); all 9 project checks pass; clk skew 0.232 ns, port skew 0.057 ns, 42.0 mW; 26 min"
2026-12-24-release-1.2,signoff,0.542,0,0.091,"3 first route, 2 after repair",0 (drc pass),935623,"release run of 131453d (SRAM clock spine) in a fresh clone: SIGNOFF PASS with --release (31 pass; 11 of 11 faults; record 17 of 17); all 9 project checks pass; hand-off view read-back fails at func slow (69 ports where the timing model is over 5 ps optimistic, up to +5.7 ps, from the spine's branch on the clk pin's net); not released, spine reverted"
2026-12-24-sram-clock-spine-pin-buffer,13_eco,0.350,0,0.086,"1 first route, 1 after repair",not checked,,"spine started at a buffer beside the clk pin: view read-back output arcs within 2.4 ps, but smp_data[19] input hold +5.0 ps and one tap-file net unannotated at every corner; not taken"
2026-12-24-sram-clock-spine-root,13_eco,-3.115,-923.8,0.086,"1 first route, 1 after repair",not checked,,"spine started at the tree's root output, an inverter: SRAMs clocked on the falling edge (5.0 to 5.6 ns); dropped"
2026-12-24-channel-c-mouth,11_global_route,,,,"1 first route, 2 after repair",not routed,,"release 1.1 guides read at the column's east edge: 451 nets cross the mouth of channel C over 19 gcell rows, near the adjusted capacity of Metal3 and Metal5 in every row; the last track is the top row, where u_mmem0 leaves Metal3 one track"
2026-12-24-clock-gates-at-registers,13_eco,0.245,0,0.093,"1 first route, 1 after repair (same corner)",0 (router),939291,"clock gates moved to the median of their registers before the tree: one clock net left the corner but another took its track; clk skew 0.247 -> 0.277 ns; not taken"
2026-12-24-channel-roots-clk-nets,10_cts,,,,not routed,not routed,,"one root buffer per channel and clock_tree_synthesis -clk_nets: the trees under the roots are not balanced against each other (clk skew 1.514 ns at the tree stage, 18 levels); dropped"
2026-12-24-shares-remeasured,11_global_route,,,,"1 first route, 1 after repair (same corner)",not routed,,"Metal2 and Metal3 shares 0.15 and 0.22 as measured on the release layout by the floorplan document's method: the corner stays; not taken"
2026-12-24-clock-channel-roots,13_eco,0.520,0,0.098,"4 first route, 3 after repair",0 (router),935886,"channel roots for registers and SRAM pins and the non-default rule on every trunk level: clk skew 0.247 -> 0.215 ns, only with both; each alone 0.253 and 0.247 ns; not taken for the overflow"
2026-12-24-sram-spine-retake,13_eco,0.232,0,0.097,"1 first route, 1 after repair",0 (router),932288,"SRAM clock spine from a buffer 10 um beside the clk pin, ECO measures the trees on the corners' extraction: hold cells 1183 -> 444, clk register skew 0.182 ns, aclk 45 ps after clk; views read back within +2.8 / -7.1 ps with no unannotated net; sign-off passes every check but record (against release 1.1's figures); taken (3e13ac4)"
2026-12-24-record-spine-retake,signoff,0.234,0,0.095,"1 first route, 1 after repair",0 (drc pass),932299,"clean rebuild of 3e13ac4 in a fresh clone beside the locked limits with --record: SIGNOFF PASS (29 pass, lock included); all 9 project checks pass; clk skew 0.178 ns, port skew 0.076 ns, aclk 36 ps after clk, 41.5 mW; 27 min"
2026-12-24-release-1.3,signoff,0.234,0,0.095,"1 first route, 1 after repair",0 (drc pass),932299,"release run of f3109a0 (SRAM clock spine from a buffer beside the clk pin) in a fresh clone beside the locked limits: SIGNOFF PASS with --release (31 pass; 11 of 11 faults; record 17 of 17); all 9 project checks pass; hand-off folder of 19 files, view read-back 0 faults (within +2.8 / -7.1 ps); 16 min"
2026-12-24-eco-tree-registers,13_eco,0.232,0,0.097,"1 first route, 1 after repair",not routed again,932288,"routed tree repair of the ECO stage run with the SRAM clock pins off their spine, to judge the registers alone: 160.3 ps, round undone at 162.8 ps; no gain, not kept"
2026-12-24-clock-trunk-layers,13_eco,0.396,0,,"1 first route, 1 after repair",not read,,"clock trunks routed on Metal4-Metal5 and estimated with those layers: routed clk skew 0.227 ns on the release 1.3 layout (tree 0.115 on estimates) and 0.317 ns on the shared-tie layout (setup +0.273); not taken"
2026-12-24-clock-buffers-4-up,13_eco,0.611,0,,"1 first route, 1 after repair",not read,,"tree built of sg13g2_buf_4 and larger: routed clk skew 0.241 ns on the release 1.3 layout and 0.230 ns on the shared-tie layout (setup +0.490); not taken"
2026-12-24-tie-sharing,13_eco,0.710,0,0.098,"1 first route, none after repair",0 (router),928748,"SRAM tie cells shared, up to 8 pins of one polarity over 50 um of pin edge: tie cells 2301 -> 1150, routed cells 55055 -> 53704; first-route track moved to the vertical layers at (856.8, 496.8); clk skew 0.278 ns as routed (0.138 on estimates); taken with the clk sizing (bbe680e)"
2026-12-24-leaf-sizing,13_eco,0.694,0,0.095,"1 first route, none after repair",not read,,"shared-tie layout, leaf drivers of the clk tree sized one step a round on extracted wires: unchecked 0.278 -> 0.454 ns (overshoot of smaller drivers), each step kept only where its registers come nearer the mean 0.263 ns; not taken"
2026-12-24-clock-sizing,13_eco,0.663,0,0.098,"1 first route, none after repair",0 (router),930085,"buffers above the 60 latest and earliest registers sized on extracted wires in three passes with routing and extraction between, a size kept only within the leaf slew of 150 ps: clk skew 0.278 -> 0.139 ns on the shared-tie layout (0.135 ns by sign-off's clocks check); without the slew bound 0.182 -> 0.132 ns on the release 1.3 layout and 570 register clock pins over 150 ps; tool's tree repair hook dropped; taken (d06c24b, e282162, 4a6c646)"
2026-12-24-overflow-straps-from-column,13_eco,0.267,0,0.091,"1 first route (corner of u_mmem0), 1 after repair",0 (router),927097,"TopMetal1 straps counted from the column's east edge, one over the macros' last microns: the gcell beside u_smem3 freed, the track back at the corner; clk skew 0.146 ns; not taken"
2026-12-24-overflow-no-slack-weights,13_eco,0.031,0,0.098,"none first route, none after repair",0 (router),927842,"straps from the column's edge and global routing without slack weights (-critical_nets_percentage 0): no overflow, setup margin nearly gone; the option alone left one track on the release 1.3 and shared-tie layouts; not taken"
2026-12-24-overflow-one-cut-stacks,13_eco,0.423,0,0.098,"none first route, 3 after repair (gutter beside u_svmem1)",0 (router),928519,"rail stacks one cut wide: Metal2 and Metal4 capacity +2.5%, first route clean, the repair's buffers at the decision pins took the east gutter 3 tracks over; not taken"
2026-12-24-overflow-decision-pins-channel-d,13_eco,0.017,0,0.092,"52 first route, 48 after repair (mouth of channel B)",0 (router),933026,"decision pins in front of channel D: global placement moved and the mouth of channel B overflowed; with one-cut stacks 139 and 130; not taken"
2026-12-24-overflow-metal1,11_global_route,,,,"2 first route (Metal1 50% held back), 4 (90%)",not routed,,"Metal1 added to global routing: its capacity, taken by the cells' own shapes, overflowed itself; not taken"
2026-12-24-clock-ndr-and-estimates,13_eco,0.398,0,0.099,"1 first route, 1 after repair",0 (router),926180,"layout with straps from the column's edge and routing without slack weights: non-default rules on every trunk level gave clk skew 0.222 ns, estimates from the extraction rules at the tree stage 0.241 ns (setup +0.200), both before the sizing existed; both took the first route back to one track; not taken"
2026-12-24-record-tie-sizing-names,signoff,,,,"1 first route, none after repair",not run,,"clean rebuild of bbe680e with --record: sign-off's rtl, structure, crossings and equivalence checks could not read the routed netlist, since each shared tie cell and its net had one name; stopped, fixed in 940ff36"
2026-12-24-record-tie-sizing-slew,signoff,0.719,0,0.095,"1 first route, none after repair",0 (drc pass),,"clean rebuild of 940ff36 with --record: SIGNOFF FAIL on the clocks check alone, 24 register clock pins over 150 ps of slew at the typical corner (172 ps), left by the first version of the clk sizing; slew bound added in 4a6c646"
2026-12-24-record-tie-sizing,signoff,0.719,0,0.095,"1 first route, none after repair",0 (drc pass),930090,"clean rebuild of 4a6c646 in a fresh clone beside the locked limits with --record: SIGNOFF PASS (29 pass, lock included); all 9 project checks pass; clk skew 0.135 ns, port skew 0.056 ns, aclk 27 ps before clk, 41.8 mW, IR 0.053% / 0.051%; tie cells 1150, routed cells 53728; ECO's first sizing pass leaves its incremental global route 8 tracks over, its detailed routing none; 23 min"
2026-12-24-release-1.4,signoff,0.719,0,0.095,"1 first route, none after repair",0 (drc pass),930090,"release run of 59e1a2e (shared SRAM tie cells, clk tree sized in the ECO stage) in a fresh clone beside the locked limits: SIGNOFF PASS with --release (31 pass; 11 of 11 faults; record 17 of 17); all 9 project checks pass; no pending row; hand-off folder of 19 files, view read-back 0 faults (within +3.5 / -5.1 ps); 15 min"
2026-12-24-overflow-count,13_eco,0.663,0,0.098,"1 first route, 0 after repair (gcells, counted by the stage)",0 (router),930085,"global routing stage counts the gcells over capacity from the router's markers and stops before detailed routing on any after the repair (seen to fail with Metal3 held back 75%: 2171 gcells); routed DEF unchanged; ECO trials not taken: unchanged cells locked in legalization (7 gcells over in the first sizing pass, was 8), incremental route restarted with no new nets (8 to 2, setup +0.653, skew 0.142)"
2026-12-24-record-overflow-count,signoff,0.719,0,0.095,"1 first route, 0 after repair",0 (drc pass),930090,"clean rebuild of e3b5088 in a fresh clone beside the locked limits with --record: SIGNOFF PASS (29 pass, lock included); all 9 project checks pass; routed DEF and figures as release 1.4; 21 min"
2026-12-24-record-hooks,signoff,0.719,0,0.095,"1 first route, 0 after repair",0 (drc pass),930090,"clean rebuild of e87b0d3 (layout tool's own tree bounds and extraction as hooks, stock commands otherwise) in a fresh clone beside the locked limits with --record: SIGNOFF PASS (29 pass, lock included); all 9 project checks pass; routed DEF and figures as release 1.4; 20 min"
2026-12-24-release-1.5,signoff,0.719,0,0.095,"1 first route, 0 after repair (gcells, counted by the stage)",0 (drc pass),930090,"release run of a464c13 (global-route count and stop, tool options as hooks, run records without tool log quotes) in a fresh clone beside the locked limits: SIGNOFF PASS with --release (31 pass; 11 of 11 faults; record 17 of 17); all 9 project checks pass; no pending row; hand-off folder of 19 files, view read-back 0 faults, comparison reports identical to release 1.4; routed DEF as release 1.4; 13 min"
2026-12-24-strap-gap,11_global_route,,,,"1 first route, 1 after repair (gcells); stage stopped",not routed,,"TopMetal1 strap beside the column's east edge left out by an obstruction during grid generation: the first route's gcell moved back to the corner of u_mmem0 and the repair left it; global routing stage stopped before detailed routing; not taken"
2026-12-24-eco1,eco1,0.719,0,0.096,"0 gcells in the route of the change, repair route not needed",0 (drc pass),932369,"ECO 1 (completion bit per carrier) as a stage on the signed-off routed database: 7 changed register inputs and 16 new registers from the cone comparison, 226 cells added, 65 removed, 0 resized, 0 moved, 612 nets rerouted by sign-off (405 opened by the stage); SIGNOFF PASS under damietta_eq-eco1 with the frozen table and goals"
2026-12-24-record-eco1,signoff,0.719,0,0.096,"0 gcells (ECO route); frozen layout 1 first route, 0 after repair",0 (drc pass),932369,"clean rebuild of 39e1020 in a fresh clone with --record: SIGNOFF PASS for damietta_eq (29 pass) and damietta_eq-eco1 (30 pass); frozen DEF as release 1.4; the ECO check loop rebuilt frozen stages in the ECO folder (no -o in sub-makes) and five ECO checks failed on it; fixed in 612b9ec and all 9 ECO checks rerun and passed on the ECO layout rebuilt with the signed-off DEF checksum; 49 min"
2026-12-24-release-1.6-first,signoff,0.719,0,0.096,"0 gcells (ECO route)",0 (drc pass),932369,"first release run of 7e455d6 in a fresh clone: frozen level SIGNOFF PASS with --release (31 pass, 11 of 11 faults), all checks and hand-off with a sealed read-back of 0 faults; ECO level SIGNOFF PASS with --release (31 pass) and all 9 checks, then the view read-back failed on the Liberty arc of s_axi_rready (136 ps below flat timing): an ECO gate read the s_axi_rvalid output port net; fixed in ae11313; not released"
2026-12-24-release-1.6,signoff,0.719,0,0.096,"0 gcells (ECO route); frozen layout 1 first route, 0 after repair",0 (drc pass),932369,"release run of ae11313 in a fresh clone: SIGNOFF PASS with --release for damietta_eq (31 pass, 11 of 11 faults, record 17 of 17) and damietta_eq-eco1 (31 pass, frozen and goals in, record 17 of 17); all 9 project checks on each layout; two hand-off folders of 19 files with view read-back and sealed SDC read-back at 0 faults; ECO 227 cells added, 65 removed, 0 moved, 630 nets rerouted; 29 min"
2026-12-24-rev2,rev2,0.573,0,0.103,"0 gcells first and after the repair (no share held back); runs A to E 1 to 197",0 (drc pass),898959,"revision 2: 21 register clock gates from the estimate of run 2026-12-24-rev2-estimate, laid out from synthesis with ECO 1's pins; runs A to C placed their own pins (frozen check: 247 pins moved); port registers behind gates 0.39 to 0.60 ns off the clk mean, so three groups left ungated; 33.186 mW against the 33.1 goal"
2026-12-24-record-2.0,signoff,0.573,0,0.103,"0 gcells (revision); frozen layout 1 first route, 0 after repair",0 (drc pass),898959,"clean rebuild in a fresh clone with --record, 973c3d6 then b1b7ef5 from the revision's level on: SIGNOFF PASS for damietta_eq (29 pass) and damietta_eq-eco1 (30 pass) with the release 1.6 DEF checksums, SIGNOFF OPEN for damietta_eq-rev2 (29 pass, power_mw 33.186 over 33.1); all 11 project checks on each layout and the equivalence with ECO 1 on the revision; 98 min"
2026-12-24-release-2.0,signoff,0.573,0,0.103,"0 gcells (revision); frozen layout 1 first route, 0 after repair",0 (drc pass),898959,"release run of 141bbc8 in a fresh clone: SIGNOFF PASS with --release for damietta_eq (31 pass, 11 of 11 faults, record 17 of 17) and damietta_eq-eco1 (31 pass, record 17 of 17), with their hand-off folders read back at 0 faults; SIGNOFF FAIL for damietta_eq-rev2 on its power goal (30 of 31, record 17 of 17), all 12 checks passed; its hand-off stopped on two faults of the hand-off script (fixed in dc0754d and aad3933), was built again from the same sign-off and rejected by its sealed read-back (4 output slacks 1.29 to 1.41 ps off sign-off, at most 1); 47 min"
2026-12-25-rev2-attempt2,rev2,0.317,0,0.089,"0 gcells first and after the repair",0 (drc pass),898362,"revision 2, second attempt at the power goal: 29 register clock gates (the three port-register groups again and five shared-enable groups), a gate copy for each group of a gate's registers 200 um or more from the rest, inverters in the revision's clock tree, tap half bit at schedule age 3 pinned to ECO 1's value; runs G to O, run O 32.761 mW against the 33.1 goal"
2026-12-25-record-2.1,signoff,0.317,0,0.089,"0 gcells (revision); frozen layout 1 first route, 0 after repair",0 (drc pass),898362,"clean rebuild of 700f563 in a fresh clone with --record: SIGNOFF PASS for damietta_eq (29 pass), damietta_eq-eco1 (30 pass) with the release 1.6 DEF checksums and damietta_eq-rev2 (30 pass, power_mw 32.761 against 33.1); all project checks on each layout and the equivalence with ECO 1 on the revision; 76 min"
2026-12-25-release-2.1,signoff,0.317,0,0.089,"0 gcells (revision); frozen layout 1 first route, 0 after repair",0 (drc pass),898362,"release run of b8096ec in a fresh clone: SIGNOFF PASS with --release for damietta_eq (31 pass, 14 of 14 faults), damietta_eq-eco1 (32 pass, 1 of 1 fault) and damietta_eq-rev2 (31 pass), record 17 of 17 on each, DEFs e9bcb026, e106eaf8 and e3ee319a; all project checks passed; three hand-off folders of 23 files read back at 0 faults, outputs within 0.05 ps of sign-off; an earlier run of 4619afd was stopped after the frozen faults check found the schedule-age fault's text without the fault; 53 min"
2026-12-25-completion-mend,rev2,0.317,0,0.089,"0 gcells (ECO route); new layout not judged",0 (drc pass),898736,"revision 2 with BURST_DONE set from the carriers' completion events: a new layout of the mended RTL drew 33.297 mW against the 33.1 goal; release 2.1's routed layout (e3ee319a) with the mend as an ECO stage: 64 cells added, 13 removed with done_seen_q, 0 moved, 106 nets rerouted, 32.759 mW, SIGNOFF PASS (31 checks) before the bench patch; bench failed with 7 errors before the mend and passes with it"
2026-12-25-record-2.2,signoff,0.317,0,0.089,"0 gcells (revision ECO route); frozen layout 1 first route, 0 after repair",0 (drc pass),898736,"clean rebuild of 650a567 in a fresh clone with --record: SIGNOFF PASS for damietta_eq (29 pass), damietta_eq-eco1 (30 pass) with the release 1.6 DEF checksums and damietta_eq-rev2 (30 pass, power_mw 32.759 against 33.1); revision layout e3ee319a and its ECO 858cc478; all project checks on each layout; 106 min"
2026-12-25-release-2.2,signoff,0.317,0,0.089,"0 gcells (revision ECO route); frozen layout 1 first route, 0 after repair",0 (drc pass),898736,"release run of 4aa26d2 in a fresh clone: SIGNOFF PASS with --release for damietta_eq (31 pass, 14 of 14 faults), damietta_eq-eco1 (32 pass, 1 of 1 fault) and damietta_eq-rev2 (31 pass), record 17 of 17 on each, DEFs e9bcb026, e106eaf8 and 858cc478 (revision layout e3ee319a); all project checks passed; three hand-off folders of 23 files read back at 0 faults, outputs within 0.05 ps of sign-off; 84 min"
