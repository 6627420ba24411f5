// Input stream receiver with the tile order check and the split of each beat to the heads.
module stream_in (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // INPUT STREAM
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic [511:0]      s_axis_tdata,
  input  logic [1:0]        s_axis_tuser,
  input  logic              s_axis_tlast,

  // ADMISSION
  input  logic              enable,      // CTRL.ENABLE as last taken by the core
  input  logic              qk_free,
  input  logic              v_free,

  // TILE EVENTS
  output logic              qk_done,
  output logic              v_done,
  output logic              v_abort,
  output logic              receiving,
  output logic              order_error,
  output logic              dropped,

  // PARTITION PORTS
  output logic [3:0]        feat_valid,
  output logic [3:0][1:0]   feat_kind,
  output logic [3:0][7:0]   feat_addr,
  output logic [3:0][127:0] feat_data
);

  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_K = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;
  localparam logic [1:0] USER_START = 2'd3;

  // EDGE REGISTER
  // A start mark that arrives while dropping and cannot be taken yet is held
  // here with the clock stopped. It can only be the one beat that was already
  // admitted when the error was found, and tready is low behind it. Each
  // head's slice has a gate of its own, so that each gated branch of the
  // clock tree stays beside its head in the west strip.
  logic         hold;
  logic [3:0]   edge_clk;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [1:0]   beat_user;
  logic         beat_last;

  for (genvar head = 0; head < 4; head++) begin : g_edge
    clock_gate u_edge_gate (
      .clk     (clk),
      .en      (!hold || !rst_n),
      .test_en (scan_en),
      .gclk    (edge_clk[head])
    );

    always_ff @(posedge edge_clk[head]) begin
      beat_data[128*head +: 128] <= s_axis_tdata[128*head +: 128];
    end
  end

  always_ff @(posedge edge_clk[0]) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge edge_clk[0]) begin
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  // ORDER CHECK
  // The position names the next beat of the order. Q pixel 0 is the tile
  // boundary, where only a start mark is in order.
  logic       dropping;
  logic [1:0] kind;
  logic [7:0] pixel;
  logic       at_boundary;
  logic       at_start;
  logic       start_ok;
  logic [1:0] expected_user;
  logic       in_order;
  logic       checked;
  logic       accept;
  logic       error;

  assign at_boundary = kind == KIND_Q && pixel == 8'd0;
  assign at_start = dropping || at_boundary;
  assign start_ok = enable && qk_free;
  assign hold = beat_valid && at_start && beat_user == USER_START && !start_ok && !s_axis_tready;

  assign expected_user = at_boundary ? USER_START : kind;
  assign in_order = beat_user == expected_user && beat_last == (pixel == 8'd255);
  assign checked = beat_valid && !hold && !(dropping && beat_user != USER_START);
  assign accept = checked && in_order;
  assign error = checked && !in_order;

  // NEXT POSITION
  logic       next_dropping;
  logic [1:0] next_kind;
  logic [7:0] next_pixel;

  always_comb begin
    next_dropping = dropping;
    next_kind = kind;
    next_pixel = pixel;
    if (error) begin
      next_dropping = 1'b1;
      next_kind = KIND_Q;
      next_pixel = 8'd0;
    end else if (accept) begin
      next_dropping = 1'b0;
      next_pixel = pixel + 8'd1;
      if (pixel == 8'd255) begin
        next_kind = (kind == KIND_V) ? KIND_Q : kind + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      kind <= KIND_Q;
      pixel <= 8'd0;
    end else begin
      dropping <= next_dropping;
      kind <= next_kind;
      pixel <= next_pixel;
    end
  end

  // READY
  // tready is registered, so one more beat can arrive after the one now being
  // checked. It is raised only when the bank of the next position and of the
  // position after it can both take a beat. An order error is not foreseen,
  // which is why the edge register can hold a start mark.
  logic next_at_start;
  logic next_ok;
  logic after_ok;

  assign next_at_start = next_dropping || (next_kind == KIND_Q && next_pixel == 8'd0);

  always_comb begin
    if (next_at_start) begin
      next_ok = start_ok;
    end else if (next_kind == KIND_V) begin
      next_ok = v_free;
    end else begin
      next_ok = qk_free;
    end

    if (next_dropping) begin
      after_ok = start_ok;
    end else if (next_kind == KIND_K && next_pixel == 8'd255) begin
      after_ok = v_free;
    end else if (next_kind == KIND_V && next_pixel == 8'd255) begin
      after_ok = start_ok;
    end else if (next_kind == KIND_V) begin
      after_ok = v_free;
    end else begin
      after_ok = qk_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= next_ok && (!s_axis_tready || after_ok);
    end
  end

  // EVENTS
  assign receiving = !at_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qk_done <= 1'b0;
      v_done <= 1'b0;
      v_abort <= 1'b0;
      order_error <= 1'b0;
      dropped <= 1'b0;
    end else begin
      qk_done <= accept && kind == KIND_K && pixel == 8'd255;
      v_done <= accept && kind == KIND_V && pixel == 8'd255;
      v_abort <= error && kind == KIND_V;
      order_error <= error;
      dropped <= beat_valid && !hold && !accept;
    end
  end

  // PARTITION PORT REGISTERS
  for (genvar h = 0; h < 4; h++) begin : g_feat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feat_valid[h] <= 1'b0;
      end else begin
        feat_valid[h] <= accept;
      end
    end

    always_ff @(posedge clk) begin
      feat_kind[h] <= kind;
      feat_addr[h] <= pixel;
      feat_data[h] <= beat_data[128*h +: 128];
    end
  end

endmodule
