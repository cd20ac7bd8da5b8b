stage,WNS,TNS,hold,overflow,DRC count,area,cells,commit
synth,,,,,,14716.7,21010,7b79c75
synth,,,,,,14559.5,19204,0bf9a60
place,-0.368,-151.7,,,,,,7b79c75
place,-0.1327,-59.7,,,,,,0bf9a60
place,-0.1177,-61.6,,,,15688.7,25519,0bf9a60
cts,-0.1537,,0.0015,,,16036.5,28041,0bf9a60
groute,-0.1458,,,0,,16105.6,29867,0bf9a60
place,-0.1147,-65.3,,,,,,0bf9a60
cts,-0.1532,,0.0013,,,,,0bf9a60
groute,-0.1166,,,0,,,,0bf9a60
synth,,,,,,14571.4,19387,7840859
place,-0.1112,-83.0,,,,15667.1,25595,7840859
