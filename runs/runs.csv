run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
bringup-1,2026-12-22,none,floorplan (failed in scan swap),,,,,,
bringup-2,2026-12-22,none,detailed placement,-249.2,-58008,not run,0.193,not run,17042
synth-1,2026-12-22,none,synthesis,,,,,,23542
place-1,2026-12-22,none,detailed placement,-223.7,-37246,-6.5 (before tree),0.195,not run,25795
