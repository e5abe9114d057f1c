run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place-1,place,-32.9,-153.7,-9.3,0,,6804.5,44906,first full-size RTL; outline sized from its synthesis
place-2,place,-142.2,-1181.7,-9.2,0,,6792.7,44839,synthesis input digest cbc229e2f013; repair_design only
place-3,place,44.4,0.0,-9.2,0,,6806.6,44903,synthesis input digest cbc229e2f013; repair_timing at 60 ps margin added; rebuilt from clean with the same figures
