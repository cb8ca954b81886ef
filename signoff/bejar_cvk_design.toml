# scan, crossings and the extra bench, the same at every level; the
# lattice macro, the modes, the host-written words and the handshake
# levels that cross to vclk are the level's, since the derivative with
# sixteen macros has its own, the speed grade sets the SDC's clocks, the
# derivative's clock gates change the words' register names and the
# handshake mends the register of the sample arm

# the resets run from random register values, each reset at its minimum length
[[extra_bench]]
top = "bejar_cvk_tb"
files = ["model/cvk_model_pkg.sv", "tb/cvk_tb_pkg.sv", "tb/bejar_cvk_tb.sv"]
plusargs = [
  "+test=resets +power_on=minimum +verilator+rand+reset+2 +verilator+seed+1 +seed=1",
  "+test=resets +power_on=minimum +verilator+rand+reset+2 +verilator+seed+2 +seed=2",
  "+test=resets +power_on=minimum +verilator+rand+reset+2 +verilator+seed+3 +seed=3",
  "+test=resets +power_on=minimum +verilator+rand+reset+2 +verilator+seed+4 +seed=4",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
modes = ["func"]
reason = "asynchronous video reset, asserted at the synchronizer and released after three edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.read_gray"]
reason = "Gray-coded queue pointers, one cvk_sync a bit, so at most one bit changes per edge, cleared while the link is held"
gated_by = ["u_clock_ctrl.u_sync_h_req.sync_q2", "u_clock_ctrl.u_sync_h_vack.sync_q2", "u_clock_ctrl.v_hack", "u_clock_ctrl.v_req", "u_ahb_regs.h_req", "u_ahb_regs.h_vack", "u_ahb_regs.u_sync_v_hack.sync_q2", "u_ahb_regs.u_sync_v_req.sync_q2"]

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.sample_x0", "u_ahb_regs.sample_x1", "u_ahb_regs.sample_y0", "u_ahb_regs.sample_y1"]
reason = "sample rectangle, held while a sample is armed and read only behind the synchronized arm"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells NONSEQ and SEQ transfers apart from IDLE and BUSY by bit 1 alone"
