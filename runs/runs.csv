run,commit,stage reached,wns_ps,tns_ps,hold_ws_ps,overflow,drc,std_cells,cell_area_um2,record
synth-coef-10,2f5fd6f,synthesis,,,,,,19846,2723,synth-coef-width.rst
synth-coef-12,2f5fd6f,synthesis,,,,,,21616,2958,synth-coef-width.rst
synth-coef-14,2f5fd6f,synthesis,,,,,,23050,3132,synth-coef-width.rst
place-halo-2um,15f65c5 with a 2 um halo,global placement,-9.3,-33.1,,,,24560,3479,place-first.rst
place-halo-1um,15f65c5,detailed placement,-21.0,-89.1,-1.7,,,24560,3479,place-first.rst
route-first,e810ab0,detailed route,11.4 (global route),0.0 (global route),20.0 (global route),11,41,28377,3807,route-first.rst
route-pin-edges,b352c11,GDS,10.6,0.0,18.2,10,0,28404,3808,route-sram-pin-edges.rst
hold-margin-5,b352c11,global route,10.3,0.0,7.1,,,26232,,hold-margin.rst
route-hold5,c627310,GDS,10.7,0.0,6.6,1,0,26232,3632,hold-margin.rst
slvt-leak-price,1251448,GDS,18.2,0.0,7.7,,0,25964,3614,slvt-leak-price.rst
signoff-pass,317c7bb,sign-off,26.1,0.0,7.0,,0,25964,3615,signoff-pass.rst
signoff-clean,234aeeb,sign-off,26.1,0.0,7.0,,0,25964,3615,signoff-pass.rst
signoff-clean-2,d9b57cc,sign-off,26.1,0.0,7.0,,0,25964,3615,signoff-pass.rst
signoff-clean-3,ea545ee,sign-off,26.1,0.0,7.0,,0,25964,3615,signoff-pass.rst
release-1.0,1dff256,sign-off,26.1,0.0,7.0,,0,25964,3615,release-1.0.rst
release-1.0-commit,b621ad0,sign-off,26.1,0.0,7.0,,0,25964,3615,release-1.0.rst
release-1.1-first,18502f5,sign-off,26.1,0.0,6.6,,0,26004,3621,release-1.1.rst
release-1.1,14971a6,sign-off,26.1,0.0,6.6,,0,26004,3621,release-1.1.rst
power-1.1-rebuilt,41b0398,sign-off,26.8,0.0,5.1,,0,26254,3633,power-1.1.rst
sram-gated-draft,5897a6e with the draft SRAM gating,sign-off,24.1,0.0,4.9,,0,26199,3640,release-1.2.rst
settings-gated-draft,5897a6e with the draft SRAM and settings gating and a hold margin of 7 ps,sign-off,26.7,0.0,7.6,,0,26142,3633,release-1.2.rst
spin-1,ce2649a,sign-off,26.7,0.0,7.6,,0,26142,3633,release-1.2.rst
release-1.2,1187f6d,sign-off,26.7,0.0,7.6,,0,26142,3633,release-1.2.rst
spares-draft,5a88c3a with the draft spare flow (52 clusters of 15 cells; setup margin 0; no SRAM clock trim),sign-off,28.6,0.0,6.9,,0,,3768,release-1.3.rst
spares-trim,5a88c3a with the draft spare flow and the SRAM clock trim,sign-off,21.8,0.0,7.5,,0,27014,3765,release-1.3.rst
setup-margin-draft,5a88c3a with the draft spare flow and a setup margin of 10 ps (slack and power only),sign-off,34.8,,6.9,,,,,release-1.3.rst
spares-margin,5a88c3a with the draft spare flow and the SRAM clock trim and a setup margin of 10 ps,sign-off,35.6,0.0,7.0,,0,27081,3773,release-1.3.rst
spares-mix,f23f023 with the flow of 8f95614 (53 clusters of 17 cells),sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.3.rst
spin-1.3,8f95614,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.3.rst
release-1.3,757dc88,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.3.rst
baseline-1.3,9fc736d,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.4.rst
r4-equivalence,9fc736d (the layout of baseline-1.3),equivalence,,,,,,,,release-1.4.rst
compact-trial-place,e5199b5 with flow/config_compact.mk of 38e817c,global placement,,,,0.099 (placer),,,,release-1.4.rst
compact-trial-grt,e5199b5 with flow/config_compact.mk of 38e817c,global route,24.8,0.0,,0 short (9 edges above adjusted capacity),,,,release-1.4.rst
compact-trial,e5199b5 with flow/config_compact.mk of 38e817c,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.4.rst
compact-record,38e817c,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.4.rst
spin-1.4-block,b24ff87,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.4.rst
spin-1.4-compact,b24ff87,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.4.rst
release-1.4-block,2caca9f,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.4.rst
release-1.4-compact,2caca9f,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.4.rst
grade-retime,d38e25e (the layout of release 1.3),sign-off,-18.5,-526.3,7.2,,,27265,3785,release-1.5.rst
grade-trial,d38e25e,sign-off,35.4,0.0,7.3,,0,27584,,release-1.5.rst
grade-trial-recovery,80d6d56 with a first form of flow/recover_vt.tcl,sign-off,21.2,0.0,7.5,,0,27477,3831,release-1.5.rst
spin-1.5-fast,ec6b04f,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.5.rst
fast-record,f5fc194 (the layout of spin-1.5-fast),sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.5.rst
spin2-1.5-fast,d6e31a1,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.5.rst
bench-888,cc04f1f,RTL simulation,,,,,,,,release-1.5.rst
rc-1.5-fast,e927362,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.5.rst
rc-1.5-block,e927362,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.5.rst
release-1.5-fast,4aa3039,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.5.rst
release-1.5-block,4aa3039,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.5.rst
release-1.5-compact,4aa3039,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.5.rst
sp-trial,011e513 with uncommitted flow scripts,sign-off slack,33.6,0.0,5.4,0,,,,release-1.6.rst
sram-paths-1.3,e1b5804 (the 1.3 layout),SRAM paths,,,,,,,,release-1.6.rst
sp-1,5f43536,final,22.9,0.0,,0,0,26934,3765,release-1.6.rst
sp-1-signoff,5f43536 (the layout of sp-1),sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.6.rst
sp-record,e1b5804 (the layout of sp-1),sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.6.rst
block-1.6-check,e1b5804 (the 1.3 layout),sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.6.rst
rc-1.6-sp,097c5b1,sign-off (drop-in check failed),31.1,0.0,6.8,,0,26934,3765,release-1.6.rst
rc-1.6-block,097c5b1,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.6.rst
release-1.6-sp,ecd0d4c,sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.6.rst
release-1.6-compact,ecd0d4c,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.6.rst
release-1.6-fast,ecd0d4c,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.6.rst
release-1.6-block,ecd0d4c,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.6.rst
sp-eco-draft,uncommitted (the scripts of 7d05c48 with the frozen start as .odb),sign-off (frozen start unreadable),31.1,0.0,6.8,,0,26934,3765,release-1.7.rst
sp-eco-frozen,uncommitted (M8 frozen),sign-off --only frozen (layer M8 changed),,,,,,,,release-1.7.rst
sp-eco-1,7d05c48,sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.7.rst
sp-eco-drc-seeds,7d05c48 (the layout of sp-eco-1),sign-off --only drc (8 draws),,,,,0,,,release-1.7.rst
release-1.7-sp,8ef071b,sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.7.rst
release-1.7-block,8ef071b,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.7.rst
release-1.7-compact,8ef071b,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.7.rst
release-1.7-fast,8ef071b,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.7.rst
view-identity,757dc88 to 8ef071b (the views of the release runs in the record),comparison of views,,,,,,,,view-identity.rst
id-trial,9569f03 (working tree),metal-only change on the four 1.7 layouts,,,,,,,,release-1.8.rst
id-rec-block,b602987 (working tree),sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.8.rst
id-rec-compact,f934a5e (working tree),sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.8.rst
id-rec-fast,b602987 (working tree),sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.8.rst
id-rec-sp,f934a5e (working tree),sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.8.rst
release-1.8-block,b7e5ef0,sign-off,34.5,0.0,7.2,,0,27265,3785,release-1.8.rst
release-1.8-compact,b7e5ef0,sign-off,36.2,0.0,6.9,,0,27124,3775,release-1.8.rst
release-1.8-fast,b7e5ef0,sign-off,21.0,0.0,7.8,,0,27547,3837,release-1.8.rst
release-1.8-sp,b7e5ef0,sign-off,31.1,0.0,6.8,,0,26934,3765,release-1.8.rst
id-drc-seeds,b7e5ef0 (builds of the runs id-rec),sign-off drc with seeds 1 to 10,,,,,0,,,release-1.8.rst
view-identity-2,e753a13 and 4b7b1f5 for the GDS of the 1.6 layout (the views of the release runs in the record),comparison of views with runs/view_identity.py,,,,,,,,view-identity.rst
spare-map-block,e753a13 (the build of release-1.8-block),views,,,,,,,,spare-map-1.8.rst
spare-map-compact,e753a13 (the build of release-1.8-compact),views,,,,,,,,spare-map-1.8.rst
spare-map-fast,e753a13 (the build of release-1.8-fast),views,,,,,,,,spare-map-1.8.rst
spare-map-sp,e753a13 (the build of release-1.8-sp),views,,,,,,,,spare-map-1.8.rst
guard-before,e4dbbfd (working tree with the guard constants of 1.8),testbench,,,,,,,,release-1.9.rst
clear-before,e4dbbfd (working tree with the STATUS clear of 1.8),testbench,,,,,,,,release-1.9.rst
sram-before,e4dbbfd (working tree with the SRAM model of 1.8),testbench,,,,,,,,release-1.9.rst
slvt-1.9,37149b8 (working trees with the RTL and constraints of 1.9),GDS,,,,,,,,release-1.9.rst
shift-hold-1.8-block,37149b8 (build of 1.8; working tree with the shift constraints of 1.9),sign-off timing,34.5,,-41.4,,,27265,3785,release-1.9.rst
shift-hold-1.8-compact,37149b8 (build of 1.8; working tree with the shift constraints of 1.9),sign-off timing,36.2,,-32.9,,,27124,3775,release-1.9.rst
shift-hold-1.8-fast,37149b8 (build of 1.8; working tree with the shift constraints of 1.9),sign-off timing,21.0,,-33.8,,,27547,3837,release-1.9.rst
shift-hold-1.8-sp,37149b8 (build of 1.8; working tree with the shift constraints of 1.9),sign-off timing,31.1,,-31.7,,,26934,3765,release-1.9.rst
rec-1.9-block,e4dbbfd,sign-off,22.7,0.0,7.1,,0,27492,3809,release-1.9.rst
rec-1.9-compact,e4dbbfd,sign-off,26.7,0.0,7.1,,0,27416,3807,release-1.9.rst
rec-1.9-fast,e4dbbfd,sign-off,19.2,0.0,6.7,,0,28319,3895,release-1.9.rst
rec-1.9-sp,e4dbbfd,sign-off,30.1,0.0,7.1,,0,27134,3779,release-1.9.rst
release-1.9-block,657343b,sign-off,22.7,0.0,7.1,,0,27492,3809,release-1.9.rst
release-1.9-compact,657343b,sign-off,26.7,0.0,7.1,,0,27416,3807,release-1.9.rst
release-1.9-fast,657343b,sign-off,19.2,0.0,6.7,,0,28319,3895,release-1.9.rst
release-1.9-sp,657343b,sign-off,30.1,0.0,7.1,,0,27134,3779,release-1.9.rst
bench-period-1.9,657343b,testbench at 888 ps (GRADE=fast),,,,,,,,release-1.9.rst
sram-port-1.9,657343b,single-port rule on the testbench (SRAM=sp),,,,,,,,release-1.9.rst
rec-1.9-base-block,657343b (build of release-1.9-block),sign-off of the base layers (tarawa_pnc),22.7,0.0,7.1,,0,27492,3809,release-1.9.rst
rec-1.9-base-compact,657343b (build of release-1.9-compact),sign-off of the base layers (tarawa_pnc_compact),26.7,0.0,7.1,,0,27416,3807,release-1.9.rst
rec-1.9-base-fast,657343b (build of release-1.9-fast),sign-off of the base layers (tarawa_pnc_fast),19.2,0.0,6.7,,0,28319,3895,release-1.9.rst
rec-1.9-base-sp,657343b (build of release-1.9-sp),sign-off of the base layers (tarawa_pnc_sp),30.1,0.0,7.1,,0,27134,3779,release-1.9.rst
rec-1.9-base-sp-eco,657343b (build of release-1.9-sp),sign-off of the base layers (tarawa_pnc_sp_eco),30.1,0.0,7.1,,0,27134,3779,release-1.9.rst
drc-seeds-1.9,657343b (builds of release-1.9-block -compact -fast -sp),sign-off drc with seeds 1 to 10,,,,,0,,,release-1.9.rst
reset-status-1.9,95738c0 (working tree with the slave and crossing of 1.9),four-state reset check on the synthesized netlist,,,,,,,,release-1.10.rst
reset-status-1.10,95738c0,four-state reset check on the synthesized netlist,,,,,,,,release-1.10.rst
sram-scan-1.9,91e1eb8 (working tree with the SRAM model of 1.9),testbench at 941 and 888 ps and sign-off bench,,,,,,,,release-1.10.rst
sram-scan-1.10,91e1eb8,testbench at 941 and 888 ps and sign-off bench,,,,,,,,release-1.10.rst
sram-check-faults,ff133c4 (copies of the two-port wrapper under build),testbench,,,,,,,,release-1.10.rst
s-1.10-fast,547beea (working tree),sign-off (SLVT over the limit),22.7,0.0,8.0,,0,28019,3859,release-1.10.rst
fast-vt-1.10,547beea (build of s-1.10-fast; hook variants),global route,,,,,,,,release-1.10.rst
s-1.10-sp,547beea (working tree),sign-off and own checks (SRAM clock pins early),28.2,0.0,7.6,,0,,3789,release-1.10.rst
sp-clock-1.10,ff133c4 (build of s-1.10-sp; trim variants),clock tree,,,,,,,,release-1.10.rst
rec-1.10-block,da8a958,sign-off,34.8,0.0,6.9,,0,28067,3854,release-1.10.rst
rec-1.10-compact,da8a958,sign-off,35.6,0.0,7.5,,0,27700,3820,release-1.10.rst
rec-1.10-fast,da8a958,sign-off,12.5,0.0,8.1,,0,28019,3859,release-1.10.rst
rec-1.10-sp,da8a958,sign-off,35.6,0.0,7.2,,0,27319,3795,release-1.10.rst
release-1.10-block,6ac9d15,sign-off,34.8,0.0,6.9,,0,28067,3854,release-1.10.rst
release-1.10-compact,6ac9d15,sign-off,35.6,0.0,7.5,,0,27700,3820,release-1.10.rst
release-1.10-fast,6ac9d15,sign-off,12.5,0.0,8.1,,0,28019,3859,release-1.10.rst
release-1.10-sp,6ac9d15,sign-off,35.6,0.0,7.2,,0,27319,3795,release-1.10.rst
bench-period-1.10,6ac9d15,testbench at 888 ps (GRADE=fast),,,,,,,,release-1.10.rst
sram-port-1.10,6ac9d15,single-port rule on the testbench (SRAM=sp),,,,,,,,release-1.10.rst
