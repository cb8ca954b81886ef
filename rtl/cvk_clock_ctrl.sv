module cvk_clock_ctrl
  import cvk_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pix_valid,
  input  logic        pix_sof,
  output logic        accept,
  output logic        tag_in,
  output logic        raw_accept,
  input  logic        enable,
  input  logic        commit_req,
  input  logic        sample_arm,
  input  logic        h_req,
  input  logic        h_vack,
  output logic        commit_ack,
  output logic        v_req,
  output logic        v_hack,
  output logic        reload,
  output logic        active,
  input  logic [19:0] idle_cycles,
  output logic        arm,
  input  logic        sample_armed,
  input  logic        sample_done,
  input  logic        queue_head,
  output logic        queue_clear,
  output logic        wr_valid,
  output logic        drained,
  output logic        conv_enable,
  output logic        lattice_enable,
  output logic        output_enable,
  output logic        load_all
);

  localparam int HOLD_BITS = $clog2(GATE_HOLD + 1);
  localparam int LOAD_BITS = $clog2(LATENCY + 2);

  localparam logic [HOLD_BITS-1:0] HOLD_FULL = HOLD_BITS'(GATE_HOLD);
  localparam logic [LOAD_BITS-1:0] LOAD_LAST = LOAD_BITS'(LATENCY + 1);

  typedef enum logic [1:0] {
    STOPPED  = 2'd0,
    WAIT_SOF = 2'd1,
    RUNNING  = 2'd2
  } keyer_state_t;

  // link reset handshake
  // The request and acknowledge synchronizers are never cleared, so the
  // handshake runs on through a reset of either side.
  logic h_req_sync;
  logic h_vack_sync;
  logic link_hold;
  logic loading;
  logic copy_open;

  cvk_sync u_sync_h_req (
    .clk   (clk),
    .clear (1'b0),
    .d     (h_req),
    .q     (h_req_sync)
  );

  cvk_sync u_sync_h_vack (
    .clk   (clk),
    .clear (1'b0),
    .d     (h_vack),
    .q     (h_vack_sync)
  );

  assign link_hold   = rst | v_req | h_vack_sync | h_req_sync | v_hack;
  assign queue_clear = link_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      v_req <= 1'b1;
    end else if (h_vack_sync) begin
      v_req <= 1'b0;
    end
  end

  // a parameter load already under way finishes before the acknowledge
  always_ff @(posedge clk) begin
    if (!h_req_sync) begin
      v_hack <= 1'b0;
    end else if (!loading && !copy_open && !load_all) begin
      v_hack <= 1'b1;
    end
  end

  // hclk levels
  logic enable_sync;
  logic commit_req_sync;

  cvk_sync u_sync_enable (
    .clk   (clk),
    .clear (link_hold),
    .d     (enable),
    .q     (enable_sync)
  );

  cvk_sync u_sync_commit_req (
    .clk   (clk),
    .clear (link_hold),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  cvk_sync u_sync_arm (
    .clk   (clk),
    .clear (link_hold),
    .d     (sample_arm),
    .q     (arm)
  );

  // idle time
  // The flag is registered from the next count and limit, so it reads
  // exactly count >= limit while keeping the compare off the pixel path.
  logic [19:0] idle_count;
  logic [19:0] idle_count_up;
  logic [19:0] idle_limit;
  logic [19:0] limit_next;
  logic        idle;

  assign idle_count_up = (idle_count == 20'hFFFFF) ? idle_count : idle_count + 20'd1;
  assign limit_next    = load_all ? idle_cycles : idle_limit;

  always_ff @(posedge clk) begin
    if (rst || pix_valid) begin
      idle_count <= 20'd0;
    end else begin
      idle_count <= idle_count_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_limit <= 20'hFFFFF;
    end else if (tag_in || load_all) begin
      idle_limit <= idle_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else if (tag_in) begin
      idle <= idle_cycles == 20'd0;
    end else if (pix_valid) begin
      idle <= limit_next == 20'd0;
    end else begin
      idle <= idle_count_up >= limit_next;
    end
  end

  // cycles since the last accepted pixel
  logic [HOLD_BITS-1:0] since_accept;
  logic [HOLD_BITS-1:0] since_next;
  logic                 quiet;

  assign quiet = since_accept == HOLD_FULL;

  always_comb begin
    if (accept) begin
      since_next = '0;
    end else if (quiet) begin
      since_next = since_accept;
    end else begin
      since_next = since_accept + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_accept <= HOLD_FULL;
    end else begin
      since_accept <= since_next;
    end
  end

  // commit
  logic waiting;
  logic stop_copy;
  logic run_copy;
  logic load_done;
  logic [LOAD_BITS-1:0] load_count;
  keyer_state_t state;

  assign waiting   = commit_req_sync & !commit_ack & !loading & !copy_open & !load_all & !link_hold;
  assign stop_copy = waiting & (state == STOPPED) & quiet;
  assign run_copy  = waiting & (state != STOPPED) & quiet & idle;
  assign load_done = (loading & (load_count == LOAD_LAST)) | load_all;

  // A copy while stopped opens the gates first and loads a full cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_open <= 1'b0;
      load_all  <= 1'b0;
    end else begin
      copy_open <= stop_copy | (copy_open & !load_all);
      load_all  <= run_copy | (copy_open & !load_all);
    end
  end

  // the tagged pixel has passed the last unit after LATENCY + 2 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      load_count <= '0;
    end else if (tag_in) begin
      loading    <= 1'b1;
      load_count <= '0;
    end else if (loading) begin
      loading    <= load_count != LOAD_LAST;
      load_count <= load_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_hold || !commit_req_sync) begin
      commit_ack <= 1'b0;
    end else if (load_done) begin
      commit_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b1;
    end else if (load_done) begin
      reload <= 1'b0;
    end
  end

  // keyer state
  logic         enable_effective;
  keyer_state_t state_next;

  assign enable_effective = enable_sync & !reload & !link_hold;

  always_comb begin
    accept     = 1'b0;
    state_next = state;
    case (state)
      STOPPED: begin
        if (enable_effective && !copy_open && !stop_copy) begin
          state_next = WAIT_SOF;
        end
      end
      WAIT_SOF: begin
        accept = pix_valid & pix_sof & enable_effective;
        if (!enable_effective) begin
          state_next = STOPPED;
        end else if (accept) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        accept = pix_valid & (enable_effective | (!pix_sof & !idle));
        if (!enable_effective && ((pix_valid && pix_sof) || idle)) begin
          state_next = STOPPED;
        end
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STOPPED;
    end else begin
      state <= state_next;
    end
  end

  assign tag_in  = accept & pix_sof & waiting;
  assign drained = (state == STOPPED) & quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= (state_next != STOPPED) | (since_next != HOLD_FULL);
    end
  end

  // sampler
  // The gate also stays open until the sampler has followed the arm level,
  // so a fresh arm always reaches it while an old done is still set.
  logic sample_active;
  logic sample_reason;

  assign sample_active = arm & !(sample_armed & sample_done);
  assign sample_reason = sample_active | (arm ^ sample_armed);
  assign raw_accept    = pix_valid & sample_active & conv_enable;

  // gate enables, registered beside the gates
  logic                      running_next;
  logic                      copy_next;
  logic [2:0]                gate_reason;
  logic [2:0][HOLD_BITS-1:0] gate_hold;
  logic [2:0]                gate_enable;

  assign running_next = state_next != STOPPED;
  assign copy_next    = stop_copy | (copy_open & !load_all);
  assign gate_reason  = {running_next | copy_next, running_next | queue_head, running_next | copy_next | sample_reason};

  always_ff @(posedge clk) begin
    for (int gate = 0; gate < 3; gate++) begin
      if (rst) begin
        gate_hold[gate] <= '0;
      end else if (gate_reason[gate]) begin
        gate_hold[gate] <= HOLD_FULL;
      end else if (gate_hold[gate] != '0) begin
        gate_hold[gate] <= gate_hold[gate] - 1'b1;
      end
      gate_enable[gate] <= rst | gate_reason[gate] | (gate_hold[gate] != '0);
    end
  end

  assign {output_enable, lattice_enable, conv_enable} = gate_enable;

  // lattice writes wait until the gate has been open a full cycle
  logic lattice_was_open;

  always_ff @(posedge clk) begin
    lattice_was_open <= lattice_enable;
  end

  assign wr_valid = queue_head & lattice_was_open & lattice_enable & !link_hold;

`ifndef SYNTHESIS
  // The rules judge no state before the first reset has set it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // handshake rules
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) accept |-> conv_enable && lattice_enable && output_enable);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) load_all |-> conv_enable && output_enable && !loading);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) $rose(commit_ack) |-> $past(commit_req_sync));
  assert property (@(posedge clk) disable iff (!reset_seen || $isunknown(rst)) $fell(v_req) |-> $past(h_vack_sync) && !$past(rst));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) tag_in |-> !loading && !load_all);
`endif

endmodule
