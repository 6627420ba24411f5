// AHB-Lite slave with the configuration and status registers of the engine.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,     // SEQ and NONSEQ are served alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CORE STATUS
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        count_valid,
  input  logic [7:0]  tiles_step,
  input  logic [7:0]  errors_step,
  input  logic [7:0]  dropped_step,

  // CONFIGURATION
  output logic        ctrl_enable,
  output logic        ctrl_override,
  output logic [7:0]  pattern,
  output logic [63:0] tau
);

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_PATTERN = 10'h002;
  localparam logic [9:0] WORD_STATUS  = 10'h003;
  localparam logic [9:0] WORD_TEMP0   = 10'h004;
  localparam logic [9:0] WORD_TEMP1   = 10'h005;
  localparam logic [9:0] WORD_TEMP2   = 10'h006;
  localparam logic [9:0] WORD_TEMP3   = 10'h007;
  localparam logic [9:0] WORD_TILES   = 10'h008;
  localparam logic [9:0] WORD_ERRORS  = 10'h009;
  localparam logic [9:0] WORD_DROPPED = 10'h00A;

  localparam logic [31:0] ID_VALUE = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};
  localparam logic [15:0] TEMP_RESET = 16'h3F80;

  // ADDRESS PHASE
  logic access;
  logic size_ok;
  logic read_access;

  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = ahb_hsize == 3'd2;
  assign read_access = access && size_ok && !ahb_hwrite;

  // DATA PHASE
  logic       write_phase;
  logic [9:0] write_word;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= access && size_ok && ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    write_word <= ahb_haddr;
  end

  // REGISTER FILE
  logic [15:0] temp [4];
  logic [15:0] tiles;
  logic [15:0] order_errors;
  logic [15:0] dropped;

  logic        ctrl_enable_next;
  logic        ctrl_override_next;
  logic [7:0]  pattern_next;
  logic [15:0] temp_next [4];
  logic [15:0] tiles_next;
  logic [15:0] order_errors_next;
  logic [15:0] dropped_next;

  // ERROR COUNTER STEP
  // The error counters stop at 0xFFFF, so that a source that keeps failing
  // never reads as healthy again. The step may cross the top by up to 255.
  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [7:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A clear and an increment in one cycle leave the increment, because the
  // clear is applied first.
  always_comb begin
    ctrl_enable_next = ctrl_enable;
    ctrl_override_next = ctrl_override;
    pattern_next = pattern;
    for (int t = 0; t < 4; t++) begin
      temp_next[t] = temp[t];
    end
    tiles_next = tiles;
    order_errors_next = order_errors;
    dropped_next = dropped;

    if (write_phase) begin
      case (write_word)
        WORD_CTRL: begin
          ctrl_enable_next = ahb_hwdata[0];
          ctrl_override_next = ahb_hwdata[1];
        end
        WORD_PATTERN: pattern_next = ahb_hwdata[7:0];
        WORD_TEMP0: temp_next[0] = ahb_hwdata;
        WORD_TEMP1: temp_next[1] = ahb_hwdata;
        WORD_TEMP2: temp_next[2] = ahb_hwdata;
        WORD_TEMP3: temp_next[3] = ahb_hwdata;
        WORD_TILES: tiles_next = 16'd0;
        WORD_ERRORS: order_errors_next = 16'd0;
        WORD_DROPPED: dropped_next = 16'd0;
        default: ;
      endcase
    end

    if (count_valid) begin
      tiles_next = tiles_next + 16'(tiles_step);
      order_errors_next = saturating_add(order_errors_next, errors_step);
      dropped_next = saturating_add(dropped_next, dropped_step);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      ctrl_override <= 1'b0;
      pattern <= 8'd0;
      for (int t = 0; t < 4; t++) begin
        temp[t] <= TEMP_RESET;
      end
      tiles <= 16'd0;
      order_errors <= 16'd0;
      dropped <= 16'd0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      ctrl_override <= ctrl_override_next;
      pattern <= pattern_next;
      for (int t = 0; t < 4; t++) begin
        temp[t] <= temp_next[t];
      end
      tiles <= tiles_next;
      order_errors <= order_errors_next;
      dropped <= dropped_next;
    end
  end

  assign tau = {temp[3], temp[2], temp[1], temp[0]};

  // READ DATA
  // The read mux takes the next register values, so a read right behind a
  // write to the same register returns the written value.
  logic [31:0] read_data;

  always_comb begin
    case (ahb_haddr)
      WORD_ID: read_data = ID_VALUE;
      WORD_CTRL: read_data = {30'd0, ctrl_override_next, ctrl_enable_next};
      WORD_PATTERN: read_data = {24'd0, pattern_next};
      WORD_STATUS: read_data = {30'd0, core_in_reset, core_busy};
      WORD_TEMP0: read_data = {16'd0, temp_next[0]};
      WORD_TEMP1: read_data = {16'd0, temp_next[1]};
      WORD_TEMP2: read_data = {16'd0, temp_next[2]};
      WORD_TEMP3: read_data = {16'd0, temp_next[3]};
      WORD_TILES: read_data = {16'd0, tiles_next};
      WORD_ERRORS: read_data = {16'd0, order_errors_next};
      WORD_DROPPED: read_data = {16'd0, dropped_next};
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_access) begin
      ahb_hrdata <= read_data;
    end
  end

  // RESPONSE
  // A transfer of another size than a word gets the two-cycle ERROR response:
  // hreadyout low with hresp high, then both high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (access && !size_ok) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

endmodule
