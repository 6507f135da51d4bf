run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place_01,stitch,,,,0.100,,,,stitching stopped: a synchronizer's second stage has another name
place_02,place,20.0,0.0,18.6,0.100,,6746.2,39371,first full placement of the RTL (LANES 8)
place_03,place,25.6,0.0,18.3,0.100,,6917.9,39725,updated RTL; cell counts for the LANES decision
lanes_4,synth,,,,,,4321,30605,LANES decision: 4-lane synthesis for comparison (runs/lanes.rst)
