module cvk_lattice_queue (
  input  logic        hclk,
  input  logic        write_clear,
  input  logic        write_hold,
  input  logic        push,
  input  logic [10:0] push_index,
  input  logic [63:0] push_data,
  output logic [3:0]  free,
  input  logic        vclk,
  input  logic        read_clear,
  input  logic        pop,
  output logic        head_valid,
  output logic [10:0] head_index,
  output logic [63:0] head_data
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // write pointer
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] write_next;

  assign write_next = write_count + 4'd1;

  always_ff @(posedge hclk) begin
    if (write_clear) begin
      write_count <= 4'd0;
      write_gray  <= 4'd0;
    end else if (push) begin
      write_count <= write_next;
      write_gray  <= to_gray(write_next);
    end
  end

  // entries, held behind the write pointer
  logic [7:0][74:0] entry;

  always_ff @(posedge hclk) begin
    if (push) begin
      entry[write_count[2:0]] <= {push_index, push_data};
    end
  end

  // read pointer into hclk
  logic [3:0] read_gray;
  logic [3:0] read_gray_hclk;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    cvk_sync u_sync (
      .clk   (hclk),
      .clear (write_hold),
      .d     (read_gray[bit_index]),
      .q     (read_gray_hclk[bit_index])
    );
  end

  // Fast speed grade: the count leaves the queue unmasked. While the link
  // is held the pointers are cleared at different times, so the register
  // file reads the queue as full until both sides agree again; it masks the
  // count with the registered link reset, so that no path runs from the
  // hrst_n port to the AHB response through this count.
  assign free = 4'd8 - (write_count - from_gray(read_gray_hclk));

  // read pointer
  logic [3:0] read_count;
  logic [3:0] read_next;

  assign read_next = read_count + 4'd1;

  always_ff @(posedge vclk) begin
    if (read_clear) begin
      read_count <= 4'd0;
      read_gray  <= 4'd0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray  <= to_gray(read_next);
    end
  end

  // write pointer into vclk
  logic [3:0] write_gray_vclk;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    cvk_sync u_sync (
      .clk   (vclk),
      .clear (read_clear),
      .d     (write_gray[bit_index]),
      .q     (write_gray_vclk[bit_index])
    );
  end

  // head entry
  assign head_valid = read_gray != write_gray_vclk;
  assign {head_index, head_data} = entry[read_count[2:0]];

`ifndef SYNTHESIS
  // The rules judge no state before the first clear of each side has set it.
  logic write_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (write_clear === 1'b1) begin
      write_reset_seen <= 1'b1;
    end
  end

  logic read_reset_seen = 1'b0;

  always @(posedge vclk) begin
    if (read_clear === 1'b1) begin
      read_reset_seen <= 1'b1;
    end
  end

  // handshake rules
  assert property (@(posedge hclk) disable iff (!write_reset_seen || $isunknown(write_hold)) push |-> free != 4'd0 && !write_clear && !write_hold);
  assert property (@(posedge hclk) disable iff (!write_reset_seen || write_hold !== 1'b0) free <= 4'd8);
  assert property (@(posedge hclk) disable iff (!write_reset_seen || $isunknown(write_hold)) (!write_clear && !write_hold) |=> $onehot0(write_gray ^ $past(write_gray)));
  assert property (@(posedge vclk) disable iff (!read_reset_seen || $isunknown(read_clear)) pop |-> head_valid && !read_clear);
  assert property (@(posedge vclk) disable iff (!read_reset_seen || $isunknown(read_clear)) !read_clear |=> $onehot0(read_gray ^ $past(read_gray)));
`endif

endmodule
