# the points of the start databases whose function the release 1.8 revisions
# alter, as the cone copy of the ECO names them (regular expressions): the
# reset path change's ports, and the handshake mends' registers (the idle
# load, the sampler's done, the arm request and the vclk end of its
# crossing); the stage fails on any other changed point and on any of these
# found equal
port:ahb_hresp
port:ahb_hreadyout
port:ahb_hrdata\[8\]
port:ahb_hrdata\[9\]
port:ahb_hrdata\[10\]
port:ahb_hrdata\[11\]
in:u_clock_ctrl\.load_all/D
in:u_sampler\.done/D
in:u_ahb_regs\.done_low_seen/D
in:u_clock_ctrl\.u_sync_arm\.sync_q1/D
