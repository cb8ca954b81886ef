# the handshake levels that cross between the clocks, with the sample arm
# from its register in the RTL of the superseded levels

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.enable", "u_ahb_regs.commit_req", "u_ahb_regs.sample_arm", "u_ahb_regs.h_req", "u_ahb_regs.h_vack", "u_clock_ctrl.commit_ack", "u_clock_ctrl.active", "u_clock_ctrl.reload", "u_clock_ctrl.v_hack", "u_clock_ctrl.v_req", "u_sampler.done"]
reason = "one-bit levels of the enable, commit, sample and link reset handshakes, each through a two-flop cvk_sync, cleared while the link is held"
gated_by = ["u_clock_ctrl.u_sync_h_req.sync_q2", "u_clock_ctrl.u_sync_h_vack.sync_q2", "u_clock_ctrl.v_hack", "u_clock_ctrl.v_req", "u_ahb_regs.h_req", "u_ahb_regs.h_vack", "u_ahb_regs.u_sync_v_hack.sync_q2", "u_ahb_regs.u_sync_v_req.sync_q2"]

[[crossing]]
scheme = "qualified"
from = ["u_sampler.count", "u_sampler.sum_y", "u_sampler.sum_s", "u_sampler.sum_cb", "u_sampler.sum_cr"]
reason = "sample results, held while done and read only behind the synchronized done"
