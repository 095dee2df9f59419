stage,WNS,TNS,hold,overflow,DRC,area,commit
place without setup repair,-0.141,-0.485,0.029,0.099,-,24661,63b3164
place,-0.115,-0.205,0.026,0.099,-,24708,a5f0e52
synth,0.004,0.000,-,-,-,22523,f785557
route after ECO (flow timing),0.0269,0.000,0.0100,0,0,25223,e569eb4
whole sign-off,0.0265,0.000,0.0095,0,0,25265,b33df48
