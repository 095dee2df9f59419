stage,WNS,TNS,hold,overflow,DRC,area,commit
place without setup repair,-0.141,-0.485,0.029,0.099,-,24661,63b3164
place,-0.115,-0.205,0.026,0.099,-,24708,a5f0e52
synth,0.004,0.000,-,-,-,22523,f785557
route after ECO (flow timing),0.0269,0.000,0.0100,0,0,25223,e569eb4
whole sign-off,0.0265,0.000,0.0095,0,0,25265,b33df48
synth four lanes,0.001,0.000,-,-,-,22846,0ad70c5
synth two lanes,0.001,0.000,-,-,-,21274,795090a
whole sign-off two lanes (mutants 83.3%),0.0303,0.000,0.0093,0,0,23508,795090a
synth two lanes without the multi-iteration logic,0.001,0.000,-,-,-,20973,8304808
route after ECO (flow timing),0.0274,0.000,0.0101,0,0,23062,d3177a3
whole sign-off,0.0262,0.000,0.0091,0,0,23062,d3177a3
route after ECO (flow timing),0.0316,0.000,0.0100,0,0,23122,9168eec
whole sign-off,0.0368,0.000,0.0089,0,0,23122,9168eec
whole sign-off after new bench checks,0.0368,0.000,0.0089,0,0,23122,548f94d
whole sign-off after the reset fixes,0.0371,0.000,0.0010,0,0,23050,ef699c8
route after ECO (flow timing),0.0279,0.000,0.0101,0,0,23051,1d76b64
whole sign-off,0.0371,0.000,0.0080,0,0,23051,1d76b64
clean-clone make signoff,0.0371,0.000,0.0080,0,0,23051,8c6b90c
whole sign-off of registered AHB responses with the previous placement scripts,0.0351,0.000,0.0083,0,0,23538,236d5dd
route after ECO (flow timing),0.0077,0.000,0.0101,0,0,23575,b3b5c8a
whole sign-off with the port registers at their pins,0.0091,0.000,0.0094,0,0,23575,b3b5c8a
clean-clone make signoff,0.0091,0.000,0.0094,0,0,23575,3535db9
route after ECO with hold-buffer trim (flow timing),0.0305,0.000,0.0101,0,0,23574,aacc468
clean-clone make signoff (record moved) and whole sign-off with --record,0.0327,0.000,0.0094,0,0,23574,aacc468
clean-clone make signoff (record passed),0.0327,0.000,0.0094,0,0,23574,3c81d08
clean-clone make signoff on a new machine (lock compared; check-views 5/5; checks 7/7),0.0327,0.000,0.0094,0,0,23574,9ac6a29
clean-clone make signoff of the release commit (lock compared; check-views 5/5; checks 7/7),0.0327,0.000,0.0094,0,0,23574,214a216
whole sign-off with --record (record unchanged),0.0327,0.000,0.0094,0,0,23574,214a216
whole sign-off with --release (release 1.0),0.0327,0.000,0.0094,0,0,23574,214a216
first gated layout (router timing; make power 14.41 mW),0.0368,0.000,0.0101,0,0,23591,38269ea
whole sign-off with --record (FAIL: rtl check could not map the gated arrays; power 14.30 mW),0.0370,0.000,0.0081,0,0,23604,7e4502f
whole sign-off with --record (PASS 28; release 1.1 layout; cell power 14.31 mW),0.0413,0.000,0.0069,0,0,23593,3362d36
clean-clone make signoff of the release commit (lock compared; SIGNOFF PASS 29; check-views 5/5; checks 7/7),0.0413,0.000,0.0069,0,0,23593,88293c7
whole sign-off with --release (release 1.1),0.0413,0.000,0.0069,0,0,23593,88293c7
inc4 synth (four lanes under u_inc; level flow),0.000,0.000,-,-,-,22900,226a72d
inc4 place (ci-flow and sdc-check pass; signoff --early PARTIAL 4 passed),0.0395,0.000,0.0258,0.0994,-,25159,226a72d
inc4 route after ECO (flow timing; signoff slack electrical clocks pass; check-ports-routed fails on s_axis_tvalid),0.0383,0.000,0.0100,0,0,25843,226a72d
inc route after ECO with the synchronizers outside the chains (flow timing),0.0307,0.000,0.0100,0,0,23771,e63a73a
inc whole sign-off with --record (SIGNOFF PASS 28),0.0366,0.000,0.0085,0,0,23771,e63a73a
inc4 route after ECO with the synchronizers outside the chains (flow timing),0.0318,0.000,0.0100,0,0,25589,e63a73a
inc4 whole sign-off with --record (SIGNOFF PASS 28),0.0313,0.000,0.0083,0,0,25589,e63a73a
inc clean-clone make signoff with the testbench of 32de5ad (lock compared; SIGNOFF PASS 28; check-views 5/5; checks 7/7; cell power 14.52 mW),0.0366,0.000,0.0085,0,0,23771,5cee38f
inc4 clean-clone make signoff with the testbench of 32de5ad (lock compared; SIGNOFF PASS 28; check-views 5/5; checks 7/7),0.0313,0.000,0.0083,0,0,25589,a14cbdc
inc whole sign-off with --release (release 1.2; SIGNOFF PASS 29),0.0366,0.000,0.0085,0,0,23771,336c72a
inc4 whole sign-off with --release (release 1.2; SIGNOFF PASS 29),0.0313,0.000,0.0083,0,0,25589,336c72a
