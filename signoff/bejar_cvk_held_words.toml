# host-written words that cross to vclk, by their register names in the
# released RTL and the patched RTL

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.coef", "u_ahb_regs.offset", "u_ahb_regs.center_y", "u_ahb_regs.center_h", "u_ahb_regs.center_s", "u_ahb_regs.weight_y", "u_ahb_regs.weight_h", "u_ahb_regs.weight_s", "u_ahb_regs.inner", "u_ahb_regs.outer", "u_ahb_regs.gain", "u_ahb_regs.back_r", "u_ahb_regs.back_g", "u_ahb_regs.back_b", "u_ahb_regs.idle_cycles"]
reason = "parameter words, held while a commit is pending and copied only on the load that follows the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_queue.entry"]
reason = "queue words, written before the write pointer passes them and read only behind the synchronized write pointer"
