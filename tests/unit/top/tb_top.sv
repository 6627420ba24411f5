// Smoke testbench of the top: three tiles through the engine and the registers read back.
`timescale 1ps / 1ps

module tb_top;

  localparam int CORE_HALF = 444;
  localparam int HCLK_HALF = 1000;
  localparam int TILES = 3;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(HCLK_HALF) hclk = !hclk;

  // DUT
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = 2'd0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic [511:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [4:0]   scan_out;

  tca_top u_dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // CHECK COUNT
  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("FAIL %s: read 0x%08x, expected 0x%08x", what, seen, wanted);
    end
  endtask

  // AHB MASTER
  // One transfer at a time, driven on the falling edge. hready is the slave's
  // own hreadyout, as on a bus with this one slave.
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic resp, output int stalls);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    stalls = 0;
    while (!ahb_hreadyout) begin
      stalls++;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    int stalls;
    ahb_access(1'b1, addr, 3'd2, data, rdata, resp, stalls);
    expect_equal($sformatf("write response at 0x%03x", addr), {31'd0, resp}, 32'd0);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    int stalls;
    ahb_access(1'b0, addr, 3'd2, 32'd0, data, resp, stalls);
    expect_equal($sformatf("read response at 0x%03x", addr), {31'd0, resp}, 32'd0);
  endtask

  task automatic ahb_check(input string name, input logic [11:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    ahb_read(addr, data);
    expect_equal(name, data, wanted);
  endtask

  // INPUT STREAM
  int cycle = 0;
  int first_beat [TILES];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic send_beat(input logic [511:0] data, input logic [1:0] user, input bit last,
                           output int taken);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    while (!s_axis_tready) begin
      @(negedge core_clk);
    end
    taken = cycle;
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_tile(input int tile);
    @(negedge core_clk);
    for (int kind = 0; kind < 3; kind++) begin
      for (int pixel = 0; pixel < 256; pixel++) begin
        logic [511:0] data;
        int taken;
        for (int w = 0; w < 16; w++) begin
          data[32*w +: 32] = $urandom;
        end
        send_beat(data, (kind == 0 && pixel == 0) ? 2'd3 : 2'(kind), pixel == 255, taken);
        if (kind == 0 && pixel == 0) begin
          first_beat[tile] = taken;
        end
      end
    end
  endtask

  // OUTPUT STREAM
  int beats = 0;
  int lasts = 0;
  int first_out [TILES];

  always @(negedge core_clk) begin
    if (m_axis_tvalid) begin
      if (beats % 256 == 0 && beats / 256 < TILES) begin
        first_out[beats / 256] = cycle;
      end
      checks++;
      if (m_axis_tlast != (beats % 256 == 255)) begin
        errors++;
        $display("FAIL tlast %0d on output beat %0d", m_axis_tlast, beats);
      end
      beats++;
      lasts += int'(m_axis_tlast);
    end
  end

  // SEQUENCE
  logic [31:0] data;
  logic        resp;
  int          stalls;
  int          taken;

  initial begin
    #(30000);
    @(posedge hclk);
    hresetn <= 1'b1;
    #(5000);
    core_rst_n = 1'b1;

    // reset values and read back
    ahb_check("ID", 12'h000, {16'h7CA0, 8'h04, 8'(tca_pkg::LANES)});
    ahb_check("CTRL reset", 12'h004, 32'h0);
    ahb_check("TEMP2 reset", 12'h018, 32'h3F80);
    ahb_check("STATUS idle", 12'h00C, 32'h0);
    ahb_write(12'h010, 32'h0000_3FB9);
    ahb_write(12'h014, 32'h0000_3F80);
    ahb_write(12'h018, 32'h0000_4000);
    ahb_write(12'h01C, 32'hFFFF_3F00);
    ahb_write(12'h008, 32'h0000_005A);
    ahb_check("TEMP0", 12'h010, 32'h3FB9);
    ahb_check("TEMP3", 12'h01C, 32'h3F00);
    ahb_check("PATTERN", 12'h008, 32'h5A);
    ahb_check("unmapped", 12'h100, 32'h0);

    // a halfword write gets the two-cycle ERROR and changes nothing
    ahb_access(1'b1, 12'h008, 3'd1, 32'h0000_00FF, data, resp, stalls);
    expect_equal("error response", {31'd0, resp}, 32'd1);
    expect_equal("error stall", stalls, 32'd1);
    ahb_check("PATTERN after error", 12'h008, 32'h5A);

    // tiles, with the busy flag read while they run
    ahb_write(12'h004, 32'h1);
    repeat (40) @(negedge core_clk);
    fork
      for (int t = 0; t < TILES; t++) begin
        send_tile(t);
      end
      begin
        repeat (2000) @(negedge hclk);
        ahb_check("STATUS busy", 12'h00C, 32'h1);
      end
    join
    wait (beats == 256 * TILES);
    repeat (60) @(negedge core_clk);

    ahb_check("TILES", 12'h020, TILES);
    ahb_check("ORDER_ERRORS", 12'h024, 32'h0);
    ahb_check("DROPPED", 12'h028, 32'h0);
    ahb_check("STATUS after tiles", 12'h00C, 32'h0);
    expect_equal("output beats", beats, 256 * TILES);
    expect_equal("output tlast beats", lasts, TILES);

    // a K beat at the tile boundary is an order error, and two more are dropped
    @(negedge core_clk);
    send_beat('0, 2'd1, 1'b0, taken);
    send_beat('0, 2'd0, 1'b0, taken);
    send_beat('0, 2'd2, 1'b0, taken);
    repeat (60) @(negedge core_clk);
    ahb_check("ORDER_ERRORS after bad beat", 12'h024, 32'h1);
    ahb_check("DROPPED after bad beats", 12'h028, 32'h3);
    ahb_write(12'h028, 32'h0);
    ahb_check("DROPPED cleared", 12'h028, 32'h0);
    ahb_write(12'h020, 32'h0);
    ahb_check("TILES cleared", 12'h020, 32'h0);

    for (int t = 0; t < TILES; t++) begin
      $display("tile %0d: first input beat at cycle %0d, first output beat at cycle %0d",
               t, first_beat[t], first_out[t]);
    end
    for (int t = 1; t < TILES; t++) begin
      $display("tile period %0d to %0d: %0d core cycles", t - 1, t, first_beat[t] - first_beat[t - 1]);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "timeout after %0d core cycles, %0d output beats", cycle, beats);
  end

  // INTERNAL CHECKS
  // The sequencer sees tile_done only while the softmax holds a tile, and
  // a tile's last beat only while an output is pending.
  always @(posedge u_dut.core_clk) begin
    if (u_dut.u_tile_ctrl.rst_n === 1'b1) begin
      assert (!u_dut.u_tile_ctrl.tile_done || u_dut.u_tile_ctrl.softmax_busy)
        else $error("tile_ctrl: tile_done without a tile in the softmax");
      assert (!u_dut.u_tile_ctrl.tile_sent || u_dut.u_tile_ctrl.out_pending)
        else $error("tile_ctrl: last beat without a pending output");
    end
  end

endmodule
