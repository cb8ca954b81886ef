module cvk_ahb_regs (
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             hsel,
  input  logic             hwrite,
  input  logic             hready,
  input  logic [11:0]      haddr,
  // NONSEQ and SEQ differ only in bit 0, which the slave need not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  output logic             enable,
  output logic             commit_req,
  output logic             sample_arm,
  output logic             h_req,
  output logic             h_vack,
  input  logic             commit_ack,
  input  logic             v_req,
  input  logic             v_hack,
  input  logic             reload,
  input  logic             active,
  input  logic             sample_done,
  output logic [8:0][13:0] coef,
  output logic [2:0][13:0] offset,
  output logic [11:0]      center_y,
  output logic [11:0]      center_h,
  output logic [11:0]      center_s,
  output logic [7:0]       weight_y,
  output logic [7:0]       weight_h,
  output logic [7:0]       weight_s,
  output logic [17:0]      inner,
  output logic [17:0]      outer,
  output logic [15:0]      gain,
  output logic [11:0]      back_r,
  output logic [11:0]      back_g,
  output logic [11:0]      back_b,
  output logic [19:0]      idle_cycles,
  output logic [11:0]      sample_x0,
  output logic [11:0]      sample_x1,
  output logic [11:0]      sample_y0,
  output logic [11:0]      sample_y1,
  input  logic [24:0]      sample_count,
  input  logic [36:0]      sum_y,
  input  logic [36:0]      sum_s,
  input  logic [37:0]      sum_cb,
  input  logic [37:0]      sum_cr,
  output logic             queue_push,
  output logic             queue_clear,
  output logic             queue_hold,
  output logic [10:0]      queue_index,
  output logic [63:0]      queue_data,
  input  logic [3:0]       queue_free
);

  // word addresses
  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CTRL        = 10'h001;
  localparam logic [9:0] STATUS      = 10'h002;
  localparam logic [9:0] COMMIT      = 10'h003;
  localparam logic [9:0] SAMPLE_CTRL = 10'h004;
  localparam logic [9:0] SAMPLE_X    = 10'h005;
  localparam logic [9:0] SAMPLE_Y    = 10'h006;
  localparam logic [9:0] SAMPLE_CNT  = 10'h007;
  localparam logic [9:0] SUM_Y_LO    = 10'h008;
  localparam logic [9:0] SUM_Y_HI    = 10'h009;
  localparam logic [9:0] SUM_S_LO    = 10'h00A;
  localparam logic [9:0] SUM_S_HI    = 10'h00B;
  localparam logic [9:0] SUM_CB_LO   = 10'h00C;
  localparam logic [9:0] SUM_CB_HI   = 10'h00D;
  localparam logic [9:0] SUM_CR_LO   = 10'h00E;
  localparam logic [9:0] SUM_CR_HI   = 10'h00F;
  localparam logic [9:0] LAT_INDEX   = 10'h010;
  localparam logic [9:0] LAT_DATA_LO = 10'h011;
  localparam logic [9:0] LAT_DATA_HI = 10'h012;
  localparam logic [9:0] M00         = 10'h040;
  localparam logic [9:0] OFF0        = 10'h049;
  localparam logic [9:0] CENTER_Y    = 10'h04C;
  localparam logic [9:0] CENTER_H    = 10'h04D;
  localparam logic [9:0] CENTER_S    = 10'h04E;
  localparam logic [9:0] WEIGHTS     = 10'h04F;
  localparam logic [9:0] INNER       = 10'h050;
  localparam logic [9:0] OUTER       = 10'h051;
  localparam logic [9:0] GAIN        = 10'h052;
  localparam logic [9:0] BACK_R      = 10'h053;
  localparam logic [9:0] BACK_G      = 10'h054;
  localparam logic [9:0] BACK_B      = 10'h055;
  localparam logic [9:0] IDLE_CYCLES = 10'h056;

  localparam logic [31:0] BLOCK_ID = 32'h43564B31;

  // BT.709 full range, M00 in element 0
  localparam logic [8:0][13:0] COEF_RESET = {
    -14'sd188, -14'sd1860, 14'sd2048,
    14'sd2048, -14'sd1579, -14'sd469,
    14'sd296, 14'sd2929, 14'sd871
  };

  // link reset handshake
  // The request and acknowledge synchronizers are never cleared, so the
  // handshake runs on through a reset of either side.
  logic v_req_sync;
  logic v_hack_sync;
  logic v_req_seen;
  logic link_reset;
  logic link_hold;
  logic link_release;

  cvk_sync u_sync_v_req (
    .clk   (hclk),
    .clear (1'b0),
    .d     (v_req),
    .q     (v_req_sync)
  );

  cvk_sync u_sync_v_hack (
    .clk   (hclk),
    .clear (1'b0),
    .d     (v_hack),
    .q     (v_hack_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_req <= 1'b1;
    end else if (v_hack_sync) begin
      h_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    h_vack     <= v_req_sync;
    v_req_seen <= v_req_sync;
  end

  assign link_reset   = h_req | v_hack_sync | v_req_sync | h_vack;
  assign link_hold    = !hrst_n | link_reset;
  assign link_release = hrst_n & h_req & v_hack_sync;

  // vclk status
  logic commit_ack_sync;
  logic sample_done_sync;
  logic reload_sync;
  logic active_sync;

  cvk_sync u_sync_commit_ack (
    .clk   (hclk),
    .clear (link_hold),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  cvk_sync u_sync_sample_done (
    .clk   (hclk),
    .clear (!hrst_n),
    .d     (sample_done),
    .q     (sample_done_sync)
  );

  cvk_sync u_sync_reload (
    .clk   (hclk),
    .clear (!hrst_n),
    .d     (reload),
    .q     (reload_sync)
  );

  cvk_sync u_sync_active (
    .clk   (hclk),
    .clear (!hrst_n),
    .d     (active),
    .q     (active_sync)
  );

  // address phase
  logic       take;
  logic       data_phase;
  logic       error_second;
  logic       data_write;
  logic [9:0] data_word;
  logic       data_bad;
  logic       data_read_only;
  logic       data_param;
  logic       data_commit;
  logic       data_arm;
  logic       data_rect;
  logic       data_push;
  logic       mapped;
  logic       refuse;

  assign take = hsel & hready & htrans[1];

  assign mapped = (haddr[11:2] <= LAT_DATA_HI) || (haddr[11:2] >= M00 && haddr[11:2] <= IDLE_CYCLES);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_phase   <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_phase   <= take;
      error_second <= data_phase & refuse;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      data_write     <= hwrite;
      data_word      <= haddr[11:2];
      data_bad       <= (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !mapped;
      data_read_only <= (haddr[11:2] == ID) || (haddr[11:2] >= SAMPLE_CNT && haddr[11:2] <= SUM_CR_HI);
      data_param     <= haddr[11:2] >= M00 && haddr[11:2] <= IDLE_CYCLES;
      data_commit    <= haddr[11:2] == COMMIT;
      data_arm       <= haddr[11:2] == SAMPLE_CTRL;
      data_rect      <= (haddr[11:2] == SAMPLE_X) || (haddr[11:2] == SAMPLE_Y);
      data_push      <= haddr[11:2] == LAT_DATA_HI;
    end
  end

  // refusals
  // Write data arrives too late to steer the response, so a write to
  // SAMPLE_CTRL is refused whether or not it sets ARM.
  logic commit_pending;
  logic queue_full;
  logic refuse_param;
  logic refuse_queue;
  logic refuse_sample;
  logic write_ok;

  // Fast speed grade: the queue's count is masked here with the registered
  // link reset, not with the link hold, which follows the hrst_n port. The
  // AHB response and STATUS then depend on hrst_n through registers alone,
  // and the port's 1.25 ns budget and the outputs' 1.25 ns budget can both
  // be met. The two differ only in the cycle in which hrst_n first falls:
  // from the first hclk edge with hrst_n low, h_req and so link_reset are 1.
  logic [3:0] queue_free_seen;

  assign queue_free_seen = link_reset ? 4'd0 : queue_free;
  assign commit_pending = commit_req | commit_ack_sync;
  assign queue_full     = queue_free_seen == 4'd0;
  assign refuse_param   = (data_param | data_commit) & (commit_pending | link_reset);
  assign refuse_queue   = data_push & (queue_full | link_reset);
  assign refuse_sample  = (data_arm & (link_reset | sample_arm)) | (data_rect & sample_arm);
  assign refuse         = data_bad | (data_write & (data_read_only | refuse_param | refuse_queue | refuse_sample));
  assign write_ok       = hrst_n & data_phase & data_write & !refuse;

  assign hreadyout = !(data_phase & refuse);
  assign hresp     = (data_phase & refuse) | error_second;

  // register writes
  logic write_ctrl;
  logic write_status;
  logic write_commit;
  logic write_arm;
  logic write_param;

  assign write_ctrl   = write_ok & (data_word == CTRL);
  assign write_status = write_ok & (data_word == STATUS);
  assign write_commit = write_ok & data_commit;
  assign write_arm    = write_ok & data_arm & hwdata[0];
  assign write_param  = write_ok & data_param;
  assign queue_push   = write_ok & data_push;

  // enable
  always_ff @(posedge hclk) begin
    if (!hrst_n || (v_req_sync && !v_req_seen)) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= hwdata[0];
    end
  end

  // commit request
  // Kept through hrst_n until the vclk side has acknowledged the link reset.
  always_ff @(posedge hclk) begin
    if (v_req_sync || commit_ack_sync || link_release) begin
      commit_req <= 1'b0;
    end else if (write_commit && hwdata[0]) begin
      commit_req <= 1'b1;
    end
  end

  // sticky errors
  logic queue_error;
  logic param_error;
  logic refused;

  assign refused = hrst_n & data_phase & data_write & refuse;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      queue_error <= 1'b0;
      param_error <= 1'b0;
    end else begin
      if (refused && data_word == LAT_DATA_HI) begin
        queue_error <= 1'b1;
      end else if (write_status && hwdata[3]) begin
        queue_error <= 1'b0;
      end
      if (refused && (data_param || data_commit || data_arm || data_rect)) begin
        param_error <= 1'b1;
      end else if (write_status && hwdata[4]) begin
        param_error <= 1'b0;
      end
    end
  end

  // sampler arm and done
  // Done is taken only once the vclk side has shown it low after the arm.
  logic sample_done_flag;
  logic done_low_seen;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      sample_arm       <= 1'b0;
      sample_done_flag <= 1'b0;
      done_low_seen    <= 1'b0;
    end else if (write_arm) begin
      sample_arm       <= 1'b1;
      sample_done_flag <= 1'b0;
      done_low_seen    <= 1'b0;
    end else if (link_reset) begin
      sample_arm <= 1'b0;
    end else if (sample_arm) begin
      if (!sample_done_sync) begin
        done_low_seen <= 1'b1;
      end
      if (done_low_seen && sample_done_sync) begin
        sample_done_flag <= 1'b1;
        sample_arm       <= 1'b0;
      end
    end
  end

  // sample rectangle
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      sample_x0 <= 12'd0;
      sample_x1 <= 12'd0;
      sample_y0 <= 12'd0;
      sample_y1 <= 12'd0;
    end else if (write_ok && data_rect) begin
      if (data_word == SAMPLE_X) begin
        sample_x0 <= hwdata[11:0];
        sample_x1 <= hwdata[27:16];
      end else begin
        sample_y0 <= hwdata[11:0];
        sample_y1 <= hwdata[27:16];
      end
    end
  end

  // lattice queue
  logic [10:0] lat_index;
  logic [31:0] lat_data_lo;
  logic [31:0] lat_data_hi;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      lat_index   <= 11'd0;
      lat_data_lo <= 32'd0;
      lat_data_hi <= 32'd0;
    end else if (queue_push) begin
      lat_index   <= lat_index + 11'd1;
      lat_data_hi <= hwdata;
    end else if (write_ok && data_word == LAT_INDEX) begin
      lat_index <= hwdata[10:0];
    end else if (write_ok && data_word == LAT_DATA_LO) begin
      lat_data_lo <= hwdata;
    end
  end

  assign queue_index = lat_index;
  assign queue_data  = {hwdata, lat_data_lo};

  // The write pointer is kept like the parameters until vclk has
  // acknowledged, because clearing it earlier would show vclk a Gray
  // pointer that jumps several codes in one edge.
  logic keep_write;

  assign keep_write  = !hrst_n | (h_req & !v_hack_sync);
  assign queue_clear = link_hold & !keep_write;
  assign queue_hold  = link_hold;

  // parameters, kept through hrst_n until the link reset is acknowledged
  always_ff @(posedge hclk) begin
    if (link_release) begin
      coef        <= COEF_RESET;
      offset      <= '0;
      center_y    <= 12'd0;
      center_h    <= 12'd0;
      center_s    <= 12'd0;
      weight_y    <= 8'h10;
      weight_h    <= 8'h10;
      weight_s    <= 8'h10;
      inner       <= 18'd0;
      outer       <= 18'h3FFFF;
      gain        <= 16'd4096;
      back_r      <= 12'd0;
      back_g      <= 12'd0;
      back_b      <= 12'd0;
      idle_cycles <= 20'hFFFFF;
    end else if (write_param) begin
      for (int index = 0; index < 9; index++) begin
        if (data_word == M00 + 10'(index)) begin
          coef[index] <= hwdata[13:0];
        end
      end
      for (int index = 0; index < 3; index++) begin
        if (data_word == OFF0 + 10'(index)) begin
          offset[index] <= hwdata[13:0];
        end
      end
      case (data_word)
        CENTER_Y: center_y <= hwdata[11:0];
        CENTER_H: center_h <= hwdata[11:0];
        CENTER_S: center_s <= hwdata[11:0];
        WEIGHTS: begin
          weight_y <= hwdata[7:0];
          weight_h <= hwdata[15:8];
          weight_s <= hwdata[23:16];
        end
        INNER: inner <= hwdata[17:0];
        OUTER: outer <= hwdata[17:0];
        GAIN: gain <= hwdata[15:0];
        BACK_R: back_r <= hwdata[11:0];
        BACK_G: back_g <= hwdata[11:0];
        BACK_B: back_b <= hwdata[11:0];
        IDLE_CYCLES: idle_cycles <= hwdata[19:0];
        default: ;
      endcase
    end
  end

  // read data
  // Sampler results read 0 until SAMPLE_DONE, so they are only taken while held.
  logic [31:0] status;
  logic [63:0] sum_y_word;
  logic [63:0] sum_s_word;
  logic [63:0] sum_cb_word;
  logic [63:0] sum_cr_word;
  logic [24:0] count_word;

  assign status = {20'd0, queue_free_seen, sample_arm, reload_sync, link_reset, param_error, queue_error,
                   sample_done_flag, commit_pending, active_sync};

  assign count_word  = sample_done_flag ? sample_count : 25'd0;
  assign sum_y_word  = sample_done_flag ? {27'd0, sum_y} : 64'd0;
  assign sum_s_word  = sample_done_flag ? {27'd0, sum_s} : 64'd0;
  assign sum_cb_word = sample_done_flag ? {{26{sum_cb[37]}}, sum_cb} : 64'd0;
  assign sum_cr_word = sample_done_flag ? {{26{sum_cr[37]}}, sum_cr} : 64'd0;

  always_comb begin
    hrdata = 32'd0;
    case (data_word)
      ID:          hrdata = BLOCK_ID;
      CTRL:        hrdata = {31'd0, enable};
      STATUS:      hrdata = status;
      COMMIT:      hrdata = {31'd0, commit_pending};
      SAMPLE_CTRL: hrdata = {30'd0, sample_done_flag, sample_arm};
      SAMPLE_X:    hrdata = {4'd0, sample_x1, 4'd0, sample_x0};
      SAMPLE_Y:    hrdata = {4'd0, sample_y1, 4'd0, sample_y0};
      SAMPLE_CNT:  hrdata = {7'd0, count_word};
      SUM_Y_LO:    hrdata = sum_y_word[31:0];
      SUM_Y_HI:    hrdata = sum_y_word[63:32];
      SUM_S_LO:    hrdata = sum_s_word[31:0];
      SUM_S_HI:    hrdata = sum_s_word[63:32];
      SUM_CB_LO:   hrdata = sum_cb_word[31:0];
      SUM_CB_HI:   hrdata = sum_cb_word[63:32];
      SUM_CR_LO:   hrdata = sum_cr_word[31:0];
      SUM_CR_HI:   hrdata = sum_cr_word[63:32];
      LAT_INDEX:   hrdata = {21'd0, lat_index};
      LAT_DATA_LO: hrdata = lat_data_lo;
      LAT_DATA_HI: hrdata = lat_data_hi;
      CENTER_Y:    hrdata = {20'd0, center_y};
      CENTER_H:    hrdata = {20'd0, center_h};
      CENTER_S:    hrdata = {20'd0, center_s};
      WEIGHTS:     hrdata = {8'd0, weight_s, weight_h, weight_y};
      INNER:       hrdata = {14'd0, inner};
      OUTER:       hrdata = {14'd0, outer};
      GAIN:        hrdata = {16'd0, gain};
      BACK_R:      hrdata = {20'd0, back_r};
      BACK_G:      hrdata = {20'd0, back_g};
      BACK_B:      hrdata = {20'd0, back_b};
      IDLE_CYCLES: hrdata = {12'd0, idle_cycles};
      default: begin
        for (int index = 0; index < 9; index++) begin
          if (data_word == M00 + 10'(index)) begin
            hrdata = {{18{coef[index][13]}}, coef[index]};
          end
        end
        for (int index = 0; index < 3; index++) begin
          if (data_word == OFF0 + 10'(index)) begin
            hrdata = {{18{offset[index][13]}}, offset[index]};
          end
        end
      end
    endcase
  end

`ifndef SYNTHESIS
  // The rules judge no state before the first reset has set it.
  logic reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (hrst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // handshake rules
  assert property (@(posedge hclk) disable iff (!reset_seen || hrst_n !== 1'b1) commit_req && !commit_ack_sync && !v_req_sync && !link_release |=> commit_req);
  assert property (@(posedge hclk) disable iff (!reset_seen || hrst_n !== 1'b1) queue_push |-> !link_hold);
  assert property (@(posedge hclk) disable iff (!reset_seen || hrst_n !== 1'b1) write_param |-> !commit_pending);
  assert property (@(posedge hclk) disable iff (!reset_seen || hrst_n !== 1'b1) error_second |-> !data_phase);
`endif

endmodule
