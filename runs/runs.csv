run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,util_pct,cells,record
head-synth-1,tca_head,synthesis,-65.5,-3496.1,,,,,,10545,head-synth.rst
head-synth-2,tca_head,synthesis,-54.6,-1491.6,,,,,,10460,head-synth.rst
head-place-1,tca_head,placement,15.6,0.0,,350,,12438.8,52.1,11352,head-place.rst
head-place-2,tca_head,placement,33.4,0.0,,112,,12438.8,,,head-place.rst
head-place-3,tca_head,placement,20.5,0.0,,1,,12438.8,52.1,11281,head-place.rst
head-place-4,tca_head,placement,15.2,0.0,,0,,12471.7,52.0,11367,head-place.rst
head-views-1,tca_head,views,,,,,,12471.7,,,head-views.rst
top-synth-1,tca_top,synthesis,-136.7,-4270.8,,,,,,9787,top-synth.rst
top-ir-1,tca_top,floorplan,,,,,,72284.8,,,top-floorplan.rst
top-ir-2,tca_top,floorplan,,,,,,73740.4,,,top-floorplan.rst
top-place-1,tca_top,placement,-156.9,-11619.4,,,,73740.4,72.5,12033,top-place.rst
top-place-2,tca_top,global placement (stopped),,,,,,73740.4,,,top-place.rst
top-place-3,tca_top,placement,-116.9,-9749.8,,,,74988.9,,,top-place.rst
top-place-4,tca_top,placement,-193.8,-19625.2,,,,74988.9,,,top-place.rst
top-place-5,tca_top,placement,-571.9,-201561.5,,,,74988.9,,,top-place.rst
top-place-6,tca_top,placement,-149.1,-18715.0,,,,74988.9,,,top-place.rst
top-ir-3,tca_top,floorplan,,,,,,74988.9,,,top-floorplan.rst
top-ir-4,tca_top,floorplan,,,,,,74988.9,,,top-floorplan.rst
top-ir-5,tca_top,floorplan,,,,,,74988.9,,,top-floorplan.rst
top-place-7,tca_top,placement,-343.7,-102983.0,,,,74988.9,,,top-place.rst
top-ir-6,tca_top,floorplan,,,,,,74988.9,,,top-floorplan.rst
top-place-8,tca_top,placement,-306.1,-113294.9,,460,,74988.9,71.6,12061,top-place.rst
top-ir-7,tca_top,placement,,,,,,74988.9,,,top-floorplan.rst
head-place-5,tca_head,placement,57.1,0.0,,,,12471.7,52.4,11401,head-place.rst
head-place-6,tca_head,placement,-70.2,-3687.5,,0,,12471.7,51.9,11070,head-place.rst
head-grid-1,tca_head,floorplan,,,,,,12471.7,,,head-grid.rst
head-grid-2,tca_head,floorplan,,,,,,12471.7,,,head-grid.rst
head-cts-1,tca_head,clock tree,1.5,0.0,12.4,,,12471.7,,,head-route.rst
head-cts-2,tca_head,clock tree,21.4,0.0,14.7,,,12471.7,,,head-route.rst
head-cts-3,tca_head,clock tree,20.0,0.0,15.0,,,12471.7,,,head-route.rst
head-route-0,tca_head,routing,15.6,0.0,10.8,0,0,12471.7,53.6,13574,head-route.rst
head-route-1,tca_head,routing,58.5,0.0,12.4,0,0,12471.7,53.5,13317,head-route.rst
head-signoff-1,tca_head,sign-off,64.8,,12.0,,0,12471.7,53.5,13317,head-signoff.rst
head-place-7,tca_head,placement,61.0,0.0,,,,12471.7,51.9,11083,head-route.rst
head-route-2,tca_head,routing,46.8,0.0,12.9,0,0,12471.7,53.5,13096,head-route.rst
head-signoff-2,tca_head,sign-off,54.4,,12.4,,0,12471.7,53.5,13096,head-signoff.rst
head-grid-3,tca_head,floorplan,,,,,,12471.7,,,head-grid.rst
top-synth-2,tca_top,synthesis,-137.1,-5304.9,,,,,,9799,top-route.rst
top-place-9,tca_top,placement,-28.0,-28.0,,559,,74988.9,71.6,11952,top-route.rst
top-place-10,tca_top,placement,-86.1,-220.3,,0,,74988.9,71.6,11930,top-route.rst
top-cts-1,tca_top,clock tree,32.6,0.0,-113.1,,,74988.9,,,top-route.rst
top-cts-2,tca_top,clock tree,0.9,0.0,-78.8,,,74988.9,,,top-route.rst
top-cts-3,tca_top,clock tree,9.5,0.0,-34.8,,,74988.9,,,top-route.rst
top-cts-4,tca_top,clock tree (scratch),-73.3,-617.3,2.6,,,74988.9,,,top-route.rst
top-cts-5,tca_top,clock tree,5.5,0.0,14.6,,,74988.9,,,top-route.rst
top-grt-1,tca_top,global route (stopped),,,,,,74988.9,,,top-route.rst
top-route-s1,tca_top,routing (scratch),31.3,0.0,12.2,0,31,74988.9,72.8,30521,top-route.rst
top-signoff-1,tca_top,sign-off,,,,,,,,,top-signoff.rst
head-grid-4,tca_head,routing,47.0,0.0,10.6,19,0,12471.7,53.6,13296,head-grid.rst
head-grid-5,tca_head,global route,41.8,,,0,,12471.7,,,head-grid.rst
head-grid-6,tca_head,global route,36.5,,,0,,12471.7,,,head-grid.rst
head-grid-7,tca_head,global route,28.8,,,7,,12471.7,,,head-grid.rst
head-grid-8,tca_head,global route,38.6,,,5,,12471.7,,,head-grid.rst
head-route-3,tca_head,routing,69.3,0.0,12.9,0,0,12471.7,53.5,13135,head-grid.rst
head-ir-1,tca_head,sign-off (ir grid power),,,,,,12471.7,,,head-grid.rst
head-signoff-3,tca_head,sign-off,98.9,,13.1,,0,12471.7,53.5,13135,head-signoff.rst
head-signoff-4,tca_head,sign-off,98.9,,13.1,,0,12471.7,53.5,13135,head-signoff.rst
head-views-2,tca_head,views,,,,,,12471.7,,,top-route.rst
top-route-1,tca_top,routing,39.7,0.0,2.4,0,31,74988.9,72.9,23419,top-route.rst
top-route-2,tca_top,routing,-6.6,-8.7,12.1,0,0,74988.9,73.0,24961,top-route.rst
top-route-3,tca_top,routing,43.9,0.0,11.9,0,0,74988.9,72.8,22975,top-route.rst
top-route-4,tca_top,routing,41.3,0.0,2.5,0,0,74988.9,,,top-route.rst
top-route-5,tca_top,routing,46.0,0.0,3.2,0,0,74988.9,,,top-route.rst
top-route-6,tca_top,routing,33.0,0.0,3.4,0,0,74988.9,72.8,22846,top-route.rst
top-signoff-2,tca_top,sign-off,38.3,,3.9,,12,74988.9,72.8,22846,top-signoff.rst
top-route-7,tca_top,routing,46.7,0.0,11.1,0,0,74988.9,72.7,22528,top-route.rst
top-signoff-3,tca_top,sign-off,51.3,,8.2,,0,74988.9,72.7,22528,top-signoff.rst
top-route-8,tca_top,routing,,,,,0,74988.9,,,top-route.rst
top-drop-1,tca_top,sign-off,,,,,,74988.9,,,top-route.rst
top-route-9,tca_top,routing,,,,,0,74988.9,,,top-route.rst
top-drop-2,tca_top,sign-off,,,,,,74988.9,,,top-route.rst
top-route-10,tca_top,routing,,,,,0,74988.9,,,top-route.rst
top-drop-3,tca_top,sign-off,,,,,,74988.9,,,top-route.rst
top-route-11,tca_top,routing,,,,,0,74988.9,,,top-route.rst
top-drop-4,tca_top,sign-off,,,,,,74988.9,,,top-route.rst
top-route-12,tca_top,routing,35.0,0.0,9.6,0,0,74988.9,73.0,23934,top-route.rst
top-drop-5,tca_top,sign-off,,,,,,74988.9,,,top-route.rst
top-signoff-4,tca_top,sign-off,47.9,,9.9,,0,74988.9,73.0,23934,top-signoff.rst
head-route-4,tca_head,routing,54.8,0.0,12.5,0,0,12734.9,52.2,12867,head-outline.rst
head-signoff-5,tca_head,sign-off,60.0,,12.4,,0,12734.9,52.2,12867,head-outline.rst
top-route-13,tca_top,routing,66.8,0.0,-0.4,0,0,76237.4,,,top-clock.rst
top-route-14,tca_top,routing,10.2,0.0,11.3,0,0,76237.4,,,top-clock.rst
top-route-15,tca_top,routing,49.6,0.0,0.9,0,0,76237.4,,,top-clock.rst
top-route-16,tca_top,routing,41.5,0.0,10.0,0,0,76237.4,,24114,top-clock.rst
top-signoff-5,tca_top,sign-off,44.9,,9.5,,0,76237.4,,24114,top-clock.rst
make-signoff-1,both,sign-off,44.9,,9.5,,0,76237.4,52.2,24114,make-signoff.rst
make-signoff-2,both,sign-off,44.9,,9.5,,0,76237.4,52.2,24114,make-signoff.rst
make-signoff-3,both,sign-off,44.9,,9.5,,0,76237.4,52.2,24114,make-signoff.rst
top-route-17,tca_top,routing,9.5,0.0,12.1,0,0,76237.4,,,top-ir.rst
top-route-18,tca_top,routing,14.6,0.0,3.4,0,0,76237.4,,26308,top-ir.rst
top-signoff-6,tca_top,sign-off,22.5,,3.1,,0,76237.4,,26308,top-ir.rst
release-1.0,both,sign-off,22.5,,3.1,,0,76237.4,52.2,26308,release-1.0.rst
top-causes-1,tca_top,sign-off,22.5,,3.1,,0,76237.4,,26308,top-buffer-causes.rst
top-clock-1,tca_top,clock tree,,,,,,76237.4,,,top-clock-tree.rst
top-clock-2,tca_top,routing,,,,,,76237.4,,,top-clock-tree.rst
top-clock-3,tca_top,clock tree,,,,,,76237.4,,,top-clock-tree.rst
top-clock-4,tca_top,routing,,,,,,76237.4,,,top-clock-tree.rst
top-clock-5,tca_top,routing,,,,,,76237.4,,,top-clock-tree.rst
top-clock-6,tca_top,routing,,,,,,76237.4,,,top-clock-tree.rst
top-clock-7,tca_top,sign-off,89.1,,2.3,,,76237.4,,,top-clock-tree.rst
top-clock-8,tca_top,sign-off,79.8,,-1.8,,,76237.4,,,top-clock-tree.rst
top-clock-9,tca_top,sign-off,76.9,,4.8,,,76237.4,,,top-clock-tree.rst
top-clock-10,tca_top,sign-off,89.1,,3.6,,,76237.4,,,top-clock-tree.rst
top-clock-11,tca_top,sign-off,65.1,,8.3,,,76237.4,,,top-clock-tree.rst
top-route-19,tca_top,sign-off,89.1,,3.6,,0,76237.4,,15559,top-clock-tree.rst
record-1.1,both,sign-off,89.1,,3.6,,0,76237.4,52.2,15559,release-1.1.rst
release-1.1a,both,sign-off,89.1,,3.6,,0,76237.4,52.2,15559,release-1.1.rst
release-1.1,both,sign-off,89.1,,3.6,,0,76237.4,52.2,15559,release-1.1.rst
head-hold-1,tca_head,routing,,,,,,12734.9,,,top-sram-lead.rst
top-sram-1,tca_top,routing,,,,,,76237.4,,,top-sram-lead.rst
top-sram-2,tca_top,routing,,,,,,76237.4,,,top-sram-lead.rst
top-sram-3,tca_top,sign-off,65.1,,8.3,,,76237.4,,,top-sram-lead.rst
top-route-21,tca_top,sign-off,86.2,,9.6,,,76237.4,,,top-sram-lead.rst
record-1.2,tca_top,sign-off,86.2,,9.6,,0,76237.4,,14665,top-sram-lead.rst
release-1.2,both,sign-off,86.2,,9.6,,0,76237.4,52.2,14665,release-1.2.rst
head-hold-2,tca_head,routing,,,,,,12734.9,,,scan-hold.rst
head-scan-1,tca_head,routing,,,,,,12734.9,,,scan-hold.rst
head-scan-2,tca_head,sign-off,65.4,,11.0,,,12734.9,,,scan-hold.rst
head-scan-3,tca_head,sign-off,66.4,,14.9,,,12734.9,,,scan-hold.rst
top-scan-1,tca_top,routing,,,,,,76237.4,,,scan-hold.rst
head-scan-4,tca_head,sign-off,65.4,,13.6,,,12734.9,,,scan-hold.rst
top-scan-2,tca_top,sign-off,78.3,,-0.3,,,76237.4,,,scan-hold.rst
top-scan-3,tca_top,sign-off,78.3,,9.8,,,76237.4,,,top-extraction.rst
top-scan-4,tca_top,sign-off,27.0,,8.0,,,76237.4,,,top-extraction.rst
top-route-22,tca_top,sign-off,86.2,,10.4,,,76237.4,,,top-extraction.rst
record-1.3,tca_top,sign-off,86.2,,10.4,,0,76237.4,,14645,top-extraction.rst
release-1.3,both,sign-off,86.2,,10.4,,0,76237.4,52.2,14645,release-1.3.rst
head-scan-5,tca_head,sign-off,65.4,,14.1,,,12734.9,,12487,scan-stitch-margin.rst
top-scan-5,tca_top,sign-off,70.5,,11.7,,,76237.4,,14475,scan-stitch-margin.rst
top-scan-6,tca_top,sign-off,66.5,,10.0,,,76237.4,,13580,scan-stitch-margin.rst
record-1.4,both,sign-off,66.5,,10.0,,0,76237.4,51.9,13580,scan-stitch-margin.rst
head-hold-3,tca_head,routing,,,13.9,,,12734.9,,12387,scan-stitch-margin.rst
release-1.4,both,sign-off,66.5,,10.0,,0,76237.4,51.9,13580,release-1.4.rst
top-repair-1,tca_top,routing,46.5,,8.1,,,76237.4,,13511,release-1.4.rst
top-sram-4,tca_top,sign-off,66.5,,10.0,,,76237.4,,13581,top-sram-lead.rst
record-1.5,both,sign-off,66.5,,10.0,,0,76237.4,51.9,13581,top-sram-lead.rst
release-1.5,both,sign-off,66.5,,10.0,,0,76237.4,51.9,13581,release-1.5.rst
eco-patch-1,tca_top,eco patch,,,,,,,,2641,eco-1.rst
eco-patch-2,tca_top,eco patch,,,,,,,,157,eco-1.rst
eco-patch-3,tca_top,eco patch,,,,,,,,268,eco-1.rst
eco-layout-1,tca_top,eco layout,,,,,,,,,eco-1.rst
eco-layout-2,tca_top,eco layout,,,,,,,,,eco-1.rst
eco-layout-3,tca_top,eco routing,65.6,,9.6,,0,76237.4,,13849,eco-1.rst
eco-signoff-1,tca_top,sign-off,66.5,,10.0,,,76237.4,,13849,eco-1.rst
record-1.6,tca_top-eco1,sign-off,66.5,,10.0,,0,76237.4,,13849,eco-1.rst
release-1.6,all,sign-off,66.5,,10.0,,0,76237.4,51.9,13849,release-1.6.rst
spares-base-1,tca_top,routing,41.9,,9.6,,,76237.4,,13664,spares.rst
spares-layout-1,tca_head,routing,60.7,,14.1,,,12734.9,52.3,,spares.rst
spares-layout-1,tca_top,routing,46.6,,1.4,,,76237.4,,,spares.rst
spares-layout-2,tca_head,routing,106.9,,14.1,,,12734.9,52.5,,spares.rst
spares-layout-2,tca_top,routing,83.5,,3.0,,,76237.4,,15009,spares.rst
spares-slack-1,tca_head,sign-off,109.4,,14.1,,,12734.9,,,spares.rst
spares-slack-1,tca_top,sign-off,76.3,,9.6,,,76237.4,,,spares.rst
spares-layout-3,tca_top,placement,,,,,,76237.4,,,spares.rst
spares-layout-4,tca_head,routing,102.1,,14.1,,,12734.9,52.5,13362,spares.rst
spares-layout-4,tca_top,routing,105.8,,0.4,,,76237.4,,14987,spares.rst
spares-slack-2,tca_head,sign-off,126.8,,14.1,,,12734.9,,13362,spares.rst
spares-slack-2,tca_top,sign-off,105.7,,8.1,,,76237.4,,14987,spares.rst
spares-signoff-1,tca_head,sign-off,126.8,,14.1,,,12734.9,52.5,13362,spares.rst
spares-signoff-1,tca_top,sign-off,105.7,,8.1,,,76237.4,,14987,spares.rst
spares-drc2-1,tca_head,sign-off drc seed 2,,,,,0,12734.9,,13362,release-1.7.rst
spares-drc2-1,tca_top,sign-off drc seed 2,,,,,0,76237.4,,14987,release-1.7.rst
release-1.7,all,sign-off,105.7,,8.1,,0,76237.4,52.5,14987,release-1.7.rst
eco2-patch-1,tca_top,eco patch (cones cut at carried nets),,,,,,,,,eco-2.rst
eco2-patch-2,tca_top,eco patch (rectification; a clear on another's buffer),,,,,,,,,eco-2.rst
eco2-patch-3,tca_top,eco patch (rectification; 4 AO22 spares),,,,,,,,,eco-2.rst
eco2-layout-1,tca_top,eco route held to M4,,,,,12830,76237.4,,14987,eco-2.rst
eco2-layout-2,tca_top,eco route (all touched nets rerouted),-314.9,,,,0,76237.4,,14987,eco-2.rst
eco2-layout-3,tca_top,eco route (gained nets keep their wires),,,,,0,76237.4,,14987,eco-2.rst
eco2-layout-4,tca_top,eco route,-314.9,,,,0,76237.4,,14987,eco-2.rst
eco2-signoff-1,tca_top,eco sign-off,-306.8,-8230,8.1,,0,76237.4,,14987,eco-2.rst
eco2-signoff-2,tca_top,eco sign-off (--record),-306.8,-8230,8.1,,0,76237.4,,14987,eco-2.rst
release-1.8,all,sign-off (ECO 2 top),-306.8,-8230,8.1,,0,76237.4,,14987,release-1.8.rst
ci-1.8,all,ci (fresh clone; 15 passed),,,,,,,,,release-1.8.rst
eco2-drc2-1,tca_top,sign-off drc seed 2 (ECO 2),,,,,0,76237.4,,14987,release-1.8.rst
eco2-period-1,tca_top,flow timing of ECO 2 at SS with hclk at 2.31 ns,-4.6,,,,,76237.4,,14987,eco-2.rst
eco2-period-2,tca_top,flow timing of ECO 2 at SS with hclk at 2.32 ns,5.4,,,,,76237.4,,14987,eco-2.rst
ci-1.8-2,all,ci (fresh clone of 5d061d3; 15 passed),,,,,,,,,release-1.8.rst
eco3-patch-1,tca_top,eco patch (rectification; no fit without a decode),,,,,,,,,eco-3.rst
eco3-patch-2,tca_top,eco patch (decode step; flip-flop outputs not candidates),,,,,,,,,eco-3.rst
eco3-patch-3,tca_top,eco patch (decode left out word bit 9; proofs failed),,,,,,,,,eco-3.rst
eco3-patch-4,tca_top,eco patch (decode of 3 spares and 6 more; 860 proofs),,,,,,,,,eco-3.rst
eco3-layout-1,tca_top,eco route (global route M2 to M4; gained nets keep wires),105.8,,,,0,76237.4,,14987,eco-3.rst
eco3-layout-2,tca_top,eco route (gained nets routed whole; 9 nets on M5),105.8,,,,0,76237.4,,14987,eco-3.rst
eco3-layout-3,tca_top,eco route (global route M2 to M5; one net on M6),105.8,,,,0,76237.4,,14987,eco-3.rst
eco3-layout-4,tca_top,eco route (drop M1 to M5),105.8,,,,0,76237.4,,14987,eco-3.rst
eco3-head-1,tca_head,sign-off (--release; for ECO 3's levels check),,,,,0,,,13362,eco-3.rst
eco3-pre-1,tca_top,eco sign-off (--only; no bench),105.7,,8.1,,,76237.4,,14987,eco-3.rst
eco3-bench-1,tca_top,eco sign-off bench coverage mutants (--only),,,,,,,,,eco-3.rst
eco3-signoff-1,tca_top,eco sign-off (--record; drc and lvs found no GDS),105.7,0,8.1,,,76237.4,,14987,eco-3.rst
eco3-drc-lvs-1,tca_top,eco sign-off drc and lvs (--only),,,,,0,76237.4,,14987,eco-3.rst
eco3-bench-2,tca_top,eco sign-off bench coverage mutants gatesim on the final patches (--only --record),,,,,,,,,eco-3.rst
eco3-report-func-1,all,rebuild from synthesis with the fixed placement report; DEFs the same,,,,,,,,,eco-3.rst
release-1.9-1,all,sign-off (fresh clone under /var/cache; lock not compared; 33 passed),105.7,0,8.1,,0,76237.4,,14987,release-1.9.rst
release-1.9-2,all,sign-off (fresh clone beside the checkout; 33 passed),105.7,0,8.1,,0,76237.4,,14987,release-1.9.rst
ci-1.9,all,ci (fresh clone of 30cccaf; 15 passed),,,,,,,,,release-1.9.rst
unit-checks-1,all,unit benches of the head (16 lanes) and its lanes and of the softmax and top on the delivered RTL; all pass,,,,,,,,,unit-checks.rst
unit-broken-1,all,eight broken copies; each stops its unit bench on the expected internal check,,,,,,,,,unit-checks.rst
signoff-unit-1,all,sign-off (fresh clone of d4ce3bc beside the checkout; 38 passed),105.7,0,8.1,,0,76237.4,,14987,unit-checks.rst
ci-unit-1,all,ci (fresh clone of d14bd0a; 20 passed; 22 min 29 s),,,,,,,,,unit-checks.rst
