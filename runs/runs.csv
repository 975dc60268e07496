run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
floorplan-grid-metal5,floorplan (failed in the grid),,,,,,
early-platform-lef,place (sign-off could not read the DEF),0.416,0.00,-0.271,,,821397
place-first,place,0.546,0.00,-0.267,,,823206
cts-scan-enable,cts (setup missed at the scan enable),-0.342,-3.09,0.100,,,841673
backend-first,final (layout checks pass; 50 supply shorts),0.416,0.00,0.077,0,50,850772
equivalence-first,place (equivalence inconclusive),0.546,0.00,-0.267,,,823206
equivalence-second,place (equivalence proved in 22 s),0.526,0.00,-0.268,,,823585
