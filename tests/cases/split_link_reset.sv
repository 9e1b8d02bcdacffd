// brownsea_cls as of commit 48ff0e2, the top before the link resets took the other side's synchronised reset
module brownsea_cls #(
  parameter int NUM_BANKS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        key0_valid,
  output logic        key0_ready,
  input  logic [39:0] key0_data,
  input  logic        key1_valid,
  output logic        key1_ready,
  input  logic [39:0] key1_data,
  input  logic        key2_valid,
  output logic        key2_ready,
  input  logic [39:0] key2_data,
  input  logic        key3_valid,
  output logic        key3_ready,
  input  logic [39:0] key3_data,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import brownsea_cls_pkg::*;

  // resets
  logic core_reset_n;
  logic axi_reset_n;
  logic core_link_reset_n;
  logic axi_link_reset_n;
  logic link_reset_in_n;

  assign link_reset_in_n = rst_n && axi_rst_n;

  reset_sync core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync axi_reset (
    .clk(axi_clk),
    .reset_in_n(axi_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(axi_reset_n)
  );

  // the command and completion toggles are cleared on both sides by either reset
  reset_sync core_link_reset (
    .clk(clk),
    .reset_in_n(link_reset_in_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_link_reset_n)
  );

  reset_sync axi_link_reset (
    .clk(axi_clk),
    .reset_in_n(link_reset_in_n),
    .scan_mode(scan_mode),
    .reset_out_n(axi_link_reset_n)
  );

  // key links
  logic [3:0] key_valid;
  logic [3:0] key_ready;
  logic [3:0][39:0] key_data;
  logic [3:0] link_valid;
  logic [3:0][39:0] link_data;
  logic [3:0] link_pop;
  logic core_ready;

  assign key_valid = {key3_valid, key2_valid, key1_valid, key0_valid};
  assign key_data = {key3_data, key2_data, key1_data, key0_data};
  assign key0_ready = key_ready[0];
  assign key1_ready = key_ready[1];
  assign key2_ready = key_ready[2];
  assign key3_ready = key_ready[3];

  for (genvar n = 0; n < 4; n++) begin : link
    key_ingress ingress (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .accept(core_ready),
      .key_valid(key_valid[n]),
      .key_ready(key_ready[n]),
      .key_data(key_data[n]),
      .head_valid(link_valid[n]),
      .head_data(link_data[n]),
      .pop(link_pop[n])
    );
  end

  // update engine slots
  logic engine_request;
  slot_kind_t engine_kind;
  logic [KEY_WIDTH-1:0] engine_key;
  write_slot_t engine_write;
  logic [INDEX_WIDTH-1:0] engine_init_index;
  logic engine_grant;
  logic delivered;

  // slot pipeline, indexed by the edge that loads each register
  slot_kind_t engine_issue_kind;
  slot_kind_t slot_kind [2:10];
  logic [KEY_WIDTH-1:0] slot_key [2:10];
  logic [19:0] slot_fields [2:10];
  logic [NUM_BANKS-1:0][INDEX_WIDTH-1:0] slot_index;

  lookup_arbiter #(
    .NUM_BANKS(NUM_BANKS)
  ) arbiter (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_pop(link_pop),
    .engine_request(engine_request),
    .engine_kind(engine_kind),
    .engine_key(engine_key),
    .engine_init_index(engine_init_index),
    .engine_grant(engine_grant),
    .delivered(delivered),
    .engine_issue_kind(engine_issue_kind),
    .grant_kind(slot_kind[2]),
    .grant_key(slot_key[2]),
    .grant_fields(slot_fields[2]),
    .grant_index(slot_index)
  );

  for (genvar stage = 3; stage <= 10; stage++) begin : slot_stage
    logic stage_clk;
    slot_kind_t kind;
    logic [KEY_WIDTH-1:0] key;
    logic [19:0] fields;

    clock_gate gate (
      .clk(clk),
      .enable(slot_kind[stage-1] != SLOT_IDLE),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        kind <= SLOT_IDLE;
      end else begin
        kind <= slot_kind[stage-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      key <= slot_key[stage-1];
      fields <= slot_fields[stage-1];
    end

    assign slot_kind[stage] = kind;
    assign slot_key[stage] = key;
    assign slot_fields[stage] = fields;
  end

  // hash banks: E3 address, E4 capture, E5 hit and flow
  logic [NUM_BANKS-1:0][63:0] bank_capture;
  logic [NUM_BANKS-1:0] bank_hit;
  logic [NUM_BANKS-1:0][FLOW_WIDTH-1:0] bank_flow;
  logic [NUM_BANKS-1:0][1:0] return_used;
  logic [NUM_BANKS-1:0][1:0] return_hit;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank_channel
    hash_bank bank (
      .clk(clk),
      .scan_en(scan_en),
      .engine_issue_kind(engine_issue_kind),
      .access_kind(slot_kind[2]),
      .access_index(slot_index[b]),
      .init_index(slot_key[2][INDEX_WIDTH-1:0]),
      .compare_kind(slot_kind[4]),
      .key_load(slot_kind[3] != SLOT_IDLE),
      .next_key(slot_key[3]),
      .bank_write(engine_write.bank_write[b]),
      .bank_mask(engine_write.bank_mask),
      .bank_value(engine_write.bank_value),
      .capture(bank_capture[b]),
      .hit(bank_hit[b]),
      .flow(bank_flow[b]),
      .return_used(return_used[b]),
      .return_hit(return_hit[b])
    );
  end

  // chain walk: E5 copy A address, E6 capture, E7 node 1 and copy B address, E8 capture
  logic node1_hit;
  logic [FLOW_WIDTH-1:0] node1_flow;
  logic node2_hit;
  logic [FLOW_WIDTH-1:0] node2_flow;
  logic read_return_valid;
  read_return_t read_return;
  logic [31:0] return_chain_slot1;
  logic return_node1_read;
  logic [NODE_WIDTH-1:0] return_node1_number;
  logic [63:0] return_node1_word;
  logic return_node2_read;
  logic [NODE_WIDTH-1:0] return_node2_number;
  logic [63:0] return_node2_word;

  chain_walk chain (
    .clk(clk),
    .reset_n(core_reset_n),
    .load_a_kind(slot_kind[3]),
    .load_a_index(slot_key[3][NODE_WIDTH-1:0]),
    .access_a_kind(slot_kind[4]),
    .access_a_index(slot_key[4][NODE_WIDTH-1:0]),
    .chain_slot1(bank_capture[NUM_BANKS-1][63:32]),
    .load_b_kind(slot_kind[5]),
    .load_b_index(slot_key[5][NODE_WIDTH-1:0]),
    .access_b_kind(slot_kind[6]),
    .access_b_key(slot_key[6]),
    .return_kind(slot_kind[7]),
    .compare_key(slot_key[8]),
    .overflow_write(engine_write.overflow_write),
    .overflow_node(engine_write.overflow_node),
    .overflow_mask(engine_write.overflow_mask),
    .overflow_value(engine_write.overflow_value),
    .node1_hit(node1_hit),
    .node1_flow(node1_flow),
    .node2_hit(node2_hit),
    .node2_flow(node2_flow),
    .read_return_valid(read_return_valid),
    .return_chain_slot1(return_chain_slot1),
    .return_node1_read(return_node1_read),
    .return_node1_number(return_node1_number),
    .return_node1_word(return_node1_word),
    .return_node2_read(return_node2_read),
    .return_node2_number(return_node2_number),
    .return_node2_word(return_node2_word)
  );

  always_comb begin
    read_return = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_return.bank_used[b] = return_used[b];
      read_return.bank_hit[b] = return_hit[b];
    end
    read_return.chain_slot1 = return_chain_slot1;
    read_return.node1_read = return_node1_read;
    read_return.node1_number = return_node1_number;
    read_return.node1_word = return_node1_word;
    read_return.node2_read = return_node2_read;
    read_return.node2_number = return_node2_number;
    read_return.node2_word = return_node2_word;
  end

  // results: E9 merged flow and address, E10 capture, E11 descriptor
  logic descriptor_valid;
  logic [63:0] descriptor;
  logic [31:0] lookup_count;
  logic [31:0] miss_count;

  result_stage #(
    .NUM_BANKS(NUM_BANKS)
  ) result (
    .clk(clk),
    .bank_hit(bank_hit),
    .bank_flow(bank_flow),
    .node1_hit(node1_hit),
    .node1_flow(node1_flow),
    .node2_hit(node2_hit),
    .node2_flow(node2_flow),
    .load_kind(slot_kind[7]),
    .access_kind(slot_kind[8]),
    .init_index(slot_key[8][INDEX_WIDTH-1:0]),
    .output_kind(slot_kind[10]),
    .output_key(slot_key[10]),
    .output_fields(slot_fields[10]),
    .result_write(engine_write.result_write),
    .result_flow(engine_write.result_flow),
    .result_value(engine_write.result_value),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor)
  );

  desc_egress egress (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .delivered(delivered),
    .lookup_count(lookup_count),
    .miss_count(miss_count)
  );

  // update engine and register file
  logic command_toggle;
  logic [1:0] command_opcode;
  logic [KEY_WIDTH-1:0] command_key;
  logic [FLOW_WIDTH-1:0] command_flow;
  logic [RESULT_WIDTH-1:0] command_result;
  logic command_ack_toggle;
  logic completion_toggle;
  logic [3:0] completion_status;
  logic completion_ack_toggle;
  logic engine_draining;
  logic core_link_up;
  logic port_ready;
  logic [12:0] flow_count;
  logic [9:0] free_nodes;
  logic [MAX_BANKS-1:0][10:0] bank_count;

  update_engine #(
    .NUM_BANKS(NUM_BANKS)
  ) engine (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .core_link_reset_n(core_link_reset_n),
    .scan_en(scan_en),
    .engine_request(engine_request),
    .engine_kind(engine_kind),
    .engine_key(engine_key),
    .engine_write(engine_write),
    .engine_init_index(engine_init_index),
    .engine_grant(engine_grant),
    .read_return_valid(read_return_valid),
    .read_return(read_return),
    .command_toggle(command_toggle),
    .command_opcode(command_opcode),
    .command_key(command_key),
    .command_flow(command_flow),
    .command_result(command_result),
    .command_ack_toggle(command_ack_toggle),
    .completion_toggle(completion_toggle),
    .completion_status(completion_status),
    .completion_ack_toggle(completion_ack_toggle),
    .core_ready(core_ready),
    .engine_draining(engine_draining),
    .core_link_up(core_link_up),
    .flow_count(flow_count),
    .free_nodes(free_nodes),
    .bank_count(bank_count)
  );

  // READY rises at the same edge as keyN_ready, which is registered from core_ready too
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= core_ready;
    end
  end

  axi_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) registers (
    .axi_clk(axi_clk),
    .axi_reset_n(axi_reset_n),
    .axi_link_reset_n(axi_link_reset_n),
    .scan_en(scan_en),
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
    .command_toggle(command_toggle),
    .command_opcode(command_opcode),
    .command_key(command_key),
    .command_flow(command_flow),
    .command_result(command_result),
    .command_ack_toggle(command_ack_toggle),
    .completion_toggle(completion_toggle),
    .completion_status(completion_status),
    .completion_ack_toggle(completion_ack_toggle),
    .core_ready(port_ready),
    .engine_draining(engine_draining),
    .core_link_up(core_link_up),
    .flow_count(flow_count),
    .free_nodes(free_nodes),
    .bank_count(bank_count),
    .lookup_count(lookup_count),
    .miss_count(miss_count)
  );

  // The channels load their write data from engine_write up to six edges after the grant,
  // so it must hold that long; this assertion and its counter are not synthesized.
  logic [2:0] write_age;
  write_slot_t granted_write;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_age <= 3'd0;
    end else if (engine_grant && engine_kind == SLOT_WRITE) begin
      write_age <= 3'd6;
    end else if (write_age != 3'd0) begin
      write_age <= write_age - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_grant && engine_kind == SLOT_WRITE) begin
      granted_write <= engine_write;
    end
  end

  always_ff @(posedge clk) begin
    assert (write_age == 3'd0 || engine_write == granted_write);
  end

  // scan chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
