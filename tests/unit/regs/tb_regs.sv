// Unit testbench of the register file's counters, with the update port driven cycle by cycle.
`timescale 1ns / 1ps

module tb_regs;

  localparam real HCLK_HALF_NS  = 1.0;
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  TOP           = 32'h0000_FFFF;
  localparam int  RANDOM_CYCLES = 60000;
  localparam int  PRINT_LIMIT   = 40;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_TILES        = 12'h020;
  localparam logic [11:0] ADDR_ORDER_ERRORS = 12'h024;
  localparam logic [11:0] ADDR_DROPPED      = 12'h028;
  localparam logic [31:0] ID_VALUE          = {16'h7CA0, 8'h02, 8'(tca_pkg::LANES)};

  localparam int OP_IDLE  = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  // CLOCK AND RESET
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  always #(HCLK_HALF_NS) hclk = !hclk;

  // DUT
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [15:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        count_valid = 1'b0;
  logic [7:0]  tiles_step = '0;
  logic [7:0]  errors_step = '0;
  logic [7:0]  dropped_step = '0;
  logic        ctrl_enable;
  logic        ctrl_override;
  logic [7:0]  pattern;
  logic [63:0] tau;

  ahb_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (1'b0),
    .core_busy     (1'b0),
    .count_valid   (count_valid),
    .tiles_step    (tiles_step),
    .errors_step   (errors_step),
    .dropped_step  (dropped_step),
    .ctrl_enable   (ctrl_enable),
    .ctrl_override (ctrl_override),
    .pattern       (pattern),
    .tau           (tau)
  );

  // MODEL
  int          tiles_model;
  int          errors_model;
  int          dropped_model;
  bit          write_pending;
  logic [11:0] write_address;
  logic [15:0] write_data;
  longint      cycle_count;
  int          checks;
  int          failures;
  int          top_crossings;                        // updates that passed 0xFFFF by more than one
  int          top_clears;                           // clears in the cycle of an update at or near the top

  function automatic string counter_name(input logic [11:0] address);
    case (address)
      ADDR_TILES:        return "TILES";
      ADDR_ORDER_ERRORS: return "ORDER_ERRORS";
      ADDR_DROPPED:      return "DROPPED";
      default:           return "ID";
    endcase
  endfunction

  function automatic int model_value(input logic [11:0] address);
    case (address)
      ADDR_TILES:        return tiles_model;
      ADDR_ORDER_ERRORS: return errors_model;
      ADDR_DROPPED:      return dropped_model;
      default:           return ID_VALUE;
    endcase
  endfunction

  function automatic int max_step(input int tiles, input int errors, input int dropped);
    return (tiles > errors) ? ((tiles > dropped) ? tiles : dropped) : ((errors > dropped) ? errors : dropped);
  endfunction

  function automatic int saturated(input int count);
    return (count > TOP) ? TOP : count;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("BENCH FAIL: %s", message);
  endfunction

  // One hclk cycle: an address phase (idle, read or write), the data phase of the previous write
  // and an optional update. A read returns the register values at the end of its own cycle.
  task automatic bus_cycle(input int op, input logic [11:0] address, input logic [15:0] data,
                           input bit valid, input int tiles, input int errors, input int dropped,
                           output logic [31:0] value);
    int   expected;
    string situation;
    ahb_hsel = op != OP_IDLE;
    ahb_htrans = (op != OP_IDLE) ? 2'b10 : 2'b00;
    ahb_hwrite = op == OP_WRITE;
    ahb_haddr = address;
    ahb_hwdata = write_pending ? write_data : 16'h0000;
    count_valid = valid;
    tiles_step = 8'(tiles);
    errors_step = 8'(errors);
    dropped_step = 8'(dropped);

    situation = $sformatf("cycle %0d, TILES 0x%04h, ORDER_ERRORS 0x%04h, DROPPED 0x%04h", cycle_count, tiles_model,
                        errors_model, dropped_model);
    if (write_pending && valid && model_value(write_address) + max_step(tiles, errors, dropped) > TOP)
      top_clears++;
    if (valid && (errors_model + errors > TOP + 1 || dropped_model + dropped > TOP + 1 ||
                  tiles_model + tiles > TOP + 1))
      top_crossings++;
    if (write_pending) begin
      situation = {situation, $sformatf(", write to %s", counter_name(write_address))};
      case (write_address)
        ADDR_TILES:        tiles_model = 0;
        ADDR_ORDER_ERRORS: errors_model = 0;
        ADDR_DROPPED:      dropped_model = 0;
        default: ;
      endcase
    end
    if (valid) begin
      situation = {situation, $sformatf(", steps %0d %0d %0d", tiles, errors, dropped)};
      tiles_model = (tiles_model + tiles) % (TOP + 1);
      errors_model = saturated(errors_model + errors);
      dropped_model = saturated(dropped_model + dropped);
    end

    @(posedge hclk);
    #(DRIVE_SKEW_NS);
    cycle_count++;
    write_pending = op == OP_WRITE;
    write_address = address;
    write_data = data;
    value = ahb_hrdata;
    if (op == OP_READ) begin
      expected = model_value(address);
      checks++;
      if (ahb_hrdata !== 32'(expected) || ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
        fail($sformatf("%s reads 0x%08h (hresp %b), model 0x%08h (%s)", counter_name(address), ahb_hrdata,
                       ahb_hresp, expected, situation));
    end
  endtask

  task automatic idle();
    logic [31:0] value;
    bus_cycle(OP_IDLE, 12'h000, 16'h0000, 0, 0, 0, 0, value);
  endtask

  task automatic update(input int tiles, input int errors, input int dropped);
    logic [31:0] value;
    bus_cycle(OP_IDLE, 12'h000, 16'h0000, 1, tiles, errors, dropped, value);
  endtask

  task automatic updates(input int count, input int tiles, input int errors, input int dropped);
    repeat (count)
      update(tiles, errors, dropped);
  endtask

  task automatic expect_read(input logic [11:0] address, input int expected, input string what);
    logic [31:0] value;
    bus_cycle(OP_READ, address, 16'h0000, 0, 0, 0, 0, value);
    if (value !== 32'(expected))
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, counter_name(address), value, expected));
  endtask

  task automatic expect_counters(input int tiles, input int errors, input int dropped, input string what);
    expect_read(ADDR_TILES, tiles, what);
    expect_read(ADDR_ORDER_ERRORS, errors, what);
    expect_read(ADDR_DROPPED, dropped, what);
  endtask

  task automatic clear(input logic [11:0] address);
    logic [31:0] value;
    bus_cycle(OP_WRITE, address, 16'hFFFF, 0, 0, 0, 0, value);
    idle();
  endtask

  task automatic clear_all();
    clear(ADDR_TILES);
    clear(ADDR_ORDER_ERRORS);
    clear(ADDR_DROPPED);
    expect_counters(0, 0, 0, "after the clears");
  endtask

  // The write's data phase, the update and the read's address phase share one cycle. A second read
  // follows in the next cycle, with no update.
  task automatic clear_with_update(input logic [11:0] address, input int tiles, input int errors,
                                   input int dropped, input int expected, input string what);
    logic [31:0] value;
    bus_cycle(OP_WRITE, address, 16'hFFFF, 0, 0, 0, 0, value);
    bus_cycle(OP_READ, address, 16'h0000, 1, tiles, errors, dropped, value);
    if (value !== 32'(expected))
      fail($sformatf("%s: %s read right behind the clear gives 0x%08h, expected 0x%08h", what,
                     counter_name(address), value, expected));
    expect_read(address, expected, {what, ", one cycle later"});
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int cycles);
    logic [31:0] value;
    logic [11:0] address;
    int op;
    int draw;
    for (int index = 0; index < cycles; index++) begin
      draw = $urandom_range(999);
      case ($urandom_range(2))
        0: address = ADDR_TILES;
        1: address = ADDR_ORDER_ERRORS;
        default: address = ADDR_DROPPED;
      endcase
      op = (draw < 2) ? OP_WRITE : (draw < 700) ? OP_READ : OP_IDLE;
      if ($urandom_range(1) == 1)
        bus_cycle(op, address, 16'($urandom), 1, random_step(), random_step(), random_step(), value);
      else
        bus_cycle(op, address, 16'($urandom), 0, random_step(), random_step(), random_step(), value);
    end
  endtask

  function automatic int random_step();
    case ($urandom_range(3))
      0: return 255;
      1: return $urandom_range(255);
      2: return $urandom_range(3);
      default: return 128 + $urandom_range(127);
    endcase
  endfunction

  // SEQUENCE
  initial begin
    tiles_model = 0;
    errors_model = 0;
    dropped_model = 0;
    write_pending = 0;
    write_address = '0;
    write_data = '0;
    cycle_count = 0;
    checks = 0;
    failures = 0;

    repeat (4) @(posedge hclk);
    #(DRIVE_SKEW_NS);
    hresetn = 1'b1;

    // ID and reset values
    expect_read(ADDR_ID, ID_VALUE, "ID, version 2");
    expect_counters(0, 0, 0, "reset values");

    // TILES wraps, also by a step of more than one and by a step of 255
    updates(256, 255, 0, 0);
    expect_counters(16'hFF00, 0, 0, "TILES after 256 steps of 255");
    update(16'hF0, 0, 0);
    update(16'h25, 0, 0);
    expect_read(ADDR_TILES, 16'h0015, "TILES 0xFFF0 plus 0x25");
    clear(ADDR_TILES);
    updates(257, 255, 0, 0);
    expect_read(ADDR_TILES, 16'hFFFF, "TILES after 257 steps of 255");
    update(255, 0, 0);
    expect_read(ADDR_TILES, 16'h00FE, "TILES 0xFFFF plus 255");
    update(1, 0, 0);
    expect_read(ADDR_TILES, 16'h00FF, "TILES counts on after the wrap");
    clear_all();

    // ORDER_ERRORS and DROPPED saturate, also by a step of more than one
    updates(256, 0, 255, 255);
    expect_counters(0, 16'hFF00, 16'hFF00, "after 256 steps of 255");
    update(0, 16'hF0, 16'hFE);
    expect_counters(0, 16'hFFF0, 16'hFFFE, "just short of the top");
    update(3, 16'h25, 2);
    expect_counters(3, 16'hFFFF, 16'hFFFF, "ORDER_ERRORS 0xFFF0 plus 0x25, DROPPED 0xFFFE plus 2");
    update(1, 255, 255);
    expect_counters(4, 16'hFFFF, 16'hFFFF, "a step of 255 at the top");
    update(1, 0, 0);
    update(1, 1, 1);
    expect_counters(6, 16'hFFFF, 16'hFFFF, "steps of 0 and 1 at the top");
    clear_all();

    // Steps of 255 across the top, one landing exactly on it
    updates(257, 0, 255, 0);
    updates(256, 0, 0, 255);
    expect_counters(0, 16'hFFFF, 16'hFF00, "ORDER_ERRORS exactly at the top");
    update(0, 255, 255);
    expect_counters(0, 16'hFFFF, 16'hFFFF, "DROPPED 0xFF00 plus 255");
    clear(ADDR_DROPPED);
    updates(256, 0, 0, 255);
    update(0, 0, 16'hF0);
    update(0, 0, 255);
    expect_read(ADDR_DROPPED, 16'hFFFF, "DROPPED 0xFFF0 plus 255");
    clear_all();

    // A clear in the cycle of an update near the top leaves the step
    updates(256, 255, 255, 255);
    update(16'hF0, 16'hF0, 16'hFE);
    expect_counters(16'hFFF0, 16'hFFF0, 16'hFFFE, "near the top");
    clear_with_update(ADDR_ORDER_ERRORS, 0, 16'h30, 5, 16'h0030, "ORDER_ERRORS cleared at 0xFFF0 with a step of 0x30");
    clear_with_update(ADDR_DROPPED, 16'h30, 0, 5, 16'h0005, "DROPPED cleared at 0x0003 with a step of 5");
    clear_with_update(ADDR_TILES, 16'h30, 0, 0, 16'h0030, "TILES cleared at 0x0020 with a step of 0x30");
    expect_counters(16'h0030, 16'h0030, 16'h0005, "after the clears near the top");
    clear_all();
    updates(256, 0, 255, 255);
    update(0, 16'hFE, 16'hF0);
    clear_with_update(ADDR_DROPPED, 0, 16'h10, 16'h0F, 16'h000F, "DROPPED cleared at 0xFFF0 with a step of 0x0F");
    expect_read(ADDR_ORDER_ERRORS, 16'hFFFF, "ORDER_ERRORS 0xFFFE plus 0x10 in the same update");
    clear_all();
    updates(257, 255, 0, 0);
    clear_with_update(ADDR_TILES, 255, 0, 0, 16'h00FF, "TILES cleared at 0xFFFF with a step of 255");
    clear_all();

    // A clear in the cycle of an update at the top
    updates(258, 0, 255, 255);
    expect_counters(0, 16'hFFFF, 16'hFFFF, "both at the top");
    clear_with_update(ADDR_ORDER_ERRORS, 0, 255, 255, 16'h00FF, "ORDER_ERRORS cleared at the top with a step of 255");
    clear_with_update(ADDR_DROPPED, 0, 1, 1, 16'h0001, "DROPPED cleared at the top with a step of 1");
    expect_counters(0, 16'h0100, 16'h0001, "after the clears at the top");
    updates(258, 0, 255, 255);
    clear_with_update(ADDR_DROPPED, 0, 0, 0, 16'h0000, "DROPPED cleared at the top with a step of 0");
    clear_with_update(ADDR_ORDER_ERRORS, 0, 7, 7, 16'h0007, "ORDER_ERRORS cleared at the top with a step of 7");
    clear_all();

    // A clear one cycle before an update at the top, and one cycle after it
    updates(258, 0, 255, 255);
    begin
      logic [31:0] value;
      bus_cycle(OP_WRITE, ADDR_ORDER_ERRORS, 16'h0000, 0, 0, 0, 0, value);
      bus_cycle(OP_READ, ADDR_ORDER_ERRORS, 16'h0000, 0, 0, 0, 0, value);
      if (value !== 32'h0)
        fail($sformatf("ORDER_ERRORS read right behind a clear with no update gives 0x%08h", value));
      update(0, 9, 9);
      expect_counters(0, 9, 16'hFFFF, "an update in the cycle after the clear");
      bus_cycle(OP_WRITE, ADDR_DROPPED, 16'h0000, 1, 0, 4, 4, value);
      bus_cycle(OP_READ, ADDR_DROPPED, 16'h0000, 0, 0, 0, 0, value);
      if (value !== 32'h0)
        fail($sformatf("DROPPED read behind a clear that follows an update gives 0x%08h", value));
    end
    clear_all();

    // Random traffic against the model
    random_traffic(RANDOM_CYCLES);

    // hresetn restores the reset values
    hresetn = 1'b0;
    repeat (4) idle();
    hresetn = 1'b1;
    tiles_model = 0;
    errors_model = 0;
    dropped_model = 0;
    write_pending = 0;
    expect_counters(0, 0, 0, "after hresetn");
    expect_read(ADDR_ID, ID_VALUE, "ID after hresetn");

    $display("%0d reads checked over %0d hclk cycles, %0d updates passed the top by more than one, %0d clears met an update near the top, %0d failed",
             checks, cycle_count, top_crossings, top_clears, failures);
    if (failures != 0)
      $fatal(1, "%0d checks failed", failures);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(4.0e6);
    $fatal(1, "watchdog: no verdict after %0d hclk cycles", cycle_count);
  end

endmodule
