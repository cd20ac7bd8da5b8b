stage,WNS,TNS,hold,overflow,DRC count,area,cells,commit
slice synth,,,,,,14716.7,21010,7b79c75
slice synth,,,,,,14559.5,19204,0bf9a60
slice place,-0.368,-151.7,,,,,,7b79c75
slice place,-0.1327,-59.7,,,,,,0bf9a60
slice place,-0.1177,-61.6,,,,15688.7,25519,0bf9a60
slice cts,-0.1537,,0.0015,,,16036.5,28041,0bf9a60
slice groute,-0.1458,,,0,,16105.6,29867,0bf9a60
slice place,-0.1147,-65.3,,,,,,0bf9a60
slice cts,-0.1532,,0.0013,,,,,0bf9a60
slice groute,-0.1166,,,0,,,,0bf9a60
slice synth,,,,,,14571.4,19387,7840859
slice place,-0.1112,-83.0,,,,15667.1,25595,7840859
top synth,-0.179,-71.8,,,,17990.6,124244,7b79c75
top place,-2.620,-1860.2,0.006,0.126,,20082.3,155581,7b79c75
top synth,-0.043,-2.0,,,,19023.1,121027,00b42f8
top place,-0.519,-120.7,0.008,0.099,,20562.5,150891,00b42f8
slice place,-0.1392,-68.9,,,,15705.9,25612,7840859
slice cts,-0.1810,,0.0012,,,16060.9,29397,7840859
slice groute,-0.2014,,,0,,16233.6,31600,7840859
slice final,-0.2088,-173.6,0.0070,0,0,16233.6,31600,7840859
top synth,-0.599,-65.3,,,,13032.2,82651,573261a
top place,-0.450,-194.6,0.010,0.100,,14242.2,101043,573261a
slice place,-0.0371,-11.1,,,,,,0bf9a60
slice place,-0.0081,-0.0,,,,15733.4,24385,2ec42a4
slice cts,-0.0362,,0.0100,,,16120.3,27291,2ec42a4
slice groute,-0.0796,,,0,,16330.6,29383,2ec42a4
slice final,-0.0394,-20.8,0.0097,0,0,16330.6,29383,2ec42a4
top synth,-0.533,-115.0,,,,12923.8,80789,f28fbf0
top place,-0.441,-495.9,0.016,0.100,,14179.8,104000,f28fbf0
top place,-0.165,-44.1,0.008,0.100,,14176.3,103348,f28fbf0
top place,-0.162,-2.6,0.009,0.099,,14083.3,102441,f28fbf0
top place,-0.162,-2.4,0.009,0.100,,14130.2,102578,f28fbf0
slice signoff,-0.0197,-0.4666,0.0112,,0,,29374,2ec42a4
top synth,,,,,,139174.7,81190,1162b43
top synth,,,,,,137809.4,67689,38d5b51
top synth,,,,,,137185.2,64816,5897579
top synth,,,,,,136888.9,61813,a2fe924
top synth,,,,,,136433.2,58975,5a0295a
top synth,,,,,,136404.9,58077,7e76c3e
slice synth,,,,,,14567.7,19051,1162b43
slice place,0.0146,0.0,,,,,,1162b43
slice cts,-0.0314,,0.0100,,,,,1162b43
slice groute,-0.0449,,,0,,,,1162b43
slice final,-0.0261,-13.7,0.0110,0,0,16816,29224,1162b43
slice signoff,-0.0051,-0.0051,0.0110,,0,,29215,1162b43
slice synth,,,,,,14556.8,18951,f187924
slice final,-0.0261,-11.1,0.0108,0,0,,,f187924
top place,-0.038,-0.04,0.027,,,,,5897579
top synth,,,,,,,58105,bf2630f
top place,-0.0044,-0.007,0.026,,,,,bf2630f
top cts,-0.133,,0.0008,,,,,bf2630f
top groute,-0.144,,,4572,,,,bf2630f
top final,-0.1133,,-0.0093,,1,16638,109648,bf2630f
top flat SS,-0.1112,-231.8,-0.0067,,,,,bf2630f
top flat FF,0.0792,0,-0.0140,,,,,bf2630f
top synth,,,,,,136386.1,57953,c23cd83
top signoff,-0.1133,-100.94,-0.0143,,,,,bf2630f
top synth,,,,,,141489.3,57665,70e87c5
slice synth,,,,,,14667.7,19828,cb8c200
top synth,,,,,,142098.5,57522,4ced365
slice final,-0.0202,,0.0288,,0,4622.2,29722,cb8c200
top final,-0.0838,,-0.0220,6889,8,,,01b9ab0
top final,-0.0121,-0.0821,-0.0517,2262,5,14853.3,,fab24cb
top final,-0.0423,-6.3550,-0.0742,,,14832.0,,1cad666
top final,-0.0555,-0.2217,-0.0338,4312,12,14706.5,90403,4ced365
top flat SS,-0.0429,-0.0770,-0.0304,,,,,4ced365
top flat FF,,,-0.0265,,,,,4ced365
slice synth,,,,,,14667.7,19828,0bead4e
top synth,,,,,,142605.3,58519,0bead4e
top final,-0.0418,-0.7255,0.0055,,0,14650.5,90147,f25e29c
top flat SS,-0.0426,-3.3049,0.0176,,,,,f25e29c
top flat FF,0.1499,0,0.0073,,,,,f25e29c
top final,0.0051,0,0.0040,,8,13903.3,79048,0bead4e
top flat SS,0.0035,0,0.0144,,,,,0bead4e
top flat FF,0.1725,0,0.0040,,,,,0bead4e
top final,0.0115,0,0.0110,,8,14015.0,81529,c8a7b48
top flat SS,0.0052,0,0.0190,,,,,c8a7b48
top flat FF,0.1745,0,0.0101,,,,,c8a7b48
top final,0.0057,0,0.0080,,0,14101.6,81483,4d27b05
top flat SS,0.00027,0,0.00984,,,,,4d27b05
top final,0.00575,0,0.00816,,0,14101.6,81483,a28365b
top flat SS,0.00032,0,0.00984,,,,,a28365b
top flat FF,0.1701,0,0.01012,,,,,a28365b
top signoff whole,0.000315,0,0.004422,,16668,14191.4,83537,764e8d2
top signoff whole,0.000315,0,0.004422,,16668,14191.4,83537,28afa65
slice signoff whole,0.008715,0,0.008528,,0,4632.7,30739,bf638b3
top signoff whole,0.000315,0,0.004422,,16668,14191.4,83537,bf638b3
slice signoff whole,0.008715,0,0.008528,,0,4632.7,30739,b4c9399
top signoff whole,0.000315,0,0.004422,,16668,14191.4,83537,5383f3e
top signoff groups,0.005241,0,0.005876,,,13851.5,80380,89c44f9
slice signoff whole,0.008715,0,0.008528,,0,4632.7,30739,cb431f3
top signoff whole (clock group not ended),0.013041,0,0.006066,,16848,,,57740ce
slice signoff whole,0.008715,0,0.008528,,0,4632.7,30739,33ce3dd
top signoff whole,0.013041,0,0.006066,,16848,14089.8,58822,807d6ff
