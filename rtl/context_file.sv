// Per-LLID reassembly contexts with tag match, merger read-modify-write and tag access ports.
module context_file
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // TAG MATCH
  input  logic [15:0]             match0_llid,
  output logic [CONTEXTS-1:0]     match0_hit,
  input  logic [15:0]             match1_llid,
  output logic [CONTEXTS-1:0]     match1_hit,

  // MERGER PORT
  input  logic [CONTEXTS-1:0]     read_select,
  output context_state_t          read_state,
  input  logic                    write_enable,
  input  logic [CONTEXTS-1:0]     write_select,
  input  context_state_t          write_state,

  // TAG READ AND WRITE
  input  logic [CONTEXT_BITS-1:0] tag_read_index,
  output logic [15:0]             tag_read_llid,
  input  logic                    register_write,
  input  logic [CONTEXT_BITS-1:0] register_index,
  input  logic [15:0]             register_data,
  input  logic [CONTEXT_BITS-1:0] register_read_index,
  output logic [15:0]             register_read_data
);

  context_state_t state [CONTEXTS];
  logic [15:0]    tag [CONTEXTS];

  // STATE AND TAG REGISTERS
  // Every context and tag sits behind its own clock gate. The gates are open
  // during reset so that the synchronous reset reaches every register.
  for (genvar i = 0; i < CONTEXTS; i++) begin : gen_context
    logic state_clock_enable;
    logic state_clk;
    logic tag_clock_enable;
    logic tag_clk;
    context_state_t state_register;
    logic [15:0]    tag_register;

    assign state_clock_enable = (write_enable & write_select[i]) | ~rst_n;
    assign tag_clock_enable   = (register_write & (register_index == CONTEXT_BITS'(i))) | ~rst_n;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        state_register <= '0;
      end else begin
        state_register <= write_state;
      end
    end

    always_ff @(posedge tag_clk) begin
      if (!rst_n) begin
        tag_register <= '0;
      end else begin
        tag_register <= register_data;
      end
    end

    assign state[i] = state_register;
    assign tag[i]   = tag_register;
  end

  // TAG MATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match0_hit <= '0;
      match1_hit <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        match0_hit[i] <= (tag[i] == match0_llid);
        match1_hit[i] <= (tag[i] == match1_llid);
      end
    end
  end

  // MERGER READ
  // The select is one-hot or zero, so the read is an AND-OR. The OR is built
  // as a balanced tree of six levels, which covers up to 64 contexts.
  context_state_t read_tree [127];

  for (genvar i = 0; i < 64; i++) begin : gen_read_leaf
    if (i < CONTEXTS) begin : gen_used
      assign read_tree[63+i] = read_select[i] ? state[i] : '0;
    end else begin : gen_unused
      assign read_tree[63+i] = '0;
    end
  end

  for (genvar n = 0; n < 63; n++) begin : gen_read_node
    assign read_tree[n] = read_tree[2*n+1] | read_tree[2*n+2];
  end

  assign read_state = read_tree[0];

  // TAG READS
  always_comb begin
    tag_read_llid      = '0;
    register_read_data = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (tag_read_index == CONTEXT_BITS'(i)) begin
        tag_read_llid = tag[i];
      end
      if (register_read_index == CONTEXT_BITS'(i)) begin
        register_read_data = tag[i];
      end
    end
  end

endmodule
