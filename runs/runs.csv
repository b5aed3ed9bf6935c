run,date,rtl_commit,level,stage_reached,wns_func_a_ps,wns_func_b_ps,tns_ps,hold_ff_ps,overflow_tracks,drc,cell_area_um2,utilization_pct,record
place_01,2026-12-22,6ee894e,lane,global placement,27.5,137.1,0,,0,,,61.7,first_placement.rst
place_01,2026-12-22,6ee894e,top,global placement,-12.9,72.4,,,18,,,74.7,first_placement.rst
regions_01,2026-12-22,6ee894e,top,global placement,-886,-776,,,,,,,top_regions.rst
place_02,2026-12-22,09611c5,lane,global placement,25.3,134.9,0,,0,,4046,61.0,first_placement.rst
place_02,2026-12-22,09611c5,top,global placement,-80.8,47.1,,,,,,,first_placement.rst
route_01,2026-12-22,09611c5,lane,final (GDS),12.1,121.7,0,10.9,0,0,4164,63.3,lane_route.rst
signoff_lane_01,2026-12-22,09611c5,lane,sign-off timing and layout,,,,,,,,,lane_route.rst
signoff_lane_02,2026-12-22,09611c5,lane,sign-off timing and layout,18.9,128.5,0,10.5,0,0,4123,63.3,lane_route.rst
route_02,2026-12-22,6ee0da8,lane,final (GDS),19.5,129.2,0,11.5,0,0,,61.9,lane_route.rst
place_03,2026-12-22,6ee0da8,top,global placement,-10.6,66.1,,,,,,,first_placement.rst
route_01,2026-12-22,6ee0da8,top,final (GDS),-204.3,-204.3,-2295.1,8.9,,,,,top_route.rst
signoff_lane_03,2026-12-22,13fc520,lane,whole sign-off,27.8,,0,11.5,0,0,4115,61.9,lane_signoff.rst
signoff_lane_04,2026-12-22,ac9f757,lane,whole sign-off,22.7,,0,10.9,0,0,4086,61.9,lane_signoff.rst
route_02,2026-12-22,6ee0da8,top,final (GDS) and sign-off timing and layout,-67.3,-67.8,,10.35,0,0,100541,77,top_route.rst
route_03,2026-12-22,ac9f757,top,final (GDS) and sign-off timing and layout,22.6,48.8,0,11.1,0,0,9563,77.1,top_route.rst
signoff_top_whole_03,2026-12-22,ac9f757,top,whole sign-off (8 checks failed),22.6,48.8,0,11.1,0,272,9563,77.1,top_signoff.rst
route_04,2026-12-22,ac9f757,top,route and ECO,11.4,70.4,0,11.0,0,,,,top_route.rst
release_lane,2026-12-22,ac9f757,lane,whole sign-off (SIGNOFF PASS),22.7,132.3,0,10.9,0,0,4086,61.4,top_signoff.rst
release_top,2026-12-22,ac9f757,top,whole sign-off (SIGNOFF PASS),16.5,75.2,0,10.9,0,0,9594,77.1,top_signoff.rst
top_tl_03,2026-12-22,ac9f757,top,sign-off timing and layout groups (pass but stale pending rows),22.6,48.8,0,11.1,0,,9563,77.1,top_route.rst
lane_whole_05,2026-12-22,ac9f757,lane,whole sign-off (failed only on stale pending rows),22.7,132.3,0,10.9,0,0,4086,61.4,top_signoff.rst
verify_ab67f73,2026-12-22,ac9f757,both,cts to final from the release placement (identical layouts),11.4,70.4,0,11.0,0,,,,top_route.rst
make_signoff_01,2026-12-22,ac9f757,both,whole make signoff of b42d453 (lane PASS; top sign-off killed out of memory),,,,,,,,,release_signoff.rst
ir_bumps_01,2026-12-22,ac9f757,top,sign-off drop with bump sources (VSS 2.91%),,,,,,,,,release_signoff.rst
ir_bumps_02,2026-12-22,ac9f757,top,sign-off drop with bump rows shared by both rails (VSS 2.46%),,,,,,,,,release_signoff.rst
ir_bumps_03,2026-12-22,ac9f757,top,sign-off drop after the M8 and M9 strap change (VSS 1.20%),,,,,,,,,release_signoff.rst
sram_derate_01,2026-12-22,ac9f757,both,flat SS with the macros at 1.1 and 1.4 on the previous layout,,,,,,,,,sram_derate.rst
clock_trunks_01,2026-12-22,ac9f757,top,trunk wires and spacing on the previous layout (rule not kept),,,,,,,,,clock_trunks.rst
views_01,2026-12-22,ac9f757,top,timing views against flat timing on the previous layout,,,,,,,,,view_versus_flat.rst
make_signoff_02,2026-12-23,ac9f757,both,whole make signoff of 58d7188 stopped after the hand-off step (FF SPEF missing),,,,,,,,,release_signoff.rst
make_signoff_03,2026-12-23,ac9f757,both,whole make signoff of 5e0f2bd stopped after the hand-off step,,,,,,,,,release_signoff.rst
make_signoff_04,2026-12-23,ac9f757,lane,whole make signoff of cff88ee (SIGNOFF PASS; release 1.0),22.7,132.3,0,10.9,0,0,4086,61.4,release_signoff.rst
make_signoff_04,2026-12-23,ac9f757,top,whole make signoff of cff88ee (SIGNOFF PASS; release 1.0),21.2,103.0,0,9.4,0,0,9496,,release_signoff.rst
sram_derate_02,2026-12-23,ac9f757,both,flat SS with the macros at 1.1 and 1.4 on the release layout,,,,,,,,,sram_derate.rst
clock_trunks_02,2026-12-23,ac9f757,top,trunk wires and spacing on the release layout (rule kept),,,,,,,,,clock_trunks.rst
views_02,2026-12-23,ac9f757,top,timing views against flat timing on the release layout,,,,,,,,,view_versus_flat.rst
drc_draws,2026-12-23,ac9f757,both,DRC draws with other seeds on the release layouts,,,,,,,,,drc_draws.rst
views_and_checks,2026-12-23,ac9f757,both,release 1.0.1 fixes: lane views with clk_scan propagated; joined flat parasitics in sta; clock targets to flops,,,,,,,,,views_and_checks.rst
views_03,2026-12-23,ac9f757,top,timing views of 1.0.1 against flat timing with the joined parasitics and 4 fF in them,,,,,,,,,view_versus_flat.rst
drc_draws_02,2026-12-23,ac9f757,top,DRC draws seeds 110 to 117 on the release layout (799 of 1334 windows),,,,,,,,,drc_draws.rst
make_signoff_05,2026-12-23,ac9f757,top,whole make signoff of d5401fa (SIGNOFF PASS; release 1.0.1),21.2,103.0,0,9.4,0,0,9496,,release_signoff.rst
eco_route_01,2026-12-23,ac9f757,top,ECO route of 300 stripped nets on the release layout: 0 violations and 0 other nets changed; the stock incremental route changed 176 other nets,,,,,,0,,,eco_route.rst
top_lead_01,2026-12-23,c0f493d,top_lead,ECO layout 1 signed off: equiv and rtl failed 44 pass origin registers; nets_rerouted 1351 (goal 1300),-45.3,,,,,0,,,eco_lead.rst
top_lead_04,2026-12-23,0b93d64,top_lead,ECO layout 4 signed off (SIGNOFF FAIL: slack, electrical, goals): 1216 cells added, 0 moved, 1880 nets rerouted,-30.4,79.2,-107.8,-2.1,,0,,,eco_lead.rst
top_lead_05,2026-12-24,0b93d64,top_lead,ECO layout 5 routed (flow extraction): new leaf buffers on the nets above the leaves; core reset path and a held scan link miss,-8.2,101.4,-8.2,-1.4,,0,,,eco_lead.rst
top_lead_07,2026-12-24,0b93d64,top_lead,ECO layout 7 routed (flow extraction): base subtractor across two new leaves 29.5 ps apart,-61.9,47.8,-236.8,-4.8,,0,,,eco_lead.rst
top_lead_11,2026-12-24,0b93d64,top_lead,ECO layout 11: estimate at placement +16.2 ps; router left 177 violations after six rounds,,,,,,177,,,eco_lead.rst
top_lead_12,2026-12-24,0b93d64,top_lead,ECO layout 12 signed off (SIGNOFF FAIL: electrical on stale pending rows and goals; slack open): 1555 cells added; 0 moved; 2276 nets rerouted,-13.7,96.0,-26.2,-4.6,,0,9721,,eco_lead.rst
top_lead_13,2026-12-24,0b93d64,top_lead,ECO layout 13 routed (flow extraction): less room and no padding,-39.7,69.9,-55.1,-9.3,,0,,,eco_lead.rst
top_lead_16,2026-12-24,0b93d64,top_lead,ECO layout 16 routed (flow extraction): new cells placed by their local nets; long wires from a subband's count of written samples,-74.0,35.6,-683.6,2.1,,0,,,eco_lead.rst
top_lead_17,2026-12-24,0b93d64,top_lead,ECO layout 17 routed (flow extraction): two sites of padding spread a count's cells,-168.4,-58.7,-1105.6,10.9,,0,,,eco_lead.rst
top_lead_18,2026-12-24,0b93d64,top_lead,ECO layout 18 routed (flow extraction): written_at_hypothesis in the subband clusters,-41.3,68.4,-316.1,3.5,,0,,,eco_lead.rst
top_lead_19,2026-12-24,0b93d64,top_lead,ECO layout 19 routed (flow extraction): old nets under 60 ps of slack held from routing,-48.4,61.2,-324.4,2.9,,0,,,eco_lead.rst
top_lead_21,2026-12-24,0b93d64,top_lead,ECO layout 21 routed (flow extraction): new cells spread by the global placer; sign-off stopped by memory with slack passed and 34 SE pins over slew,10.3,102.5,0.0,5.8,,0,,,eco_lead.rst
top_lead_22,2026-12-24,0b93d64,top_lead,ECO layout 22 signed off (SIGNOFF FAIL on stale pending rows and nets_rerouted 1549 > 1300): 1096 cells added; 0 moved; slack and electrical pass,18.6,,0,9.3,,0,9668,,eco_lead.rst
top_12_a,2026-12-25,1f3bfa8,top,final (flow extraction): the lead-in in the sources before the RTL mends,30.9,75.5,0,10.3,,,,,release_1_2.rst
top_12_b,2026-12-25,85385d9,top,final (flow extraction): the three RTL mends; the layout of release 1.2,18.7,59.8,0,11.8,0,0,,77,release_1_2.rst
make_signoff_08,2026-12-25,3b2edf9,both,release run of 1.2: SIGNOFF PASS lane and top; every own check passes,18.3,67.3,0,11.3,0,0,9907,77.4,release_signoff.rst
top_13_a,2026-12-25,524a458,top,final (flow extraction): the switch mend; the repair on global routes stopped at -97.1 ps on the replay engine's select paths,-82.6,16.7,-2917.5,10.7,,0,,,release_1_3.rst
top_13_b,2026-12-25,524a458,top,final (flow extraction): the route stage's repair at high effort (64572c6),16.3,37.6,0,9.3,,0,,,release_1_3.rst
top_13_c,2026-12-25,524a458,top,final (flow extraction): the ECO stage repairs with the SRAMs at 1.4 (c444f81); the layout of release 1.3,16.3,37.6,0,9.3,0,0,9749,77.2,release_1_3.rst
make_signoff_09,2026-12-25,c444f81,both,release run of 1.3: SIGNOFF PASS lane and top; every own check passes,20.1,41.9,0,8.0,0,0,9749,77.2,release_signoff.rst
route_13_area,2026-12-25,524a458,top,route stage from top_13_a's tree (trial): higher price on area for the repair at global route,8.8,12.6,0,10.3,,,,,release_1_3.rst
route_13_effort,2026-12-25,524a458,top,route stage from top_13_a's tree (trial): high effort for the repair at global route; taken as top_13_b,16.3,37.6,0,9.3,,,,,release_1_3.rst
route_13_both,2026-12-25,524a458,top,route stage from top_13_a's tree (trial): both settings,11.6,11.6,0,10.3,,,,,release_1_3.rst
eco_13_area,2026-12-25,524a458,top,ECO stage on top_13_a's routing (two trials at 20 and 30 times the price on area): two cells changed,-82.6,,-2917.5,10.7,,,,,release_1_3.rst
top_14_a,2026-12-25,95e7f0a,top,final (flow extraction): the fe reset and first-word mends; the ECO stage found nothing to repair; the layout of release 1.4,77.0,81.5,0,12.2,0,0,10012,77.4,release_1_4.rst
make_signoff_10,2026-12-25,00d2107,both,first run of 1.4: SIGNOFF PASS lane and top; every own check passes,80.8,85.9,0,11.5,0,0,10012,77.4,release_signoff.rst
make_signoff_11,2026-12-25,d5bb0db,both,release run attempt of 1.4: SIGNOFF PASS lane and top; clock-switch-routed stopped on the two-packet clock_switch case,80.8,85.9,0,11.5,0,0,10012,77.4,release_signoff.rst
make_signoff_12,2026-12-25,f4c74b2,both,release run of 1.4: SIGNOFF PASS lane and top; every own check passes,80.8,85.9,0,11.5,0,0,10012,77.4,release_signoff.rst
top_mutants_31a,2026-12-25,95e7f0a,top,coverage and mutants only on the mended RTL (trial): two control survivors of the mend (arm count in buffers 0 and 1) answered by live_reads_after_hold,,,,,,,,,release_1_4.rst
top_se_31a,2026-12-25,95e7f0a,top,sign-off of slack and electrical only on top_14_a (trial): both pass,80.8,85.9,0,11.5,,,,,release_1_4.rst
sram_derate_05,2026-12-25,95e7f0a,top,flat SS with the macros at 1.1 and 1.4 on top_14_a: every group passes (worst +47.2 ps at 1.4),,,,,,,,,sram_derate.rst
views_06,2026-12-25,95e7f0a,top,timing views against flat timing on top_14_a: no port optimistic; core clock minimum period 68.4 ps short at SS,,,,,,,,,view_versus_flat.rst
views_07,2026-12-26,69c8f27,top,timing views against flat timing on top_15_a: four replay port figures up to 0.8 ps optimistic at SS; core clock minimum period 20.8 ps short at SS,,,,,,,,,view_versus_flat.rst
sram_derate_06,2026-12-26,69c8f27,top,flat SS with the macros at 1.1 and 1.4 on top_15_a: every group passes (worst +36.0 ps at 1.4),,,,,,,,,sram_derate.rst
top_15_a,2026-12-26,69c8f27,top,final (flow extraction): the symbol start record mend; the ECO stage found nothing to repair; the layout of release 1.5,12.5,45.7,0,9.7,0,0,10143,77.5,release_1_5.rst
top_se_35a,2026-12-26,69c8f27,top,sign-off of slack and electrical only on top_15_a (trial): both pass,23.0,47.7,0,9.0,,,,,release_1_5.rst
lane_mutants_35a,2026-12-26,4fdf8b1,lane,"bench, coverage and mutants only with clock_switch_unallowed_pair as a further bench (trial): 29 of 30, 17 of 20",,,,,,,,,release_1_5.rst
top_mutants_35a,2026-12-26,4fdf8b1,top,"bench, coverage and mutants only (trial): 26 of 30, 17 of 20; the arm count's term in buffer 1's pair wait survives, redundant since the mend",,,,,,,,,release_1_5.rst
make_signoff_13,2026-12-26,f0b78dd,both,release run of 1.5: SIGNOFF PASS lane and top; every own check passes,23.0,47.7,0,9.0,0,0,10143,77.5,release_signoff.rst
