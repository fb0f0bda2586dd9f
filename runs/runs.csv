run,netlist,change,stage_reached,setup_wns_ss_ns,hold_wns_ns,overflow_tracks,drc,placed_util_pct,note
r01,05:31,predecessor floorplan; slew limit 1.5 ns,6_place_detail,mclk +0.63 aclk +1.25 dclk +3.60,,,,59.0,placement estimates at ss; utilisation was 71.0 at the 0.5 ns slew limit
r02,05:47,readback mclk side in the south band; north band 10.3 um,9_route_global,mclk +0.47 aclk +2.44 dclk +0.08,+0.05,55368,,,global route failed; 21 % of the die over capacity; north band and readback region
r03,05:47,r02 with layer adjustments 0.45/0.30/0.15/0.15,9_route_global,,,84306,,,global route failed; adjustments back to 0.20 on every layer
r04,05:47,north band 52.5 um with rows,9_route_global,mclk +0.24 aclk +2.83 dclk +2.77,+0.19,18151,,,global route failed; utilisation at floorplan 40.6 %
r05,05:47,r04 with routability-driven global placement,9_route_global,mclk +0.84 aclk +3.27 dclk +2.02,+0.18,13592,,,global route failed
r06,05:47,row-free north routing band 40 um; south band +6.9 um,9_route_global,mclk -0.11 aclk +3.25 dclk -2.26,+0.05,32022,,,global route failed; dclk tree legalised far from its sinks
r07,06:17,r05 on the new netlist,9_route_global,mclk +0.07 aclk +1.63 dclk -1.78,+0.08,36395,,53.1,global route failed; readback region and north band above the west column
r08,06:17,readback region above an 80 um pin strip; mclk pin centred; SRAM clock pins out of the tree,9_route_global,mclk -0.31 aclk +3.68 dclk +1.05,+0.05,0 (3140 over the adjusted capacity),,,global route passed; mean mclk arrival 4.1 ns instead of 6.3 ns
r09,06:17,r08 flow in build/pnr,9_route_global,mclk +0.66 aclk +4.29 dclk +1.35,+0.05,6124,,53.1,first route passed; the route after repair on its wires overflowed above the west column
r10,06:17,density limit 40 % over the north band,6_place_detail,,,,,,legaliser failed on 344 cells
r11,06:17,soft blockage over the whole north band,4_place_global,,,,,,placer: no free row area for the readback output registers
r12,06:17,soft blockage over the north band west of the rb_* pins,9_route_global,mclk ss +0.00 (8_repair),+0.05,6984,,53.1,first route passed (2486 over the adjusted capacity); second route after repair failed
r13,06:17,r12 with no repair on the global routes,11_finish,setup -1.535 (sign-off),-0.068 (sign-off),0 (2486 over adjusted),0,53.1,first routed layout; sign-off electrical 194 slew and 258 capacitance pins over at ss
r14,06:17,dclk flops all in the north band region,11_finish,+0.784 (sign-off),-0.0005 (sign-off),0,0,52.9,detailed route 49 s; ECO round r14e: setup -0.269 and 199 port buffers removed
r15,06:17,dclk balance; schedule sizes clkbuf_4 to 16; repair margins 30/20 %,12_eco,+0.413 (sign-off),+0.104 (sign-off),0 (679 over adjusted),0,52.9,sign-off slack passes after the ECO round; electrical 122 slew and 224 capacitance pins over; port_buffers 206
r16,06:17,buffers on every port; scan inputs buffered; ECO splits long nets,12_eco,+0.734 (sign-off),+0.069 (sign-off),0 (2454 over adjusted),0,53.3,sign-off slack: every item passes; electrical 311 slew and 234 capacitance pins over at ss; port_buffers: rst_n only
r17,06:17,rst_n buffered by hand; estimates scaled by the RC rules' own R and C spread,11_finish,+0.080 (sign-off),+0.026 (sign-off),0 (2086 over adjusted),0,53.3,final layout in build/pnr; sign-off slack passes; electrical 133 slew and 222 capacitance pins over at ss; port_buffers passes
r18,06:17,ECO stage on r17,12_eco (stopped),,,,300 to 400,,1717 cells changed and 2700 nets rerouted; detailed route did not close in 38 iterations and was stopped
r19,06:17,ECO on r17 with SRAM output nets left alone,12_eco (stopped),,,,86,,1442 cells changed (400 hold cells) and 2252 nets rerouted; 49 detailed-route iterations; stopped for the new netlist
r20,06:17,r19 with hold repaired to zero slack in the ECO,12_eco (stopped),,,,70,,1076 cells changed (178 hold cells) and 1613 nets rerouted; 44 iterations; stopped for the new netlist
r21,08:06,netlist of 08:06 (new RTL); flow of r17,11_finish,+0.653 (sign-off),+0.010 (sign-off),0 (2366 over adjusted),0,53.6,final layout in build/pnr; sign-off slack passes; electrical 204 slew and 253 capacitance pins over at ss; port_buffers passes
r22,08:20,RTL of 61d41fe (address generators on gated mclk); flow of r21 (make route),11_finish,+0.518 (flow extracted),+0.029 (flow ff),0 (3315 over adjusted),0,53.6,whole sign-off run whole2 on this layout; clock report: mclk insertion 3.94 ns and dclk skew 0.78 ns at ss over; idle power 20.3 %
r23,08:21,capture strips of 2 rows under the dout1 faces; capture flops in INCLUSIVE regions,6_place_detail (failed),,,,,,legaliser: 51 capture flops of the north FIFO strips found no place; floorplan utilisation 39.7 %
r24,08:21,strips EXCLUSIVE; then each strip started on an unmirrored row,6_place_detail,mclk -7.80 (placement),,,,,EXCLUSIVE alone: 49 flops unplaced; with the row rule legal but the buffers on dout1 thrown out of the field by the legaliser
r25,08:21,strips INCLUSIVE with 2 rows,6_place_detail (failed),,,,,,legaliser: one capture flop (38 um2) found no place
r26,08:21,strips of 3 rows; cells beside the strips' flops join their groups (one pass) and the readback's output region,11_finish,mclk -3.441 dclk -7.317 (stage 11),+0.111,0 (4696 over adjusted),0,,dout1 load misses 222 to 40 and SRAM input slew misses 71 to 14 (router's report at ss); slew misses 186 to 522; floorplan utilisation 39.2 %
r27,08:21,r26 with the global placement's buffers on dout1 removed before repair,8_repair,mclk -1.169 dclk -8.476 (stage 8),+0.211,,,,
r28,08:21,r27 with the readback's output region left alone,9_route_global (failed),mclk +0.512 dclk +0.674 (stage 8),+0.179,9814,,,global route overflowed: north band x 600 to 1000 um and south band x 1600 to 1800 um
r29,08:21,r28 with the rb_* port buffers joined to the readback's output region,10_route_detail (stopped),mclk -3.538 dclk -2.724 (global route),+0.135,0 (6330 over adjusted),,,north hot spot cleared; detailed route stopped for time
r30,08:21,strips as plain rows with no region; capture flops moved into them after global placement,8_repair,mclk -3.081 (stage 8),+0.250,,,,816 hold cells; not routed
r31,RTL 61d41fe,r22 rebuilt from the committed flow (same final DEF),11_finish,mclk +0.518 aclk +4.627 dclk +0.368 (stage 11),+0.029,4138 (388 edges short),0,,sign-off as whole2: setup -0.027 dclk; dclk leaf buffers in the south band
r32,RTL 61d41fe,readback regions end after global placement; port buffers back to their pins,11_finish,+0.657 (sign-off),+0.023 (sign-off),207,0,,sign-off slack and clocks pass; slew pins over 20; capacitance pins over 190
r33,RTL 61d41fe,r32 with two-row buffer strips in the horizontal channels (no gate copies: stages run by hand),11_finish,+0.540 (sign-off),+0.015 (sign-off),51,0,,sign-off slack electrical and clocks pass; floorplan utilisation 39.5 %
r34,RTL 61d41fe,r33 built by make (gate copies on),11_finish,mclk +0.592 aclk +3.781 dclk +3.029 (stage 11),+0.034,74,0,,
r35,RTL 61d41fe,r34 with the missing SET_B mcons as obstructions before detailed routing,11_finish,+0.694 (sign-off),-0.017 (sign-off; ff; 45 input ends),74,0,,whole run whole3: drc passes (0 ct.1_b); slack open on hold; record differs
r36a,RTL 61d41fe,71 um channels between macro rows; north band 24.9 um (stages by hand),11_finish,mclk +0.632 aclk +4.184 dclk +2.564 (stage 11),+0.018,45,0,,floorplan utilisation 42.1 %
r36b,RTL 61d41fe,r36a with the north band at 11.3 um (stages by hand),11_finish,mclk +0.572 aclk +4.183 dclk +2.622 (stage 11),+0.030,328,0,,floorplan utilisation 43.7 %
r37,RTL 61d41fe,r36b by make with the hold margin at 0.10 ns,11_finish,+0.562 (sign-off),+0.070 (sign-off),101,0,57.2,sign-off slack electrical and clocks pass; mclk insertion 3.947 ns at ss
r38,RTL 61d41fe,r37 with SRAM offsets of -0.15 and capture +0.10 ns (trial from stage 7),11_finish,mclk +0.294 (stage 11),+0.063,59,0,,offsets worse: 5 groups miss at ss; not adopted
r39,RTL 61d41fe,r37 with the strongest buffer on each SRAM pin and its tap tried (trial from stage 7),11_finish,mclk +0.907 (stage 11),+0.076,not read,0,,fifo_read -0.95 to -0.32 ns at ss after routing; not adopted
r40,RTL 5ee9d1d,clock gates on the free mclk units (rst_n timed for synthesis: 509 gates); outline shrunk to 46.5 %,9_route_global (failed),mclk +0.655 (stage 8),+0.100,19479 (2137 edges short),,,global route failed at the readback in the south band (GRT-0116)
r41,RTL 5ee9d1d,r40 with the south band at 219.6 um (44.5 %),11_finish,mclk +0.333 aclk +3.691 dclk +1.261 (stage 11),+0.035,12763 (448 edges short),0,59.6,1269 gate copies; mclk insertion 4.79 and aclk 4.25 ns at ss; mclk skew 0.663 ns
r42,RTL 5ee9d1d,no inferred gates behind the root gates (117 gates); r41's outline,11_finish,mclk +0.414 aclk +4.356 dclk +1.885 (stage 11),+0.059,217,0,66.0,utilisation 50.9 % at the floorplan: the datapath's enable muxes came back
r43,RTL 5ee9d1d,r42's netlist on r37's outline,11_finish,mclk +0.515 aclk +3.441 dclk +2.380 (stage 11),+0.058,324,0,57.8,sign-off: 308 scan-enable slew pins over at ss; idle power 11.4 %
r44,RTL 5ee9d1d,r43 with at most 40 loads a net in the slew repair,11_finish,mclk +0.245 (stage 11),+0.086,110,0,,sign-off: 5 slew pins over (SRAM clock pin and test_mode)
r45,RTL 5ee9d1d,r44 with buf_16 case-port buffers and no clkbuf_4 in the schedule,11_finish,mclk +0.670 (stage 11),+0.080,178,0,57.8,sign-off: 35 scan-enable slew pins over; the router's timer gives no slew on case-held nets
r46,RTL 5ee9d1d,r45 with the slew repair run with case analysis lifted,11_finish,+0.417 (sign-off),+0.054 (sign-off),180,0,57.8,sign-off slack electrical and clocks pass; whole run whole4
r47,RTL 5ee9d1d,own mclk trunk under u_cg_mdp (51 taps; drivers 17/5/2); pin buffers and branches; targets -0.20/+0.15/0.00 (trial),11_finish,mclk +0.414 (stage 11),+0.046 (stage 11),456,0,,clock report at ss: mclk mean 3.321 skew 1.044 insertion 3.854 ns; not adopted (run record 009)
r48,RTL 5ee9d1d,r47 with five top buffers beside the gate (one driver level less) (trial),11_finish,mclk +0.516 (stage 11),+0.055 (stage 11),212,0,,clock report at ss: mclk mean 3.389 skew 1.185 insertion 3.983 ns; not adopted (run record 009)
r49,RTL 5ee9d1d,r46's trees with r47's schedule (pin buffers and branches) (trial),11_finish,mclk +1.038 (stage 11),+0.024 (stage 11),276,0,,clock report at ss: mclk mean 3.750 skew 0.546 insertion 4.150 ns; 0 of 5 offset groups met; not adopted (run record 009)
r50,RTL 5ee9d1d,trunk over the band only; one gate copy for the 324 registers outside it (trial),11_finish,mclk +0.390 (11_finish),-0.008 (11_finish),219,0,,"clock report at ss: mclk mean 3.316 skew 0.429 insertion 3.804 ns; groups met 0 of 5 at ss, 0 at ff (run record 009)"
r51,RTL 5ee9d1d,r50 with the mclk pin at 0.25 of the south edge (trial),11_finish,mclk +0.398 (11_finish),+0.028 (11_finish),77,0,,"clock report at ss: mclk mean 3.422 skew 0.852 insertion 3.739 ns; groups met 0 of 5 at ss, 1 at ff (run record 009)"
r52,RTL 5ee9d1d,r50 with the mclk pin at 0.35 of the south edge (trial),11_finish,mclk +0.462 (11_finish),+0.055 (11_finish),468,0,,"clock report at ss: mclk mean 3.408 skew 0.616 insertion 3.636 ns; groups met 0 of 5 at ss, 0 at ff (run record 009)"
r53,RTL 5ee9d1d,r50 with the free mclk tree grafted at its first level of 16 buffers (trial),11_finish,mclk +0.831 (11_finish),+0.045 (11_finish),352,0,,"clock report at ss: mclk mean 3.083 skew 0.832 insertion 3.620 ns; groups met 0 of 5 at ss, 3 at ff (run record 009)"
r54,RTL 5ee9d1d,r53 without the trunk rule (trial),11_finish,mclk +0.418 (11_finish),+0.041 (11_finish),254,0,,"clock report at ss: mclk mean 2.946 skew 0.806 insertion 3.477 ns; groups met 1 of 5 at ss, 2 at ff (run record 009)"
r55,RTL 5ee9d1d,r53 with twice the spacing only (trial),11_finish,mclk +0.454 (11_finish),+0.044 (11_finish),269,0,,"clock report at ss: mclk mean 2.909 skew 0.791 insertion 3.444 ns; groups met 1 of 5 at ss, 1 at ff (run record 009)"
r56,RTL 5ee9d1d,r55 with subtrees raised or padded to their median (trial),11_finish,mclk +0.462 (11_finish),+0.072 (11_finish),256,0,,"clock report at ss: mclk mean 3.111 skew 1.024 insertion 3.502 ns; groups met 0 of 5 at ss, 1 at ff (run record 009)"
r57,RTL 5ee9d1d,r55 with early subtrees padded (trial),11_finish,mclk +0.672 (11_finish),+0.086 (11_finish),213,0,,"clock report at ss: mclk mean 3.104 skew 0.566 insertion 3.456 ns; groups met 1 of 5 at ss, 2 at ff (run record 009)"
r58,RTL 5ee9d1d,r57 with branches left in place on a move (trial),11_finish,mclk +0.337 (11_finish),+0.080 (11_finish),352,0,,"clock report at ss: mclk mean 3.800 skew 1.350 insertion 4.209 ns; groups met 0 of 5 at ss, 2 at ff (run record 009)"
r59,RTL 5ee9d1d,r58 with capture groups on their own leaf (trial),11_finish,mclk +0.310 (11_finish),+0.072 (11_finish),270,0,,"clock report at ss: mclk mean 3.767 skew 1.315 insertion 4.370 ns; groups met 0 of 5 at ss, 2 at ff (run record 009)"
r60,RTL 5ee9d1d,r59 with branches moving with their net; trim stage (trial),12_trim,mclk +0.261 (12_trim),+0.004 (12_trim),187,0,,"clock report at ss: mclk mean 3.163 skew 0.627 insertion 3.493 ns; groups met 0 of 5 at ss, 2 at ff (run record 009)"
r61,RTL 5ee9d1d,r60 with clock delay cells for SRAM pins; 0.20 ns graft window (trial),12_trim,mclk +0.521 (12_trim),+0.030 (12_trim),124,0,,"clock report on 11_finish at ss: mclk mean 3.208 skew 0.502 insertion 3.610 ns; groups met 0 of 5 at ss, 3 at ff (run record 009)"
r62,RTL 5ee9d1d,targets -0.15/+0.10/0.00; 500 um gate-copy parts (trial),12_trim,mclk +0.690 (12_trim),+0.059 (12_trim),158,0,,"clock report at ss: mclk mean 3.077 skew 0.927 insertion 3.722 ns; groups met 2 of 5 at ss, 5 at ff (run record 009)"
r63,RTL 5ee9d1d,r62 with 300 um parts; capture groups on two levels (trial),12_trim,mclk +0.555 (12_trim),+0.077 (12_trim),238,0,,"clock report at ss: mclk mean 3.120 skew 0.490 insertion 3.519 ns; groups met 2 of 5 at ss, 5 at ff (run record 009)"
r64,RTL 5ee9d1d,r63; trim moves a late capture group up (trial),12_trim,mclk +0.646 (12_trim),+0.079 (12_trim),189,0,,"clock report at ss: mclk mean 3.153 skew 0.491 insertion 3.403 ns; groups met 4 of 5 at ss, 4 at ff (run record 009)"
r65,RTL 5ee9d1d,r64 with clkdlybuf4s15_1 and clkbuf_1 for capture groups (trial),12_trim,mclk +0.305 (12_trim),+0.070 (12_trim),214,0,,"clock report at ss: mclk mean 3.149 skew 0.485 insertion 3.394 ns; groups met 5 of 5 at ss, 4 at ff (run record 009)"
r66,RTL 5ee9d1d,r65 scripts from the floorplan with constant settings,12_trim,mclk +0.211 (12_trim),+0.071 (12_trim),218,0,,"clock report at ss: mclk mean 3.146 skew 0.497 insertion 3.404 ns; groups met 3 of 5 at ss, 5 at ff (run record 009)"
r67,RTL 5ee9d1d,r66 with an extra clkbuf_1 where an SRAM pin swings across the ladder step,12_trim,mclk +0.211 (12_trim),+0.072 (12_trim),218,0,,"clock report at ss: mclk mean 3.146 skew 0.497 insertion 3.404 ns; groups met 5 of 5 at ss, 5 at ff (run record 009)"
r68,RTL 5ee9d1d,r67 with the gate copies' test enable from their own registers; capture ladder restarted after a move,12_trim,mclk +0.401 (sign-off),+0.045 (sign-off),218,0,,clock report at ss: mclk mean 3.152 skew 0.512 insertion 3.411 ns; groups met 5 of 5 at ss and ff; sign-off electrical (37 scan-enable pins at 1.69 ns) and clocks (171 clock pins over 150 ps at tt) failed (run record 009)
r69,RTL 5ee9d1d,r68 with the trim stage's electrical repair and clkbuf_4 as the capture groups' weakest size,12_trim,mclk +0.832 (sign-off),+0.044 (sign-off),184,0,,clock report at ss: mclk mean 3.145 skew 0.484 insertion 3.396 ns; groups met 5 of 5 at ss and ff; sign-off clocks failed (119 clock pins over 150 ps at tt behind sdlclkp_1 gates) (run record 009)
r70,RTL 5ee9d1d,r69 with every sdlclkp_1 clock gate at sdlclkp_2,12_trim,mclk +0.971 (sign-off),+0.058 (sign-off),305,0,,clock report at ss: mclk mean 3.145 skew 0.470 insertion 3.393 ns; groups met 5 of 5 at ss and ff; sign-off clocks failed (46 clock pins over 150 ps at tt) (run record 009)
r71,RTL 5ee9d1d,r70 with the trim stage's clock-pin slew repair on the extracted wires,12_trim,mclk +0.971 (sign-off),+0.056 (sign-off),305,0,,clock report at ss: mclk mean 3.146 skew 0.457 insertion 3.394 ns; groups met 5 of 5 at ss and ff; sign-off slack electrical and clocks pass (run record 009)
r72,RTL 5ee9d1d,r71 with one copy procedure for gates and drivers (copies placed at their sinks' cells); first release attempt,12_trim,,,,,,trim stage failed: fifo_capture at -0.052 ns at ss on the new extraction (window from -0.05 ns) after the rounds left it at -0.045 ns; the run was stopped (run record 009)
r73,RTL 5ee9d1d,r72 with the trim's 0.02 ns guard; second release attempt (commit 09b98ae),12_trim,mclk +0.883 (12_trim),+0.078 (12_trim),,0,,"clock report at ss: mclk mean 2.975 skew 0.883 insertion 3.553 ns (a record-manager gate over 1,000 um of registers); groups met 5 of 5 at ss and ff; the run was stopped (run record 009)"
r74,RTL 5ee9d1d,r73 with inferred gates copied for parts within 400 um and the trim's bypass of a late capture group behind a gate,12_trim,mclk +0.883 (sign-off),+0.051 (sign-off),251,0,,clock report at ss: mclk mean 2.951 skew 0.445 insertion 3.196 ns; groups met 5 of 5 at ss and ff; sign-off slack electrical and clocks pass (run record 009)
r75,RTL 5ee9d1d,first release run: make signoff from a clean clone at commit 02b521d (r74's scripts),12_trim,mclk +0.883 (sign-off),+0.051 (sign-off),251,0,57.8,SIGNOFF PASS (28 checks); clock report passes at ss and ff: mclk mean 2.951 skew 0.445 insertion 3.196 ns; the layout equals r74 (run record 009)
r76,RTL 5ee9d1d,release 1.0: make signoff from a clean clone at commit 5255cdf (r75 with the trim's mean leaving out the scheduled pins),12_trim,mclk +0.883 (sign-off),+0.052 (sign-off),251,0,57.8,SIGNOFF PASS (28 checks); clock report passes at ss and ff: mclk mean 2.951 skew 0.445 insertion 3.196 ns; stages 1 to 11 equal r75's (run record 009)
r77,RTL 5ee9d1d,outline 1.1: readback in an east strip beside the field (600 rows); 1.0's clock plan,12_trim (failed),mclk -0.435 (stage 9),+0.060,1483,0,,trim failed; clock report after stage 11: mclk skew 0.934 insertion 3.413 ns at ss; channel 0's read lanes in the west strip (run record 010)
r78,RTL 5ee9d1d,r77 with each DFI path held in its half of the south band,9_route_global,mclk -2.827 (stage 9),-0.004,7183 (610 edges short),,,both schedulers pushed into the west strip; dropped (run record 010)
r79,RTL 5ee9d1d,r77's placement; trunk registers up to 550 um above the band on the trunk,11_finish,mclk -0.292 (stage 9),+0.073,1203,0,,clock report: mclk skew 1.108 insertion 3.519 ns; aclk insertion 3.457 ns
r80,RTL 5ee9d1d,r79 with the trunk's subtrees balanced on placement estimates,11_finish,mclk -0.492 (stage 9),+0.057,1459,0,,clock report: mclk skew 0.981 insertion 3.752 ns (near subtrees padded past the far ones)
r81,RTL 5ee9d1d,r80 with the balance on global-route estimates,11_finish,mclk -0.331 (stage 9),-0.003,1129,0,,clock report: mclk skew 0.646 insertion 3.397 ns; aclk insertion 3.373 ns
r82,RTL 5ee9d1d,write FIFOs' logic held in the west strip; trunk registers up to 700 um above the band; 0.15 ns subtree window,11_finish,mclk +0.182 (stage 11),-0.011 (stage 11),6,0,,placed mclk -1.010 ns (register port); clock report: mclk skew 0.785 insertion 3.517 ns; aclk insertion 3.072 ns
r83,RTL 5ee9d1d,r82 with the registers held at the west strip's north end,11_finish,mclk +0.676 (stage 11),+0.036 (stage 11),4065 (482 edges short),0,,placed mclk +0.702 ns; overflow from the registers' outputs down the strip
r84,RTL 5ee9d1d,599 rows; every trunk register on the trunk; the trim's domain balance,12_trim (failed),mclk -0.211 (12_trim),+0.041 (12_trim),5225 (720 edges short),0,59.6,trim failed: an SRAM read-clock pin late at its fastest size and a write-clock pin early at its slowest
r85,RTL 5ee9d1d,r84's placement; schedule on global routes; SRAM pin branch moves; two extra cells; three passes; late subtrees hastened,12_trim,mclk +0.221 (12_trim),+0.040 (12_trim),4772 (540 edges short),0,59.6,trim passes; clock report at ss: mclk skew 0.389 insertion 3.424 ns; aclk insertion 3.826 ns (400 ingress registers in the south band)
r86,RTL 5ee9d1d,r84 with the record manager held in the lower west strip,6_place_detail,mclk -1.244 (stage 6),,,,,channel 1's scheduler spread along the band; dropped
r87,RTL 5ee9d1d,registers at 0.30 to 0.50 and write FIFOs at 0.50 to 0.70 of the west strip,9_route_global,mclk -0.379 (stage 9),+0.062,1781,,,placed mclk +0.395 ns (continued as r89)
r88,RTL 5ee9d1d,r87 with the ingress held at 0.70 to 1.00 of the west strip,7_cts (failed),,,,,,the tree stage's global route failed (201 % near (207 731) um)
r89,RTL 5ee9d1d,r87's placement with r85's clock plan,12_trim,mclk -0.162 (12_trim),+0.017 (12_trim),1781,0,,clock report at ss: mclk insertion 3.799 ns (three trunk driver levels); aclk insertion 3.517 ns
r90,RTL 5ee9d1d,r85's placement with a trunk under the acquisition gate too,7_cts (stopped),,,,,,aclk trunk of 40 taps and three driver levels estimated at 3.6 ns; stopped
r91,RTL 5ee9d1d,r82's regions; 599 rows; r85's clock plan; trim run again with two extra cells on a swing,12_trim,mclk +0.001 (12_trim),+0.046 (12_trim),217,0,,clock report passes at ss and ff after the second trim: mclk skew 0.444 insertion 3.203 ns; aclk insertion 2.900 ns; sign-off slack passes; electrical fails: segment-table clk0 slew 1.592 ns at ss
r92,RTL 5ee9d1d,r91 with scan chains ending near their scan output and the trim's SRAM clock-pin slew bound,12_trim (failed),mclk -2.189 (12_trim),+0.052 (12_trim),269,0,,the segment table's clk0 buffer off its north face bound to fast sizes: 0.78 ns early
r93,RTL 5ee9d1d,a strip of two rows north of the field; 598 rows (the release's placement),12_trim,mclk -0.094 (12_trim),+0.001 (12_trim),72,0,59.0,clock report at ss: mclk skew 0.430 insertion 3.741 ns (three trunk driver levels over 45 taps)
r94,RTL 5ee9d1d,r93's placement; five loads a trunk driver; 0.3 ns setup margin after the tree; repair round after the trim,13_eco,mclk +0.320 (13_eco),+0.075 (13_eco),62,0,59.0,clock report passes at ss and ff (mclk skew 0.425 insertion 3.134 ns); before stage 13 the reset recovery path into the registers missed by 0.279 ns at ss; sign-off electrical fails: gate-copy SCE slew 1.61 ns and reg_we without a port buffer
r95,RTL 5ee9d1d,r94's tree; port buffers held in the setup repairs; the repair round's slew repair with the case analysis lifted,13_eco,mclk +0.422 (sign-off),+0.062 (sign-off),97,0,59.0,clock report passes at ss and ff: mclk mean 2.936 skew 0.417 insertion 3.158 ns; sign-off slack electrical antenna routing clocks pass
r96,RTL 5ee9d1d,first release run of 1.1: make signoff from a clean clone at commit 754993d (r95's scripts),13_eco,mclk +0.422 (sign-off),+0.062 (sign-off),97,0,59.0,layout equals r95; SIGNOFF FAIL: 27 checks pass and drc fails on nwell.2a at the east ends of the three field strips (run record 010); own measures 6 of 6 pass
r97,RTL 5ee9d1d,release 1.1: make signoff from a clean clone at commit ea3e7c9 (field strips ending on the east strip's rows; trim passes with clock-pin slew and skew criteria),13_eco,mclk +0.472 (sign-off),+0.074 (sign-off),39,0,59.0,SIGNOFF PASS (28 checks); clock report passes at ss and ff: mclk mean 2.888 skew 0.581 insertion 3.213 ns; aclk insertion 3.089 ns (run record 010)
e1a,ECO 1 patched RTL (flag in the read mux),ECO 1 on r97: whole data cones copied; new cells at their neighbours' centre,eco1,mclk -3.124 (stage),,,0,,first route -41.098 ns at ss; 196 cells copied and 353 swept; repair added 773 buffers and resized 410 cells (run record 011)
e1b,ECO 1 patched RTL (flag in the read mux),z3 matching of the present cones; repairs on estimates before the first route,eco1,mclk -0.289 (stage),,,0,,103 gates copied and 182 swept; the flag enters deep in the read mux
e1c,ECO 1 patched RTL (mask at reg_rdata),mask form of the RTL change,eco1,mclk +0.066 (stage),-0.001 (stage),,0,,58 gates copied and 84 swept; removal check on the flags from the reset synchroniser's own mux output
e1d,ECO 1 patched RTL (mask at reg_rdata),nearest of the equal nets; setup margins 0.25 and 0.25 ns,eco1,mclk +0.162 (stage),+0.081 (stage),,0,,taps and diodes moved by the repair's own legalising; both flags in one mclk chain (1728 against 1725)
e1e,ECO 1 patched RTL (mask at reg_rdata),start cells locked through the repairs; the repairs' clock-tree steps left out; shortest chains first,eco1,mclk +0.086 (stage),+0.081 (stage),,0,,sign-off partial run so_eco_t2: slack and equiv pass; clocks 161.1 ps at tt on reg_rdata's clock pins (resized flops' gated clock net routed again); goals 169 cells and 785 nets
e1f,ECO 1 patched RTL (mask at reg_rdata),flops held at their sizes through the repairs,eco1,mclk +0.009 (stage),+0.081 (stage),,0,,187 cells added; copied gates far from their flops
e1g,ECO 1 patched RTL (mask at reg_rdata),each new driver of a changed pin placed where the swept driver stood,eco1,mclk +0.083 (stage),,,0,,157 cells added; sign-off run so_eco_full: 28 pass; electrical 1.519 and 1.502 ns against 1.5 on two pins of the patch's nets
e1h,ECO 1 patched RTL (mask at reg_rdata),5 % slew and load margin in the second repair; the flags' leaves off the skew schedule's nets,eco1,mclk +0.055 (sign-off),+0.074 (sign-off),,0,59.0,sign-off run so_eco_full2: 29 pass; goals miss: 160 cells added (at most 120) and 696 nets rerouted (at most 542); own measures pass
r98,RTL revision B (9c84643's content),first layout of revision B: u_regport held at the west strip's north end; the register file free; no spare cells,13_eco,mclk +1.367 (13_eco),+0.081 (13_eco),,0,,register port sets at placement +3.79 +3.82 +4.47 +2.20 ns (mclk worst +0.708 on the record manager); clock report passes: mclk skew 0.518 insertion 3.400 ns at ss (flops behind the trim's pin buffers the latest)
r98t,RTL revision B,r98's 11_finish again through the trim that copies a clock gate beside each flop still over the slew bound in its later passes,13_eco,mclk +1.367 (13_eco),+0.085 (13_eco),,0,,pass 2: 3 gate copies in place of 6 buffers; mclk skew 0.466 insertion 3.373 ns at ss
r99,RTL revision B,r98 with 49 spare-cell clusters in stage 6 and r98t's trim,13_eco,mclk +1.234 (13_eco),+0.077 (13_eco),0 (15),0,59.3,one trim pass; clock report passes: mclk skew 0.426 insertion 3.166 ns at ss; partial sign-off trial1: 20 checks pass (drc and lvs among them); idle power failed on the spares' open outputs counted as estimated activity (fixed: 11.0 %)
r100,RTL revision B (9c84643),first release run of 2.0: make signoff from a clean clone at commit d5b8705 (r99's scripts),13_eco,mclk +1.409 (sign-off),+0.061 (sign-off),0 (15),0,59.3,layout equals r99 byte for byte; SIGNOFF PASS (28 checks) and own measures pass; make handoff's constraint check and CI's placed check fail on the spare cells; its pins are the pin placer's and not release 1.1's (run record 012); the release layout (run r105)
r101,RTL revision B,release 1.1's pins from flow/pins_1.1.txt,13_eco,mclk +0.285 (13_eco),+0.092 (13_eco),,0,,trunk drivers 14/7/2 and graft 141 sinks 32/8/2; mclk 3.329 to 3.840 ns at ss after the trim (insertion over 3.5 ns)
r102,RTL revision B,r101's placement; trunk driver span 900 um; the graft one level up past 80 sinks,13_eco,mclk +0.299 (13_eco),+0.093 (13_eco),,0,,trunk 13/5 and graft 28 sinks 8/2; mclk skew 0.500 insertion 3.385 ns at ss after the trim
r103,RTL revision B (9c84643),release run of make signoff at commit b7fb644 (r102's scripts),13_eco,mclk +0.299 (13_eco),+0.072 (sign-off),,1890,,layout equals r102 byte for byte; pin shapes off the 5 nm grid; detailed route left 1890 off-grid violations; SIGNOFF FAIL: routing antenna (1072 nets) drc (1886) electrical (two SRAM pins at 1.568 and 1.515 ns); not released
r104,RTL revision B,release 1.1's pins drawn as r97's DEF draws them; r102's clock settings,12_trim,mclk +0.287 (12_trim),+0.047 (12_trim),,0,,44 trunk taps became 49; trim failed: segtab_clock -0.597 to -0.027 ns at ss; mclk skew 0.461 ns
r105,RTL revision B (9c84643),release 2.0: make signoff from a clean clone at commit 89e9976 (the flow of aa70965: the pin placer's pins),13_eco,mclk +1.409 (sign-off),+0.061 (sign-off),0 (15),0,59.3,layout equals r100 byte for byte; SIGNOFF PASS (28 checks); own measures 8 of 8 and the hand-off checks pass; clock report: mclk skew 0.426 insertion 3.166 ns at ss; release 1.1's pins not kept (run record 012)
r106,RTL revision B (9c84643),release 1.1's pins drawn shape for shape from flow/pins_1.1.txt (database units); r100's clock-tree settings,13_eco,mclk +0.628 (13_eco); +0.462 (sign-off trial),+0.095 (13_eco),,0,59.5,trunk 49 taps 17/6/2 and graft 36 sinks 10/4; clock report passes: mclk skew 0.537 insertion 3.364 ns at ss; sign-off trial: clocks failed (151.06 ps at tt on 31 flops of one aclk leaf clkbuf_16 at 0.239 ns at ss) and record (not the recorded layout); 28 other checks pass
r107,RTL revision B,r106 with r102's trunk driver span of 900 um,12_trim,,,,0,,trunk 17/5; trim failed as on r104: segtab_clock -0.597 to -0.027 ns at ss
r108,RTL revision B,r106 with the trim's balance rounds also over the clock drivers (pads ahead of leaves and gates; gates upsized),13_eco,mclk +0.630 (13_eco),+0.093 (13_eco),,0,,mclk skew 0.497 insertion 3.381 ns at ss; not kept
r109,RTL revision B,r108 with further trim passes while over the skew or insertion aim,13_eco,,,,0,,five passes; the second removed the mclk port's pad and every arrival came 0.13 ns later; mclk skew 0.432 insertion 3.442 ns at ss (trim's measure); not kept
r110,RTL revision B,r106 with the trim's clock-pin slew bound at 0.23 ns (was 0.24),13_eco,,,,0,,second pass put buffers and gate copies beside 9 flops; clock report failed: mclk skew 0.908 ns at ss
r111,RTL revision B,r106 with the clock-pin slew bound at 0.235 ns,13_eco,mclk +0.627 (13_eco); +0.453 (sign-off trial),+0.092 (13_eco),,0,59.5,one trim pass (13 resized 4 copied); clock report passes: mclk skew 0.543 insertion 3.371 ns at ss; sign-off trial: 29 checks pass and record fails (not the recorded layout); the release layout of 2.1 (run r112)
r112,RTL revision B (9c84643),release 2.1: make signoff from a clean clone at commit 621bef5 (release 1.1's pins; clock-pin slew bound 0.235 ns),13_eco,mclk +0.453 (sign-off),+0.051 (sign-off),,0,59.5,layout equals r111 byte for byte; SIGNOFF PASS (28 checks) recorded; own measures 8 of 8 and the hand-off checks pass; clock report: mclk skew 0.543 insertion 3.371 ns at ss (aims 0.45 and 3.35 missed; limits met); mclk's worst in sign-off the register port's read return
e2a,ECO 2 patched RTL (map 1),ECO 2 on r111: spare gates at the read-data registers; decode at the port registers; flag sent north on two buf_4; router up to met4,eco2,,,,,,stage refused: the router's antenna cure added a buffer; antenna violations on the flag's long wire (met4) and on flag_next (met3) (run record 014)
e2b,ECO 2 patched RTL (map 2),spare gates at the file's read multiplexer; antenna cure off,eco2,mclk -0.420 (stage),+0.095 (stage ff),,0,,a nor2_1 drives 222 um to an inverter placed first; new wires on met4
e2c,ECO 2 patched RTL (map 2),gates placed along each path from its inputs,eco2,mclk +0.615 (stage),+0.095 (stage ff),,0,,met4 or via3 changed on 16 nets: new wires on met4 and neighbours moved
e2d,ECO 2 patched RTL (map 2),other nets dont_touch; changed nets routed first,eco2,mclk +0.611 (stage),+0.095 (stage ff),,0,,52 nets changed; met4 still changed
e2e,ECO 2 patched RTL (map 2),other nets' wires fixed; router up to met4,eco2,mclk +0.600 (stage),+0.095 (stage ff),,0,,28 nets changed; new nets on met4
e2f,ECO 2 patched RTL (map 3),router up to met3; every other net fixed,eco2,,,,6,,first try routed 288 unfixed nets with met4 anew; then 6 violations left at spare pins after three calls
e2g,ECO 2 patched RTL (map 3),only nets with wire on met4 or via3 held; nets on met1 to met3 may move,eco2,mclk +0.366 (stage),+0.095 (stage ff),,0,,met4 unchanged; 73 nets changed; reg_rdata[5] limited by a nand2_1 driving 184 um
e2h,ECO 2 patched RTL (map 3),the spare rule counts a gate's loads twice,eco2,mclk +0.447 (stage),+0.095 (stage ff),,0,,met4 unchanged
e2i,ECO 2 patched RTL (map 4),mux2 for bits 5 and 10 with a decode on A0,eco2,mclk -1.892 (stage),+0.095 (stage ff),,0,,a nor3b_1 decode drives a long branch (3.1 ns of slew)
e2j,ECO 2 patched RTL (map 4),mux2 with write_n on A0,eco2,mclk +0.213 (stage),+0.095 (stage ff),,0,,mux2_1 slow
e2k,ECO 2 patched RTL (map 5),buf_4 beside bit 5's nand2,eco2,mclk +0.452 (stage),+0.095 (stage ff),,0,,bit 10's nand2 in a far cluster
e2l,ECO 2 patched RTL (map 5),o21ai for bit 10,eco2,mclk +0.579 (stage),+0.095 (stage ff),,0,,sign-off trial (logic timing layout decks): electrical fails on u_regs._0317_ (32.94 fF against 27.48); frozen passes
e2m,ECO 2 patched RTL (map 6),STATUS select from the file's and2_4 (wire on met4) in a second routing pass,eco2,mclk +0.613 (stage),+0.095 (stage ff),,0,,the incremental global route removed the and2_4 net's wires and the second pass routed it anew: met4 changed
e2n,ECO 2 patched RTL (map 7),a repeater for the nor3b_1 decode and its loads (mux2; nor4 and a22oi; buf_4),eco2,mclk -0.751 to +0.400 (stage),+0.095 (stage ff),,0,,the decode's paths slowed or bit 5's wire
e2o,ECO 2 patched RTL (map 8),decode of address bits 7:4 at the port registers sent south on seven buf_4,eco2,mclk +0.394 (stage),+0.095 (stage ff),,0,,new loads on the port address registers slow mclk's worst launches
e2p,ECO 2 patched RTL (map 9),STATUS select from the and2_4 joined after the first routing pass,eco2,mclk +0.614 (stage),+0.095 (stage ff),,0,,met4 unchanged; sign-off trial: electrical fails on the nand4 driving 330 um to bit 10's o21ai (88.17 fF against 48.53); every other check passes
e2q,ECO 2 patched RTL (map 10),e2p with a spare buf_4 carrying the STATUS select's nand4 to bit 10's o21ai,eco2,mclk +0.617 (stage); +0.430 (sign-off),+0.095 (stage ff); +0.055 (sign-off),,0,59.5,the released layout of 2.2: 15 spares; 35 nets changed and 61 rerouted; met4 and above and every cell as r111; trial of electrical slack frozen antenna routing passes
r113,RTL revision B (9c84643) and ECO 2's patch,release 2.2: make signoff from a clean clone at commit a1b33fd,eco2,mclk +0.430 (sign-off e2q); +0.453 (sign-off r111),+0.055 (sign-off e2q); +0.051 (r111),,0,59.5,r111 rebuilt byte for byte and signed off again (28 checks); e2q built byte for byte as in the main checkout; SIGNOFF PASS valerian_amc-eco2 (29 checks) recorded; own measures 9 of 9 pass; hand-off checks pass
r114,RTL revision C (efa2082),revision C's RTL with release 2.1's flow; outline 1.1 and release 1.1's pins,13_eco,mclk +0.365 (13_eco); +0.448 (sign-off trial: recovery of the mclk reset at the readback),+0.022 (13_eco ff); +0.072 (sign-off trial),,0,59.6,gated mclk trunk of two driver levels (13/4); two trim passes (15 resized 3 copied; then 1 copied); clock report passes: mclk skew 0.387 insertion 3.271 ns at ss (both aims met); sign-off trial of logic layout decks timing: 22 checks pass
r115,RTL revision C (d0a021e),release 3.0: make signoff from a clean clone at commit 95da89b,13_eco,+0.448 (sign-off; mclk group +1.085),+0.072 (sign-off),,0,59.6,layout r114 built again with the same sign-off figures and clock report; SIGNOFF PASS (28 checks) recorded; own measures 7 of 8 pass and bench_meta fails on the delays of that commit (release 2.2 passes lastword with aclk moved 1 ns at 5 ns); make bench-meta at 515fad5 passes with lastword at four phases
r116,RTL revision C (d0a021e),release 3.0: make signoff from a clean clone at commit 25d5699 (lastword at four phases),13_eco,+0.448 (sign-off; mclk group +1.085),+0.072 (sign-off),,0,59.6,layout equals r115 byte for byte; SIGNOFF PASS (28 checks) recorded with the same figures; own measures 8 of 8 pass (bench_meta 30 of 30 after the required failures); hand-off checks pass
