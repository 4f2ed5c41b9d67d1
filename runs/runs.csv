run,commit,stage reached,wns_ps,tns_ps,hold_ws_ps,overflow,drc,std_cells,cell_area_um2,record
synth-coef-10,2f5fd6f,synthesis,,,,,,19846,3847,synth-coef-width.rst
synth-coef-12,2f5fd6f,synthesis,,,,,,21616,4082,synth-coef-width.rst
synth-coef-14,2f5fd6f,synthesis,,,,,,23050,4256,synth-coef-width.rst
place-halo-2um,15f65c5,global placement,-9.3,-33.1,,,,24560,3527,place-first.rst
place-halo-1um,9f579d0,detailed placement,-21.0,-89.1,-1.7,,,24560,3527,place-first.rst
route-first,e810ab0,detailed route,11.4 (global route),0.0 (global route),20.0 (global route),11,41,30009,3855,route-first.rst
route-pin-edges,b352c11,GDS,10.6,0.0,18.2,10,0,30036,3856,route-sram-pin-edges.rst
hold-margin-5,b352c11,global route,10.3,0.0,7.1,,,27864,,hold-margin.rst
route-hold5,c627310,GDS,10.7,0.0,6.6,1,0,27864,3680,hold-margin.rst
slvt-leak-price,1251448,GDS,18.2,0.0,7.7,,0,27596,3662,slvt-leak-price.rst
signoff-pass,317c7bb,sign-off,26.1,0.0,7.0,,0,25964,3615,signoff-pass.rst
