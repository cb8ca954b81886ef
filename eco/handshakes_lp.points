# the points of the revision C0's layout of release 1.6 whose function the
# handshake mends alter, as the cone copy of the ECO names them (regular
# expressions): the idle load, the sampler's done, the arm request and the
# vclk end of its crossing; the stage fails on any other changed point and
# on any of these found equal
in:u_clock_ctrl\.load_all/D
in:u_sampler\.done/D
in:u_ahb_regs\.done_low_seen/D
in:u_clock_ctrl\.u_sync_arm\.sync_q1/D
