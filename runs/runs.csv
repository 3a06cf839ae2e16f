run,date,commit,level,stage_reached,window_entries,synth_cells,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
slice_first_synthesis,2026-12-22,d55b8f6,filter_slice,synthesis,32,20209,,,,,,3102,,slice_first_synthesis.rst
slice_place_1,2026-12-22,d5521b7,filter_slice,global placement,48,25796,0,0,11,,,,50.60,slice_placement.rst
slice_window_40,2026-12-22,633ab0e,filter_slice,synthesis,40,21427,,,,,,3391,,slice_first_synthesis.rst
slice_window_48,2026-12-22,633ab0e,filter_slice,synthesis,48,24398,,,,,,3883,,slice_first_synthesis.rst
slice_place_2,2026-12-22,e862120,filter_slice,global placement,48,24371,0,0,11,,,3887,50.35,slice_placement.rst
top_place_1,2026-12-22,eaf787d,snoop_filter,global placement,48,45038,13.4,0,,,,,,top_placement.rst
slice_cts_1,2026-12-22,a32c12c,filter_slice,clock tree (hold repair failed),48,24371,,,-53.4,,,,,slice_clock_tree.rst
slice_cts_2,2026-12-22,18a08f1,filter_slice,clock tree,48,24363,0,0,10.0,,,,,slice_clock_tree.rst
slice_grt_1,2026-12-22,18a08f1,filter_slice,global route,48,24363,8.7,0,10.0,0,,,,slice_clock_tree.rst
slice_route_1,2026-12-22,18a08f1,filter_slice,GDS,48,24363,,,,0,4,5328,,slice_route.rst
signoff_slice_1,2026-12-22,18a08f1,filter_slice,sign-off (routing open),48,24363,6.4,0,2.7,0,4,5328,,slice_route.rst
signoff_slice_2,2026-12-23,39dff58,filter_slice,sign-off (SIGNOFF OPEN: routing),48,24363,6.4,0,2.7,0,4,5328,,slice_route.rst
top_place_3,2026-12-23,bb1376c,snoop_filter,global placement,48,45426,-22.7,-22.7,,,,,,top_route.rst
top_cts_1,2026-12-23,bb1376c,snoop_filter,clock tree,48,45426,-7.4,-8.7,10.0,,,,,top_route.rst
top_grt_1,2026-12-23,bb1376c,snoop_filter,global route (stopped; overflow 847),48,45426,,,,847,,,,top_route.rst
slice_route_2,2026-12-23,39dff58,filter_slice,GDS,48,24363,,,,0,0,5367,50.35,slice_route.rst
signoff_slice_4,2026-12-23,39dff58,filter_slice,sign-off (SIGNOFF PASS),48,24363,17.6,0,6.5,0,0,5367,50.35,slice_route.rst
top_place_2,2026-12-22,18a08f1,snoop_filter,global placement,48,45038,-29.6,-29.6,11.7,,,7409,,top_placement.rst
top_cts_probe_1,2026-12-22,18a08f1,snoop_filter,clock tree (unrepaired),48,45038,-996.1,,,,,,,top_clock_tree.rst
top_cts_probe_2,2026-12-22,18a08f1,snoop_filter,clock tree (unrepaired),48,45038,,,,,,,,top_clock_tree.rst
top_grt_probe_1,2026-12-22,18a08f1,snoop_filter,global route (unrepaired),48,45038,,,,27933,,,,top_route.rst
top_place_views,2026-12-22,18a08f1,snoop_filter,global placement,48,45038,5.5,0,11.4,,,7410,,top_placement.rst
top_cts_balance,2026-12-23,18a08f1,snoop_filter,clock tree,48,45038,-0.6,-0.6,10.0,,,8711,,top_clock_tree.rst
top_grt_probe_2,2026-12-23,18a08f1,snoop_filter,global route (unrepaired; five rounds),48,45038,,,,1787,,,,top_route.rst
top_place_4,2026-12-23,231b807,snoop_filter,global placement,48,45426,-0.1,-0.1,11.7,,,,,top_placement.rst
top_cts_2,2026-12-23,231b807,snoop_filter,clock tree,48,45426,0.3,0,10.0,,,8712,,top_clock_tree.rst
top_grt_2,2026-12-23,cd7977d,snoop_filter,global route (stopped at session end; overflow 2791 at round 1 iteration 10),48,45426,,,,2791,,,,top_route.rst
top_place_5,2026-12-23,7e06756,snoop_filter,global placement,48,45426,0,0,,,,,,top_route.rst
top_cts_3,2026-12-23,7e06756,snoop_filter,clock tree,48,45426,0.6,0,10.0,,,,,top_route.rst
top_grt_3,2026-12-23,7e06756,snoop_filter,global route,48,45426,-121.1,,10.0,0,,,,top_route.rst
signoff_slice_5,2026-12-23,a83c329,filter_slice,sign-off (SIGNOFF PASS; bench with the R11 phase),48,24363,17.6,0,6.5,0,0,5367,50.35,slice_route.rst
top_place_6,2026-12-23,cfc152d,snoop_filter,global placement,48,45426,0,0,,,,,,top_route.rst
top_cts_4,2026-12-23,cfc152d,snoop_filter,clock tree,48,45426,6.1,0,10.0,,,,,top_route.rst
top_grt_4,2026-12-23,cfc152d,snoop_filter,global route,48,45426,-129.1,-898.8,10.0,0,,,,top_route.rst
top_grt_5,2026-12-23,75e6fde,snoop_filter,global route,48,45426,1.2,0,10.0,0,,,,top_route.rst
top_route_1,2026-12-23,75e6fde,snoop_filter,GDS,48,45420,,,,0,0,,,top_route.rst
signoff_top_1,2026-12-23,75e6fde,snoop_filter,sign-off (SIGNOFF FAIL; 8 checks open with figures),48,45420,-19.1,,-10.1,0,612,,,top_route.rst
top_eco_1,2026-12-23,5cf57c2,snoop_filter,ECO detailed route (stopped; read from DEF without guides; 7131 markers after the first pass),48,45420,16.0,0,10.0,0,7131,,,top_eco.rst
top_eco_3,2026-12-23,5cf57c2,snoop_filter,ECO detailed route (running at this landing; 5932 markers after the first pass),48,45420,16.0,0,10.0,0,5932,,,top_eco.rst
scan_shift_top_route_1,2026-12-23,5cf57c2,snoop_filter,scan shift on the routed top (pass),48,45420,,,,,,,,top_eco.rst
flat_timing_top_route_1,2026-12-23,5cf57c2,snoop_filter,flat timing at SS and FF (fails),48,45420,-20.0,-251.3,-8.3,,,,,top_eco.rst
slice_route_3,2026-12-23,ceaf0c2,filter_slice,GDS,48,25030,,,,0,0,5417,,slice_route.rst
signoff_slice_6,2026-12-23,ceaf0c2,filter_slice,sign-off (SIGNOFF FAIL: slack; ir; mutants),48,25030,-2.7,0,5.0,0,0,5417,,slice_route.rst
slice_route_4,2026-12-23,b9260c7,filter_slice,GDS,48,25030,,,,0,0,5392,,slice_route.rst
signoff_slice_7,2026-12-23,b9260c7,filter_slice,sign-off (SIGNOFF PASS),48,25030,23.1,0,3.0,0,0,5392,,slice_route.rst
top_route_2,2026-12-23,037cffd,snoop_filter,GDS,48,45420,20.1,0,10.0,0,0,8543,,top_route.rst
signoff_top_2,2026-12-24,a561dcb,snoop_filter,sign-off (SIGNOFF FAIL; open: ir 2.59%; drc 3109 M4.W.3; slack -5.4 ps; slew 27 pins),48,45420,-5.4,,4.0,0,3109,8543,,top_route.rst
scan_shift_top_route_2,2026-12-24,a561dcb,snoop_filter,scan shift on the routed top (pass),48,45420,,,,,,,,top_route.rst
flat_timing_top_route_2,2026-12-24,a561dcb,snoop_filter,flat timing at SS and FF (FF hold -0.5 ps),48,45420,12.0,0,-0.5,,,,,top_route.rst
top_grt_6,2026-12-23,b1a7a34,snoop_filter,global route (routing stopped; slice views of slice_route_3),48,45420,20.1,0,10.0,0,,,,top_route.rst
top_synth_units,2026-12-24,7620e6f,snoop_filter,synthesis with the hierarchy kept (cells by unit),48,45419,,,,,,,,../doc/specification.rst
mutants_slice_1,2026-12-24,b881ee5,filter_slice,bench and mutants (27 of 30; 18 of 20 in control),48,25030,,,,,,,,mutants.rst
mutants_top_1,2026-12-24,b881ee5,snoop_filter,bench and mutants (29 of 30; 19 of 20 in control),48,45420,,,,,,,,mutants.rst
top_cts_trial_1,2026-12-24,7620e6f,snoop_filter,clock tree on top_route_2's placement (u_slice3 -33.2 ps at SS; stopped),48,45420,,,,,,,,top_clock_tree.rst
top_cts_trial_2,2026-12-24,7620e6f,snoop_filter,clock tree on top_route_2's placement (all partitions within 26.7 ps at SS and FF),48,45420,,,,,,,,top_clock_tree.rst
ir_zero_1,2026-12-24,7620e6f,snoop_filter,own IR solves on top_route_2 with one layer's resistance at zero,48,45420,,,,,,,,top_ir.rst
ir_spread_1,2026-12-24,f571e1c,snoop_filter,own IR solve on top_route_2 with tiled partitions (VDD 1.23%; VSS 1.98%),48,45420,,,,,,,,top_ir.rst
ir_stacks_1,2026-12-24,f571e1c,snoop_filter,own IR solve on top_route_2 with stacks under every M9 strap (VDD 1.23%; VSS 1.64%),48,45420,,,,,,,,top_ir.rst
top_drc_probe_2,2026-12-24,7620e6f,snoop_filter,DRC of top_route_2 with the SRAM pins in the top's copy of the cell (2919 M4.W.3),48,45420,,,,,2919,,,top_drc.rst
slice_route_5,2026-12-24,895729d,filter_slice,GDS (the same abstract as slice_route_4),48,25030,,,,0,,,,slice_route.rst
slice_drc_pins_1,2026-12-24,895729d,filter_slice,DRC and LVS with every SRAM pin drawn in 1 nm units (LVS failed),48,25030,,,,,,,,top_drc.rst
slice_drc_pins_2,2026-12-24,895729d,filter_slice,DRC and LVS with every SRAM pin drawn (68 M4.S.2; 20 M4.W.5),48,25030,,,,,88,,,top_drc.rst
top_eco_4,2026-12-24,895729d,snoop_filter,ECO on top_route_2 (repair to +15.9 ps; 313 nets; detailed routing stopped on DRT-1231),48,45420,15.9,,10.0,,,,,top_eco.rst
signoff_slice_8,2026-12-24,d265e02,filter_slice,sign-off (SIGNOFF PASS),48,25030,23.1,,3.0,0,0,5392.1,50.64,slice_route.rst
top_eco_5,2026-12-24,d265e02,snoop_filter,ECO on top_route_2 with neighbouring nets (5011 nets; DRT-1231 again; stopped),48,45420,15.9,,10.0,,,,,top_eco.rst
top_route_3,2026-12-24,895729d,snoop_filter,GDS,48,45420,35.1,,,0,0,8564,,top_route.rst
signoff_top_3,2026-12-24,a4f78bc,snoop_filter,sign-off (SIGNOFF OPEN; open: ir 2.59%; drc 3199 M4.W.3; slack -19.1 ps; slew 30 pins),48,45420,-19.1,,2.3,0,3199,8564,,top_route.rst
clock_check_top_route_3,2026-12-24,af50899,snoop_filter,own clock check routed and extracted (partitions within 15.7 ps; slice skew 64.0 ps fails),48,45420,,,,,,,,top_clock_tree.rst
flat_timing_top_route_3,2026-12-24,af50899,snoop_filter,flat timing at SS and FF (SS func setup -20.7 ps; FF hold +3.0 ps),48,45420,-20.7,,3.0,,,,,top_route.rst
scan_shift_top_route_3,2026-12-24,af50899,snoop_filter,scan shift on the routed top (pass),48,45420,,,,,,,,top_route.rst
slice_revb_1,2026-12-24,5bb7e59,filter_slice,placement (starting utilization 55.37%; the run was cut by a stage-sum check run beside it),48,25030,,,,,,,55.37,slice_route.rst
slice_revb_3,2026-12-24,7e1a344,filter_slice,GDS and views (Rev B),48,25030,,,,0,,,55.37,rev_b.rst
signoff_slice_revb_1,2026-12-24,43439fb,filter_slice,sign-off of Rev B read before its mutants ended (slew 89 pins; hold -2.4 ps; ir 0.70%),48,25030,,,-2.4,0,0,,55.37,rev_b.rst
slice_revb_4,2026-12-24,6383382,filter_slice,clock tree (stopped at the hold repair's buffer limit with a 20 ps margin),48,25030,,,,,,,55.37,rev_b.rst
top_revb_trial,2026-12-24,6383382,snoop_filter,global routing (trial at 3 threads on slice_revb_3's views; setup +35.1 ps and hold +10.0 ps under the flow's estimate),48,45420,35.1,,10.0,0,,,,rev_b.rst
slice_revb_5,2026-12-24,8273153,filter_slice,GDS and views (Rev B; 20% slew margin and SRAM-edge straps),48,25030,,,,0,0,,55.37,rev_b.rst
signoff_slice_revb_2,2026-12-24,8273153,filter_slice,sign-off of Rev B (SIGNOFF PASS; ir 0.25% VDD),48,25030,20.4,,5.7,0,0,,55.37,rev_b.rst
top_eco_6,2026-12-24,6383382,snoop_filter,ECO on top_route_3 (repair +17.9 ps setup and +10.0 ps hold in session; detailed routing stopped on DRT-1231),48,45420,17.9,,10.0,,,,,top_eco.rst
top_eco_7,2026-12-24,6383382,snoop_filter,ECO on top_route_3 routed from guides (0 markers after 8 passes; 155 new nets without guides left unrouted),48,45420,,,,,0,,,top_eco.rst
signoff_top_4,2026-12-24,88d50d8,snoop_filter,sign-off of top_eco_7 stopped after 26 checks (slack met; slew 8 pins; 155 nets open),48,45420,,,,,,,,top_eco.rst
top_revb_1,2026-12-24,8273153,snoop_filter,global routing (Rev B; routing stopped for memory),48,45420,35.1,,10.0,0,,,,rev_b.rst
top_eco_8,2026-12-24,f96cac9,snoop_filter,ECO on top_route_3 routed again from pin access (0 markers after 10 passes),48,45420,,,,0,0,,,top_eco.rst
eco8_timing,2026-12-24,3b3fdee,snoop_filter,sign-off parasitics/slack/electrical only on top_eco_8 (setup -10.3 ps on 1 endpoint; hold +1.5 ps; slew 19 pins),48,45420,-10.3,,1.5,,,,,top_eco.rst
top_route_4_grt1,2026-12-24,12aef7c,snoop_filter,global routing with the slew sizing and 55 ps setup margin of 6069f8e but not its hold repair (178 cells sized); hold fell to +6.0 ps under the estimate (repeated with hold repair after sizing),48,45420,53.5,,6.0,0,,,,top_slew.rst
top_revb_2_grt1,2026-12-24,12aef7c,snoop_filter,global routing (Rev B) with the slew sizing and 55 ps setup margin of 6069f8e but not its hold repair (235 cells sized); hold fell to +0.5 ps under the estimate (repeated with hold repair after sizing),48,45420,54.7,,0.5,0,,,,top_slew.rst
top_route_4_grt,2026-12-24,6069f8e,snoop_filter,global routing (178 cells sized for slew; 4 hold buffers after; no slew or capacitance miss under the estimate),48,45420,53.5,,10.0,0,,,,top_slew.rst
top_revb_2_grt,2026-12-24,6069f8e,snoop_filter,global routing (Rev B; 235 cells sized for slew; 5 hold buffers after; no slew or capacitance miss under the estimate),48,45420,54.7,,9.8,0,,,,top_slew.rst
top_route_4,2026-12-24,6069f8e,snoop_filter,GDS (detailed routing clean after 8 passes; 2 h 7 min at 14 threads),48,45420,,,,0,0,8571.5,,top_slew.rst
signoff_top_5,2026-12-24,e1e36e4,snoop_filter,sign-off of top_route_4 (SIGNOFF FAIL: record held top_route_3's figures; open ir and drc as tool rows; setup -0.08 ps on 1 endpoint; slew 13 pins SS and 39 FF),48,45420,-0.08,-0.08,3.1,0,3199,8571.5,,top_slew.rst
top_route_5_grt_fanout,2026-12-24,f3147a6,snoop_filter,global routing with a 47-load fanout limit in the repairs at placement and global routing (the limit's file was not committed; taken out after this run): -19.6 ps after the clock tree and +20.8 ps after slew sizing under the estimate; not routed,48,45420,20.8,,8.2,0,,,,top_slew.rst
top_route_5_grt,2026-12-24,f3147a6,snoop_filter,global routing (224 cells sized for slew of which 47 port drivers; 4 hold buffers after; no slew or capacitance miss under the estimate),48,45420,53.5,,10.0,0,,,,top_slew.rst
top_revb_2,2026-12-24,6069f8e,snoop_filter,GDS (Rev B; detailed routing clean after 9 passes; 2 h 12 min at 14 threads; 26.2 GB; finished at 88ab236 from its routed database),48,45420,,,,0,0,8549.2,,rev_b.rst
signoff_top_revb_1,2026-12-25,88ab236,snoop_filter,sign-off of top_revb_2 (SIGNOFF FAIL: setup -2.9 ps on 1 endpoint; slew 99 pins SS and 81 FF; ir 1.85%/2.11% and drc 2996 M4.W.3 as tool rows; no record row: written afterwards by signoff run --record --only on the figure groups of the same database),48,45420,-2.9,-2.9,3.6,0,2996,8549.2,,top_slew.rst
top_route_5,2026-12-25,f3147a6,snoop_filter,GDS (detailed routing clean after 8 passes; 2 h 21 min at 14 threads beside a sign-off run; 26.2 GB),48,45420,,,,0,0,8572.2,,top_slew.rst
signoff_top_6,2026-12-25,af8ea94,snoop_filter,sign-off of top_route_5 with --record (SIGNOFF OPEN: setup -5.7 ps on 1 endpoint; slew 1 pin SS and 39 FF; ir and drc tool rows),48,45420,-5.7,-5.7,1.6,0,3199,8572.2,,top_slew.rst
top_route_6_grt1,2026-12-25,634e72d with an earlier form of 9afb288,snoop_filter,global routing trial on a copy of Rev A's build: 71 leaves split after the repair at global routing (uncommitted placement of the step); setup fell to +42.3 ps under the estimate,48,45420,42.3,,10.0,0,,,,top_slew.rst
top_route_6_grt2,2026-12-25,634e72d with the changes of 9afb288,snoop_filter,global routing trial: 72 leaves split ahead of global routing (the committed flow); +55.2 ps after the repair and +49.3 ps after slew sizing; hold +10.0 ps; not routed,48,45420,49.3,,10.0,0,,,,top_slew.rst
top_route_6_grt3,2026-12-25,6000e20 with trial changes,snoop_filter,global routing trial (stopped): a three-times M7 spacing rule on all 348 nets of M7 pins with the pins on every other free track; the rule was dropped from 26 nets in four rounds and overflow remained after 14 minutes,48,45420,,,,,,,,top_slew.rst
top_route_6_grt4,2026-12-25,6000e20 with trial changes,snoop_filter,global routing trial: the spacing rule on the 252 update-port nets with their pins on every third free track and input buffers at the spine's edge; the rule's wires went round the partitions (mean port guide 180.9 against 160.6 um); setup +7.0 ps after the repair and +2.5 ps at the end; hold -2.7 ps; rule taken out,48,45420,2.5,,-2.7,0,,,,top_slew.rst
top_route_6_grt5,2026-12-25,6000e20 with trial changes,snoop_filter,global routing trial: pins every third free track and input buffers at the spine's edge without the rule; setup +55.1 ps; hold -4.5 ps after the one hold repair,48,45420,55.1,,-4.5,0,,,,top_slew.rst
top_route_6,2026-12-25,13bfd11,snoop_filter,GDS (global routing +55.1 ps setup and +0.4 ps hold under the estimate after a second hold round; detailed routing clean after 8 passes; 1 h 35 min at 14 threads; 25.2 GB),48,45420,55.1,,0.4,0,0,8604.0,,top_slew.rst
signoff_top_7,2026-12-25,13bfd11,snoop_filter,sign-off of top_route_6 with --record (SIGNOFF FAIL only from the stale pending row of setup; setup +8.1 ps and hold +2.6 ps met; slew 5 pins SS and 3 FF on one net; ir 2.59%/2.35% and drc 3161 M4.W.3 tool rows),48,45420,8.1,0,2.6,0,3161,8604.0,,top_slew.rst
top_revb_3,2026-12-25,13bfd11,snoop_filter,GDS of Rev B (global routing +55.6 ps setup and +3.2 ps hold under the estimate; detailed routing clean after 9 passes; 1 h 58 min at 14 threads; 26.1 GB),48,45420,55.6,,3.2,0,0,,,top_slew.rst
signoff_top_revb_2,2026-12-25,13bfd11,snoop_filter,sign-off of top_revb_3 with --record (SIGNOFF FAIL: levels failed since the Rev B slice's GDS had been written again after its own run so no partition power was counted; setup +25.2 ps; hold -2.7 ps SS and -1.9 ps FF on update inputs; slew 1 pin SS; drc 2944 M4.W.3 tool row),48,45420,25.2,0,-2.7,0,2944,8601.2,,top_slew.rst
signoff_slice_revb_3,2026-12-25,13bfd11,filter_slice,sign-off of slice_revb_5 again on its GDS as written again this session (SIGNOFF PASS; setup +20.4 ps; hold +5.7 ps; IR 0.25%),48,25030,20.4,0,5.7,0,0,5415.2,,rev_b.rst
revb_power_ir,2026-12-25,13bfd11,snoop_filter,levels and power and ir groups of top_revb_3 run again with --only --record after signoff_slice_revb_3 (levels pass; 258.5 mW; IR 1.85% VDD and 2.11% VSS as a tool row),48,45420,,,,,,,,top_slew.rst
top_revb_4_grt1,2026-12-25,a951afa with trial changes,snoop_filter,global routing trials of both tops (stopped in the hold rounds): leaf split at more than 47 loads in two passes (Rev A 250 leaves; Rev B 252); hold margin raised for the whole top after a round that missed: Rev A found 3581 endpoints under it and Rev B put 827 hold buffers in one round,48,45420,55.4,,-4.8,0,,,,top_hold.rst
top_revb_4_grt2,2026-12-25,a951afa with trial changes,snoop_filter,Rev B global routing trial: extra hold margin on the update registers' clock pins only; rounds read +3.54/+5.69/+3.36/+3.04 ps on the update inputs after routing (the worst each time a path the round had not touched); not routed,48,45420,55.6,,3.0,0,,,,top_hold.rst
top_revb_4_grt3,2026-12-25,a951afa with trial changes,snoop_filter,Rev B global routing trial: then a hold cell on every update register: update inputs +15.35 ps but the cell took 25.5 ps from upd0_valid's setup path (+31.2 ps under the estimate); not routed,48,45420,31.2,,10.0,0,,,,top_hold.rst
top_route_7,2026-12-25,7db2bf3,snoop_filter,GDS of Rev A (global routing +55.4 ps setup and +10.0 ps hold under the estimate with 250 split leaves and two hold rounds; detailed routing clean after the last pass; 2 h 2 min at 14 threads; 25.4 GB),48,45420,55.4,,10.0,0,0,8665.2,,top_hold.rst
signoff_top_8,2026-12-25,7db2bf3,snoop_filter,sign-off of top_route_7 with --record (SIGNOFF FAIL on clocks only: clock-pin slew 62.1 ps at TT on 4 pins of one tracker leaf net against 60 ps; setup +19.9 ps and hold +5.8 ps met; electrical passes; ir and drc tool rows; drc 3109 M4.W.3),48,45420,19.9,0,5.8,0,3109,8665.2,,top_hold.rst
top_revb_4,2026-12-25,7db2bf3,snoop_filter,GDS of Rev B (global routing +55.3 ps setup and +10.0 ps hold under the estimate after four hold rounds and 204 update hold cells; detailed routing clean after 8 passes; 2 h 2 min at 14 threads; 26.0 GB),48,45420,55.3,,10.0,0,0,8657.4,,top_hold.rst
signoff_top_revb_3,2026-12-25,7db2bf3,snoop_filter,sign-off of top_revb_4 with --record (SIGNOFF FAIL only from the stale pending row of hold; setup +23.4 ps and hold +2.3 ps met; slew 1 pin at SS 0.328 ns on an update input; clocks pass; ir 1.85%/2.11% and drc 2932 M4.W.3 tool rows; 258.8 mW),48,45420,23.4,0,2.3,0,2932,8657.4,,top_hold.rst
retry_tool_a,2026-12-25,4765eb1,snoop_filter,"sign-off's ir and drc groups alone on top_route_7 (signoff 1.6d, --only ir,drc): the tool rows read as before (2.59%/2.35%, 3109 M4.W.3)",48,45420,,,,,3109,8665.2,,top_clock_leaf.rst
probe_clkleaf,2026-12-25,4765eb1,snoop_filter,"register clock pin slew at SS on the global routing estimate of top_route_7 and top_revb_4 against sign-off's at TT: the miss (62.1 ps) read 70.5 ps, the next leaf 50.3 ps; sign-off over estimate 0.71 median, at most 1.24",48,45420,,,,,,,,top_clock_leaf.rst
top_revb_5_grt1,2026-12-25,dd270e8,snoop_filter,"Rev B global routing with the clock leaf split (17 leaves, worst clock pin 54.2 -> 44.7 ps): setup fell from +55.3 to +36.5 ps on an egress path; not routed",48,45420,36.5,,10.0,0,,,,top_clock_leaf.rst
top_route_8,2026-12-25,dd270e8,snoop_filter,"GDS of Rev A with the clock leaf split (13 leaves, worst clock pin 68.0 -> 44.9 ps under the estimate); global routing +54.0 ps setup and +10.0 ps hold; detailed routing clean; 1 h 40 min at 14 threads; 25.5 GB",48,45420,54.0,,10.0,0,0,,,top_clock_leaf.rst
top_revb_5,2026-12-25,d3779f5,snoop_filter,"GDS of Rev B with the clock leaf split (17 leaves) and the setup repair after it (+36.5 -> +55.25 ps under the estimate); hold +10.0 ps after four rounds and 204 hold cells; detailed routing clean; 1 h 55 min at 14 threads; 25.6 GB",48,45420,55.25,,10.0,0,0,8664.6,,top_clock_leaf.rst
mutants_slice_s11,2026-12-25,d3779f5 with the slice bench,filter_slice,"bench and mutants with the slice bench as an extra bench (its files listing the slice's RTL again): mutants 4 and 98 caught (28 of 30; 19 of 20)",48,25030,,,,,,,,mutants.rst
mutants_slice_s11b,2026-12-25,d3779f5 with the slice bench,filter_slice,"mutants, coverage and gate-level runs with the slice bench listing its own file only: mutants 4 and 98 caught (28 of 30; 19 of 20), coverage and gatesim pass",48,25030,,,,,,,,mutants.rst
signoff_top_9,2026-12-25,f446310,snoop_filter,"sign-off of top_route_8 with --record (SIGNOFF FAIL only from the stale pending row of clocks; clock-pin slew 41.8 ps at TT; setup +24.2 ps and hold +6.1 ps met; electrical passes; ir 2.59%/2.35% and drc 3109 M4.W.3 tool rows; 259.2 mW)",48,45420,24.2,0,6.1,0,3109,8671.4,,top_clock_leaf.rst
clocks_a9,2026-12-25,f446310,snoop_filter,"sign-off's clocks group alone on top_route_8 after the stale clocks row was removed: 16 of 16 items pass",48,45420,,,,,,,,top_clock_leaf.rst
signoff_top_revb_4,2026-12-25,523fcbf,snoop_filter,"sign-off of top_revb_5 with --record (SIGNOFF OPEN: setup +23.2 ps and hold +4.7 ps met; clock-pin slew 42.0 ps; slew 1 pin at SS 0.328 ns on the driver of slice_upd_line[27]; ir 1.85%/2.11% and drc 2932 M4.W.3 tool rows; 258.8 mW)",48,45420,23.2,0,4.7,0,2932,8664.6,,top_clock_leaf.rst
probe_vtswap,2026-12-25,36d5529,snoop_filter,"Rev B slew pin on sign-off's SS extraction of top_revb_5: _75554_/Y 0.328 ns as routed; 0.265 ns with INVx3 in LVT and 0.229 ns in SLVT (same footprint); no other pin over; worst setup and hold of the session unchanged; not applied",48,45420,,,,,,,,top_clock_leaf.rst
probe_slew_flow,2026-12-25,23d12fb,snoop_filter,"pin slew at SS on the flow's extraction of top_route_8 and top_revb_5 with a 250 ps design limit: 253 partition input pins of top_route_8 over 320 ps (worst 659.0 ps at u_slice2/upd_fill[6], one INVx4 driving all four partitions), top_revb_5 worst 569.0 ps; _75554_/Y 328.2 ps as at sign-off",48,45420,,,,,,,,top_boundary_slew.rst
probe_bound,2026-12-25,23d12fb,snoop_filter,"top_route_8's global routing database with set_max_transition 320 on the design and one repair_design: 249 nets buffered (498 buffers); partition pins over 256 ps 495 before (worst 680 ps) and 11 after (worst 320.0 ps); setup +54.0 ps and hold +26.9 ps at SS under the estimate unchanged",48,45420,54.0,,26.9,,,,,top_boundary_slew.rst
flat_s12_old_a,2026-12-25,edbd165,snoop_filter,"flat timing with the pin slew check on top_route_8 and sign-off's extraction (SS; func): FAIL on slew alone, 262 pins over 320 ps (worst 659.3 ps at u_slice2/hold3857/A); setup +22.7 ps and hold +21.0 ps met",48,45420,22.7,0,21.0,,,,,top_boundary_slew.rst
flat_s12_old_b,2026-12-25,edbd165,snoop_filter,"flat timing with the pin slew check on top_revb_5 (SS; func): FAIL on slew alone, 214 pins over 320 ps (worst 569.6 ps); setup +25.7 ps and hold +11.9 ps met",48,45420,25.7,0,11.9,,,,,top_boundary_slew.rst
swap_revb5,2026-12-25,edbd165,snoop_filter,"threshold swap stage on top_revb_5 with sign-off's extraction: 2 INVx3 from RVT to LVT (_75554_/Y 328.2 -> 265.4 ps; _51260_/Y 311.7 -> 253.2 ps); worst setup +23.9 ps and hold +4.7 ps unchanged; new GDS",48,45420,23.9,,4.7,,,,,top_boundary_slew.rst
top_route_9_grt,2026-12-25,4325597,snoop_filter,"Rev A global routing with the slew limit on the partitions' pins: setup +55.07 ps and hold +10.01 ps under the estimate (4 hold rounds, 184 update hold cells), no overflow; partition pins worst 202.8 ps at SS on the estimate (none over 256 ps)",48,45420,55.07,,10.01,0,,,,top_boundary_slew.rst
top_revb_6_grt1,2026-12-26,4325597,snoop_filter,"Rev B global routing with the slew limit on the partitions' pins: stopped (GRT-0116) at the incremental route after the first clock leaf split (25 leaves); the full route before it had no overflow",48,45420,,,,,,,,top_boundary_slew.rst
top_revb_6_grt,2026-12-26,8fedf77,snoop_filter,"Rev B global routing again with a full route after the overflowing incremental one: no overflow; 34 clock leaves split in two passes, setup fell to -2.37 ps and was repaired to +50.71 ps; hold +10.01 ps after 3 rounds; partition pins worst 221.7 ps on the estimate",48,45420,50.71,,10.01,0,,,,top_boundary_slew.rst
signoff_top_revb_5,2026-12-26,a8e1ee3,snoop_filter,"sign-off of top_revb_5 after the threshold swap stage (variant swap) with --record: SIGNOFF OPEN, 27 checks pass, open only the ir (1.85%/2.11%) and drc (2932 M4.W.3) tool rows; electrical passes (worst slew input176/A 0.308 ns at SS); setup +23.2 ps, hold +4.7 ps; clock-pin slew 42.0 ps",48,45420,23.2,0,4.7,0,2932,8664.6,,top_boundary_slew.rst
top_route_9_try7,2026-12-26,4325597,snoop_filter,"detailed routing of both tops side by side at 7 threads each: stopped after 39 minutes with Rev A's routing at 21.0 GB (first pass not done) and Rev B's at 14.9 GB, 5 GB of the machine left and no swap",48,45420,,,,,,,,top_boundary_slew.rst
top_route_9,2026-12-26,8fedf77,snoop_filter,"GDS of Rev A with the slew limit on the partitions' pins (global routing of 4325597, unchanged by 8fedf77): detailed routing clean after 12 passes, 2 h 18 min at 14 threads beside other runs, 25.7 GB; the swap stage of edbd165 stopped on one port-driven pin over 320 ps (hold19086/A 321.3 ps) with nothing to swap; setup +9.1 ps and hold +4.6 ps on sign-off's extraction with the flow's constraints",48,45420,9.1,,4.6,0,0,8690.8,,top_boundary_slew.rst
signoff_top_10,2026-12-26,1aca901,snoop_filter,"sign-off of top_route_9 (variant base) with --record: SIGNOFF OPEN, 26 checks pass; open: electrical (1 pin at SS, hold19086/A 0.321 ns, pending row), ir (2.59%/2.35%) and drc (3109 M4.W.3) tool rows; setup +13.9 ps, hold +4.6 ps; clock-pin slew 43.0 ps; 259.4 mW",48,45420,13.9,0,4.6,0,3109,8690.8,,top_boundary_slew.rst
signoff_top_revb_6,2026-12-26,6e65881,snoop_filter,"sign-off of top_revb_5 after the swap stage run again with the core area kept (signoff_top_revb_5 had recorded a core of 15988.5 um2 from the DEF's rows) with --record: SIGNOFF OPEN, 27 checks pass, open only the ir (1.85%/2.11%) and drc (2932) tool rows; setup +23.2 ps, hold +4.7 ps; worst pin slew 0.308 ns",48,45420,23.2,0,4.7,0,2932,8664.6,,top_boundary_slew.rst
own_checks_s12_a,2026-12-26,1aca901,snoop_filter,"own checks on top_route_9 after signoff_top_10: scan shift, four-state, utilization, channels (8.03 um), SLVT (5.44% top, 18.26% block), M7 (64.6% free; abstract 37.5% closed), partitions' registers (-9.0 to +12.0 ps at SS, +5.4 to +15.2 ps at FF), top skew 77.3 ps, M4 pads and cell counts pass; slice skew 64.0 ps, IR sum 3.10%/2.81%, tiled IR 1.65%/1.98% miss; flat timing met setup +8.8 ps and hold +17.5 ps (SS) and +3.0 ps (FF) but fails on slew: 13 pins at SS (12 output ports, hold19086/A), 2 ports at FF, none inside the partitions",48,45420,8.8,0,3.0,,,,,top_boundary_slew.rst
own_checks_s12_b,2026-12-26,6e65881,snoop_filter,"own checks on top_revb_5 after its swap and signoff_top_revb_6: scan shift, four-state, utilization, channels, SLVT, M7, partitions' registers, M4 pads and cell counts pass; top skew 98.4 ps, IR sum 2.09%/2.33%, tiled VSS 1.89% miss; flat timing met setup +25.7 ps and hold +11.9 ps (SS) and +4.7 ps (FF) but fails on slew: 211 pins at SS (mostly inside the partitions), 43 at FF",48,45420,25.7,0,4.7,,,,,top_boundary_slew.rst
release_filter_slice,2026-12-26,0af38c7,filter_slice,"signoff run --release on slice_route_5 (Rev A partition): SIGNOFF PASS under the release bars, 29 checks pass; mutants 27 of 30 and 18 of 20 (the extra slice bench does not count at a release)",48,25030,,,,,,,,mutants.rst
release_filter_slice_revb,2026-12-26,0af38c7,filter_slice,"signoff run --release on slice_revb_5 (Rev B partition): SIGNOFF PASS under the release bars, 29 checks pass; mutants 27 of 30 and 18 of 20",48,25030,,,,,,,,rev_b.rst
slice_route_6,2026-12-26,e405520,filter_slice,"GDS and views of Rev A's partition built again from unchanged sources in an empty build cache (12 threads, beside slice_revb_6); its sign-off figures equal slice_route_5's",48,25030,,,,0,0,,,top_reset_egress.rst
slice_revb_6,2026-12-26,e405520,filter_slice,"GDS and views of Rev B's partition built again from unchanged sources (its detailed routing held while slice_route_6's ran); its sign-off figures equal slice_revb_5's",48,25030,,,,0,0,,,top_reset_egress.rst
signoff_slice_9,2026-12-26,902fd7a,filter_slice,"sign-off of slice_route_6 with the top's bench of b52714f: SIGNOFF PASS, 29 checks; setup +23.1 ps, hold +3.0 ps, IR 0.52%/0.46%, mutants 28 of 30 and 19 of 20",48,25030,23.1,0,3.0,0,0,,,top_reset_egress.rst
signoff_slice_revb_4,2026-12-26,902fd7a,filter_slice,"sign-off of slice_revb_6: SIGNOFF PASS, 29 checks; setup +20.4 ps, hold +5.7 ps, IR 0.25%/0.22%, mutants 28 of 30 and 19 of 20",48,25030,20.4,0,5.7,0,0,,,top_reset_egress.rst
top_route_10_grt,2026-12-26,902fd7a,snoop_filter,"Rev A global routing with the egress reset of b52714f and the port changes of 8d54fe6: no overflow; 262 input port nets held behind their buffers; slew sizing grew 467 output port drivers from BUFx2, 228 to BUFx3 and 51 to BUFx8 (worst 0.247 to 0.063 ns on the estimate); setup +51.29 ps and hold +10.01 ps after one hold round",48,45527,51.29,,10.01,0,,,,top_reset_egress.rst
top_revb_7_grt,2026-12-26,902fd7a,snoop_filter,"Rev B global routing of the same flow: no overflow; 468 output port drivers grown; setup +55.13 ps, hold +10.00 ps after three rounds (update inputs +13.11 ps)",48,45527,55.13,,10.00,0,,,,top_reset_egress.rst
top_route_10,2026-12-26,902fd7a,snoop_filter,"GDS of Rev A with the egress reset of b52714f and the port changes of 8d54fe6: detailed routing clean, 2 h 0 min at 14 threads, 24.9 GB peak (29,031 markers after the first pass); the threshold swap found no cell driver to swap (two pins over 320 ps, both at port-driven input buffers)",48,45521,28.2,0,5.9,0,3109,8680.4,,top_reset_egress.rst
signoff_top_11,2026-12-26,5aa4543,snoop_filter,"sign-off of top_route_10 (variant swap, unchanged from base) with --record and the keyed pending rows: SIGNOFF OPEN, 26 checks pass; open only pending items: slew/func/SS and slew/shift/SS (wire7780/A 0.341 ns, wire7784/A 0.339 ns), drop/VDD and drop/VSS (2.59%, 2.35%), rule/M4.W.3 (3109); setup +28.2 ps, hold +5.9 ps, clock-pin slew 43.4 ps, mutants 29 of 30 and 19 of 20, coverage 99.7% and 99.2%, 259.5 mW; 35 min at 8 jobs",48,45521,28.2,0,5.9,0,3109,8680.4,,top_reset_egress.rst
own_checks_s13_a,2026-12-26,4e9ac95,snoop_filter,"own checks on top_route_10 after signoff_top_11: four-state, utilization, channels, SLVT (6.23% top, 18.54% block), cell counts (45,521), M7 (64.5% free; abstract 37.7%), partitions' registers (-15.1 to +7.3 ps SS, +1.5 to +16.5 ps FF), scan shift and M4 pads pass; slice skew 64.0 ps and top skew 111.0 ps at SS (latest registers in gated result-table entries), tiled IR 1.61%/1.98%, IR sum 3.105%/2.814% and flat timing's slew (2 pins at SS; setup +23.1 ps, hold +10.5 ps SS and +3.0 ps FF, no output port over) fail",48,45521,23.1,0,3.0,,,,,top_reset_egress.rst
ci_s13,2026-12-26,58d6fe2,snoop_filter,"CI (.ci/run) in a fresh clone with an empty HOME at the lowest priority beside top_route_10's detailed routing: passes in 49 min 41 s; top mutants 29 of 30 and 19 of 20 with the new reset test",48,45521,,,,,,,,top_reset_egress.rst
probe_held_buffers,2026-12-26,5aa4543,snoop_filter,"Rev A from placement to global routing with the held BUFx2 input buffers of 5aa4543, in a scratch build at 4 threads: 20 of 262 held buffers made BUFx2 and still BUFx2 after global routing; no overflow; setup +55.36 ps and hold +10.03 ps under the estimate after two hold rounds (top_route_10: +51.29 ps, +10.01 ps); not routed",48,45521,55.36,,10.03,0,,,,top_reset_egress.rst
top_revb_7,2026-12-26,902fd7a,snoop_filter,"GDS of Rev B with the egress reset of b52714f and the port changes of 8d54fe6, routed after top_route_10 (at lower priority beside its sign-off): detailed routing clean, 2 h 1 min at 14 threads, 25.9 GB peak; the threshold swap found no cell driver to swap (one pin over 320 ps, input672/A 322.2 ps, a BUFx2 input buffer at the end of a 157 um north port wire); worst setup +20.6 ps and hold +4.6 ps on sign-off's extraction",48,45521,20.6,,4.6,0,,,,top_reset_egress.rst
signoff_top_revb_7,2026-12-26,5289de3,snoop_filter,"sign-off of top_revb_7 (variant swap, unchanged from base) with --record: SIGNOFF OPEN, 26 checks pass; open only pending items: slew/func/SS and slew/shift/SS (input672/A 0.322 ns), drop/VDD and drop/VSS (1.85%, 2.11%), rule/M4.W.3 (2932); setup +20.6 ps, hold +4.6 ps, clock-pin slew 40.4 ps, mutants 29 of 30 and 19 of 20, 259.3 mW",48,45521,20.6,0,4.6,0,2932,,,top_reset_egress.rst
own_checks_s13_b,2026-12-26,5289de3,snoop_filter,"own checks on top_revb_7 after signoff_top_revb_7: utilization, channels (8.0 um), SLVT (5.89% top, 18.33% block), M7 (63.5% free; abstract 38.9%), clock tree (top 75.8 ps at SS, 43.7 ps at FF; slice 45.3 ps; partitions -15.0 to +5.7 ps SS, -2.2 to +12.2 ps FF), scan shift and M4 pads pass; tiled IR 1.46%/1.89%, IR sum 2.094%/2.332% and flat timing's slew (1 pin at SS; setup +20.6 ps, hold +17.4 ps at SS) fail",48,45521,20.6,0,,,,,,top_reset_egress.rst
handoff_s13,2026-12-26,5289de3,snoop_filter,"hand-off views of both revisions from slice_route_6, top_route_10, slice_revb_6 and top_revb_7 (make handoff's steps), and make compare-pins: PIN COMPARISON PASS, 84 top pins moved on the east edge, 1,166 kept",48,45521,,,,,,,,rev_b.rst
mutants_slice_s14,2026-12-27,b3fb152,filter_slice,"signoff run filter_slice.toml --only lock,design,bench,coverage,mutants -j 6 with the bench that judges a stalled port's room and two lines of one set: SIGNOFF PARTIAL, 5 checks pass; mutants 28 of 30 and 19 of 20 (27 and 18 by the top's bench alone), survivors 12, 29 and 94; coverage 100% with the slice bench, 99.2% lines and 99.1% branches by the top's bench alone",48,,,,,,,,,mutants.rst
mutants_top_2,2026-12-27,b3fb152,snoop_filter,"signoff run snoop_filter.toml --only lock,design,bench,coverage,mutants -j 4 with the same bench: SIGNOFF PARTIAL, 5 checks pass; 16 bench items; mutants 29 of 30 and 19 of 20, survivors 13 and 107; coverage 99.7% lines, 99.2% branches",48,,,,,,,,,mutants.rst
bench_faults_1,2026-12-27,111ab77,snoop_filter,"make check-bench-faults: BENCH FAULTS PASS, 3 faults caught in their runs (tracker spill never, table insert into the other way, tracker SRAM over-fill), the unchanged RTL passes backpressure and skip_cases; make check-bench-faults-case fails as it must (0 of 1 caught)",48,,,,,,,,,mutants.rst
ci_s14,2026-12-27,111ab77,snoop_filter,".ci/run in a fresh clone with an empty HOME: passed in 947 s; bench faults 3 of 3 caught and the case fails as it must; function checks of both levels pass (lock not applicable outside the project's folder); slice through global placement with its floorplan check and early run, and the top's early run",48,,,,,,,,,mutants.rst
