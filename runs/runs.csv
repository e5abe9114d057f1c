run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place-1,place,-32.9,-153.7,-9.3,0,,6804.5,44906,first full-size RTL; outline sized from its synthesis
place-2,place,-142.2,-1181.7,-9.2,0,,6792.7,44839,synthesis input digest cbc229e2f013; repair_design only
place-3,place,44.4,0.0,-9.2,0,,6806.6,44903,synthesis input digest cbc229e2f013; repair_timing at 60 ps margin added; rebuilt from clean with the same figures
cts-1,cts (stopped),-543.6,,,,,,,SRAM clock pins on one branch net of the register tree (1128.9 ps latency at a bank register); setup before repair; stopped
cts-2,cts (stopped),30.5,,,,,,,one buffer a SRAM at 70 ps ahead of the register mean; 7736 hold buffers; stopped by a script error before writing
cts-3,cts,30.4,0.0,15.0,,,7712.2,55334,SRAM buffers at 100 ps ahead; trees matched to 3.3 ps at SS; 123 SLVT swaps; 7456 hold buffers; placement estimates
grt-1,global_route,-122.9,-608.9,14.7,0,,7772.0,55990,global-route parasitics; A1 read data to the selector zero flags has 360 ps of wire
route-1,detail_route (running),,,,0,9,7772.0,55990,markers after iteration 10; six are read_data[0] of W2 to W7 against the bank below; no database written in the session
