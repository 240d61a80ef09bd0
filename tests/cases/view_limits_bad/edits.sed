/pin("core_clk")/,/timing()/s/max_transition : [0-9.]*/max_transition : 0.75000/
/pin("me_req_valid")/,/timing()/{/max_transition/d}
/pin("me_rsp_valid")/,/values(/s/values("[0-9]/values("9/
