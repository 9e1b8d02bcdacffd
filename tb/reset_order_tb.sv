`timescale 1ns/1ps

module reset_order_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real AXI_PERIOD = 16.666;
  localparam real DRIVE_DELAY = 1.0;
  localparam real HOLD_LEAD = 1.0;

  localparam logic [11:0] ADDRESS_KEY = 12'h010;
  localparam logic [11:0] ADDRESS_FLOW = 12'h014;
  localparam logic [11:0] ADDRESS_RESULT = 12'h018;
  localparam logic [11:0] ADDRESS_POST = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_COMPLETION = 12'h028;
  localparam logic [11:0] ADDRESS_FLOW_COUNT = 12'h030;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] OPCODE_INSERT = 2'd1;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0001_0000;

  // the flow inserted after the reset
  localparam logic [19:0] FLOW_KEY = 20'h0A7B3;
  localparam logic [10:0] FLOW_INDEX = 11'h35C;
  localparam logic [31:0] FLOW_RESULT = 32'h3A54_71C2;
  localparam logic [7:0] POST_TAG = 8'h5A;
  localparam logic [13:0] KEY_LENGTH = 14'd1500;
  localparam logic [5:0] KEY_FLAGS = 6'h25;

  localparam int AXI_TIMEOUT = 64;
  localparam int READY_POLLS = 1000;
  localparam int COMPLETION_POLLS = 100;
  localparam int DESCRIPTOR_TIMEOUT = 40;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [3:0] key_valid = '0;
  logic [3:0] key_ready;
  logic [3:0][39:0] key_data = '0;

  logic desc_valid;
  logic desc_ready = 1'b1;
  logic [63:0] desc_data;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic [7:0] scan_out;

  brownsea_cls dut (
    .clk(clk),
    .rst_n(rst_n),
    .key0_valid(key_valid[0]),
    .key0_ready(key_ready[0]),
    .key0_data(key_data[0]),
    .key1_valid(key_valid[1]),
    .key1_ready(key_ready[1]),
    .key1_data(key_data[1]),
    .key2_valid(key_valid[2]),
    .key2_ready(key_ready[2]),
    .key2_data(key_data[2]),
    .key3_valid(key_valid[3]),
    .key3_ready(key_ready[3]),
    .key3_data(key_data[3]),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks; axi_clk rises exactly with every other rise of clk
  int axi_edges = 0;
  realtime clk_rise_at = 0.0;
  realtime axi_rise_at = 0.0;

  initial begin : clocks
    forever begin
      #4.166;
      clk_rise_at = $realtime;
      if (!axi_clk) begin
        axi_edges++;
        axi_rise_at = $realtime;
      end
      clk = 1'b1;
      axi_clk = !axi_clk;
      #4.167;
      clk = 1'b0;
    end
  end

  task automatic fail(input string reason);
    $display("RESET ORDER FAIL: %s", reason);
    $fatal(1);
  endtask

  initial begin : watchdog
    #200us;
    fail("watchdog at 200 us");
  end

  // descriptors, counted in the cycle before the edge that takes them
  int descriptors = 0;
  logic [63:0] last_descriptor;

  initial begin : descriptor_monitor
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (desc_valid && desc_ready) begin
        descriptors++;
        last_descriptor = desc_data;
      end
    end
  end

  // AXI4-Lite master; drives and samples DRIVE_DELAY after each axi_clk rise
  task automatic axi_cycle();
    @(posedge axi_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    logic address_taken;
    logic data_taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      axi_cycle();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > AXI_TIMEOUT) fail($sformatf("write of 0x%03x not accepted in %0d axi_clk cycles", address, AXI_TIMEOUT));
    end
    while (!s_axi_bvalid) begin
      axi_cycle();
      cycles++;
      if (cycles > AXI_TIMEOUT) fail($sformatf("no write response to 0x%03x", address));
    end
    if (s_axi_bresp != OKAY) fail($sformatf("write of 0x%08x to 0x%03x answered %0d, not OKAY", data, address, s_axi_bresp));
    axi_cycle();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    while (!s_axi_arready) begin
      axi_cycle();
      cycles++;
      if (cycles > AXI_TIMEOUT) fail($sformatf("read of 0x%03x not accepted in %0d axi_clk cycles", address, AXI_TIMEOUT));
    end
    axi_cycle();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      axi_cycle();
      cycles++;
      if (cycles > AXI_TIMEOUT) fail($sformatf("no read data from 0x%03x", address));
    end
    data = s_axi_rdata;
    if (s_axi_rresp != OKAY) fail($sformatf("read of 0x%03x answered %0d, not OKAY", address, s_axi_rresp));
    axi_cycle();
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    axi_read(ADDRESS_STATUS, status);
    if (status !== expected) fail($sformatf("STATUS read 0x%08x %s, expected 0x%08x", status, when, expected));
    $display("STATUS 0x%08x %s", status, when);
  endtask

  // Nothing is posted while READY is low, so every other bit but CORE_RESET must read zero.
  task automatic wait_ready(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      axi_read(ADDRESS_STATUS, status);
      if ((status & ~(STATUS_READY | STATUS_CORE_RESET)) != 32'd0) fail($sformatf("STATUS read 0x%08x while waiting for READY", status));
      polls++;
      if (polls > READY_POLLS) fail($sformatf("READY still low after %0d reads of STATUS", READY_POLLS));
    end while (!status[0]);
  endtask

  // both resets from the start, then CORE_RESET cleared
  task automatic start_up();
    logic [31:0] status;
    repeat (8) @(posedge axi_clk);
    #(CLK_PERIOD / 2.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_cycle();
    wait_ready(status);
    $display("STATUS 0x%08x when READY rose after the first reset", status);
    if (status[16]) axi_write(ADDRESS_STATUS, STATUS_CORE_RESET);
    expect_status(STATUS_READY, "after the first reset");
  endtask

  // each pulse is released half a clk cycle after an axi_clk rise, between two clk edges
  task automatic pulse_axi_reset(output int release_edge);
    @(posedge axi_clk);
    #(CLK_PERIOD / 2.0);
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #(CLK_PERIOD / 2.0);
    axi_rst_n = 1'b1;
    release_edge = axi_edges;
    $display("axi_rst_n released at %0.3f ns", $realtime);
  endtask

  task automatic pulse_core_reset();
    @(posedge axi_clk);
    #(CLK_PERIOD / 2.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(CLK_PERIOD / 2.0);
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);
  endtask

  task automatic before_next_axi_edge();
    #(axi_rise_at + AXI_PERIOD - HOLD_LEAD - $realtime);
  endtask

  task automatic before_next_clk_edge();
    #(clk_rise_at + CLK_PERIOD - HOLD_LEAD - $realtime);
  endtask

  // The stage is forced to what it held before the edge and released after it, so it keeps that
  // value for one more cycle and takes its input again at the next edge.
  logic held_value;
  logic other_value;

  task automatic report_hold(input string held, input string other, input logic held_after, input logic held_next);
    if (held_after !== held_value) fail($sformatf("%s.first changed while forced", held));
    if (other_value !== 1'b1) fail($sformatf("%s.first did not take the released value at the held edge", other));
    if (held_next !== 1'b1) fail($sformatf("%s.first did not take the released value one edge later", held));
    if (held_value) $display("%s.first already held 1, so the hold changed nothing", held);
    else $display("%s.first held at 0 over the edge at which %s.first took 1", held, other);
  endtask

  task automatic hold_axi_link_reset();
    logic held_after;
    before_next_axi_edge();
    held_value = dut.axi_link_reset.first;
    force dut.axi_link_reset.first = held_value;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    held_after = dut.axi_link_reset.first;
    other_value = dut.axi_reset.first;
    release dut.axi_link_reset.first;
    axi_cycle();
    report_hold("axi_link_reset", "axi_reset", held_after, dut.axi_link_reset.first);
  endtask

  task automatic hold_axi_reset();
    logic held_after;
    before_next_axi_edge();
    held_value = dut.axi_reset.first;
    force dut.axi_reset.first = held_value;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    held_after = dut.axi_reset.first;
    other_value = dut.axi_link_reset.first;
    release dut.axi_reset.first;
    axi_cycle();
    report_hold("axi_reset", "axi_link_reset", held_after, dut.axi_reset.first);
  endtask

  task automatic hold_core_link_reset();
    logic held_after;
    before_next_clk_edge();
    held_value = dut.core_link_reset.first;
    force dut.core_link_reset.first = held_value;
    @(posedge clk);
    #(DRIVE_DELAY);
    held_after = dut.core_link_reset.first;
    other_value = dut.core_reset.first;
    release dut.core_link_reset.first;
    @(posedge clk);
    #(DRIVE_DELAY);
    report_hold("core_link_reset", "core_reset", held_after, dut.core_link_reset.first);
  endtask

  task automatic hold_core_reset();
    logic held_after;
    before_next_clk_edge();
    held_value = dut.core_reset.first;
    force dut.core_reset.first = held_value;
    @(posedge clk);
    #(DRIVE_DELAY);
    held_after = dut.core_reset.first;
    other_value = dut.core_link_reset.first;
    release dut.core_reset.first;
    @(posedge clk);
    #(DRIVE_DELAY);
    report_hold("core_reset", "core_link_reset", held_after, dut.core_reset.first);
  endtask

  // an AXI reset alone: the core was never in reset, nothing is queued and the engine is idle
  task automatic check_after_axi_reset(input int release_edge);
    wait (axi_edges == release_edge + 8);
    #(DRIVE_DELAY);
    expect_status(STATUS_READY, "eight axi_clk cycles after the release");
  endtask

  // a core reset alone: the AXI side saw it, and the table is initialised again
  task automatic check_after_core_reset();
    logic [31:0] status;
    axi_cycle();
    wait_ready(status);
    if (status !== (STATUS_CORE_RESET | STATUS_READY)) fail($sformatf("STATUS read 0x%08x when READY rose after the core reset, expected 0x%08x", status, STATUS_CORE_RESET | STATUS_READY));
    $display("STATUS 0x%08x when READY rose after the core reset", status);
    axi_write(ADDRESS_STATUS, STATUS_CORE_RESET);
    expect_status(STATUS_READY, "after CORE_RESET was cleared");
  endtask

  task automatic insert_and_look_up();
    logic [31:0] value;
    logic [31:0] expected_completion;
    logic [63:0] expected_descriptor;
    int polls;
    int cycles;
    int delivered;

    // post one insert
    axi_write(ADDRESS_KEY, 32'(FLOW_KEY));
    axi_write(ADDRESS_FLOW, 32'(FLOW_INDEX));
    axi_write(ADDRESS_RESULT, FLOW_RESULT);
    axi_write(ADDRESS_POST, {16'd0, POST_TAG, 6'd0, OPCODE_INSERT});

    // its completion, and no other
    expected_completion = {1'b1, 15'd0, POST_TAG, 4'd0, STATUS_OK};
    polls = 0;
    do begin
      axi_read(ADDRESS_COMPLETION, value);
      if (value != 32'd0 && value != expected_completion) fail($sformatf("COMPLETION read 0x%08x, expected 0x%08x", value, expected_completion));
      polls++;
      if (polls > COMPLETION_POLLS) fail($sformatf("no completion after %0d reads", COMPLETION_POLLS));
    end while (value == 32'd0);
    $display("COMPLETION 0x%08x", value);
    axi_read(ADDRESS_COMPLETION, value);
    if (value != 32'd0) fail($sformatf("COMPLETION read 0x%08x after the only completion was read", value));
    expect_status(STATUS_READY, "after the completion was read");
    axi_read(ADDRESS_FLOW_COUNT, value);
    if (value != 32'd1) fail($sformatf("FLOW_COUNT read %0d after one insert", value));

    // look the key up on link 0
    delivered = descriptors;
    @(posedge clk);
    #(DRIVE_DELAY);
    key_data[0] = {KEY_FLAGS, KEY_LENGTH, FLOW_KEY};
    key_valid[0] = 1'b1;
    cycles = 0;
    while (!key_ready[0]) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycles++;
      if (cycles > DESCRIPTOR_TIMEOUT) fail("key0_ready stayed low");
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    key_valid[0] = 1'b0;
    key_data[0] = '0;
    cycles = 0;
    while (descriptors == delivered) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycles++;
      if (cycles > DESCRIPTOR_TIMEOUT) fail($sformatf("no descriptor %0d clk cycles after the key", DESCRIPTOR_TIMEOUT));
    end
    expected_descriptor = {KEY_FLAGS, KEY_LENGTH, 1'b1, FLOW_INDEX, FLOW_RESULT};
    if (last_descriptor !== expected_descriptor) fail($sformatf("descriptor 0x%016x, expected 0x%016x", last_descriptor, expected_descriptor));
    $display("descriptor 0x%016x", last_descriptor);
    repeat (DESCRIPTOR_TIMEOUT) @(posedge clk);
    if (descriptors != 1) fail($sformatf("%0d descriptors for one key", descriptors));
  endtask

  initial begin : main
    string case_name;
    int release_edge;
    if (!$value$plusargs("case=%s", case_name)) fail("no +case given");
    start_up();
    case (case_name)
      "axi_link_late": begin
        pulse_axi_reset(release_edge);
        hold_axi_link_reset();
        check_after_axi_reset(release_edge);
      end
      "axi_reset_late": begin
        pulse_axi_reset(release_edge);
        hold_axi_reset();
        check_after_axi_reset(release_edge);
      end
      "core_link_late": begin
        pulse_core_reset();
        hold_core_link_reset();
        check_after_core_reset();
      end
      "core_reset_late": begin
        pulse_core_reset();
        hold_core_reset();
        check_after_core_reset();
      end
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    insert_and_look_up();
    $display("RESET ORDER PASS");
    $finish;
  end

endmodule
