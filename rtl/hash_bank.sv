module hash_bank
  import brownsea_cls_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  slot_kind_t engine_issue_kind,
  input  slot_kind_t access_kind,
  input  logic [INDEX_WIDTH-1:0] access_index,
  input  logic [INDEX_WIDTH-1:0] init_index,
  input  slot_kind_t compare_kind,
  input  logic key_load,
  input  logic [KEY_WIDTH-1:0] next_key,

  input  logic bank_write,
  input  logic [1:0] bank_mask,
  input  logic [31:0] bank_value,

  output logic [63:0] capture,
  output logic hit,
  output logic [FLOW_WIDTH-1:0] flow,
  output logic [1:0] return_used,
  output logic [1:0] return_hit
);

  logic load_write;
  logic sram_write;
  logic enable;
  logic [INDEX_WIDTH-1:0] address;
  logic [31:0] write_data;
  logic [1:0] write_mask;
  logic [63:0] read_data;
  logic [1:0][31:0] slot;
  logic [1:0] slot_used;
  logic [1:0] slot_hit;
  logic key_clk;
  logic [KEY_WIDTH-1:0] compare_key;

  // write data and mask are loaded one edge ahead of the write and held through it,
  // because the SRAM's input hold is longer than a register beside its pins gives
  assign load_write = engine_issue_kind == SLOT_INIT || (engine_issue_kind == SLOT_WRITE && bank_write);
  assign sram_write = access_kind == SLOT_INIT || (access_kind == SLOT_WRITE && bank_write);

  always_ff @(posedge clk) begin
    if (load_write) begin
      write_data <= engine_issue_kind == SLOT_INIT ? 32'd0 : bank_value;
      write_mask <= engine_issue_kind == SLOT_INIT ? 2'b11 : bank_mask;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(load_write && sram_write));
  end

  // address mux
  assign address = access_kind == SLOT_INIT ? init_index : access_index;
  assign enable = access_kind == SLOT_LOOKUP || access_kind == SLOT_READ || sram_write;

  sram_512x64 ram (
    .clk(clk),
    .enable(enable),
    .write(sram_write),
    .address(address),
    .write_data({write_data, write_data}),
    .write_mask({{32{write_mask[1]}}, {32{write_mask[0]}}}),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  // Each channel loads its own copy of the key with the capture, because one register driving
  // the compares of every bank across the strip row missed the period at the slow corner.
  clock_gate key_gate (
    .clk(clk),
    .enable(key_load),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    compare_key <= next_key;
  end

  // two-slot compare
  assign slot = capture;

  for (genvar s = 0; s < 2; s++) begin : slots
    assign slot_used[s] = slot[s][SLOT_VALID_BIT] || slot[s][SLOT_LINK_BIT];
    assign slot_hit[s] = slot[s][SLOT_VALID_BIT] && slot[s][KEY_WIDTH-1:0] == compare_key;
  end

  always_ff @(posedge clk) begin
    hit <= slot_hit != 2'b00;
    flow <= slot_hit[1] ? slot[1][KEY_WIDTH +: FLOW_WIDTH] : slot[0][KEY_WIDTH +: FLOW_WIDTH];
  end

  // held for the read return; read slots are at least eight cycles apart
  always_ff @(posedge clk) begin
    if (compare_kind == SLOT_READ) begin
      return_used <= slot_used;
      return_hit <= slot_hit;
    end
  end

endmodule
