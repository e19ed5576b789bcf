// Small FIFO whose head is a register, for driving a valid/ready output.
module skid_fifo #(
  parameter int WIDTH = 8,
  parameter int STORE_BITS = 2   // 2**STORE_BITS places behind the head
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                write_valid,
  input  logic [WIDTH-1:0]    write_data,

  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data,
  input  logic                read_ready,
  output logic                read_taken,   // a word left at the last edge

  output logic [STORE_BITS:0] count
);

  localparam int STORE_DEPTH = 2 ** STORE_BITS;

  // READY ONE CYCLE LATE
  // read_ready reaches only the head's load select and this copy. The store
  // learns one cycle later whether the head took the word offered to it.
  logic read_ready_q;
  logic read_valid_q;
  logic head_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_ready_q <= read_ready;
      read_valid_q <= read_valid;
    end
  end

  assign head_taken = read_valid & (read_ready_q | ~read_valid_q);
  assign read_taken = read_valid_q & read_ready_q;

  // STORE BEHIND THE HEAD
  // Every word is written to the store, also one that goes straight to the
  // head. Its entry is released in the cycle after the head took it, and its
  // place can be written again at that edge.
  logic [WIDTH-1:0]      store [STORE_DEPTH];
  logic [STORE_BITS-1:0] store_write_pointer;
  logic [STORE_BITS-1:0] store_read_pointer;
  logic [STORE_BITS-1:0] store_next_pointer;
  logic [STORE_BITS:0]   store_count;
  logic [STORE_BITS:0]   store_left;
  logic                  store_nonempty;

  assign store_next_pointer = store_read_pointer + STORE_BITS'(head_taken);
  assign store_left = store_count - (STORE_BITS+1)'(head_taken);
  assign store_nonempty = store_left != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_pointer <= '0;
      store_read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (write_valid) begin
        store_write_pointer <= store_write_pointer + 1'b1;
      end
      store_read_pointer <= store_next_pointer;
      store_count <= store_left + (STORE_BITS+1)'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      store[store_write_pointer] <= write_data;
    end
  end

  // HEAD CANDIDATE
  logic             candidate_valid;
  logic [WIDTH-1:0] candidate_data;

  assign candidate_valid = store_nonempty | write_valid;
  assign candidate_data = store_nonempty ? store[store_next_pointer] : write_data;

  // HEAD
  // Both next values are prepared from flops, and read_ready only picks one,
  // so the port reaches the head through a single mux. The reset is applied
  // to both prepared values to keep it off that path. They are kept nets,
  // because synthesis otherwise folds read_ready into a deep load enable.
  (* keep *) logic             ready_valid;
  (* keep *) logic             hold_valid;
  (* keep *) logic [WIDTH-1:0] ready_data;
  (* keep *) logic [WIDTH-1:0] hold_data;

  always_comb begin
    ready_valid = rst_n & candidate_valid;
    hold_valid = rst_n & (read_valid | candidate_valid);

    if (!rst_n) begin
      ready_data = '0;
    end else if (candidate_valid) begin
      ready_data = candidate_data;
    end else begin
      ready_data = read_data;
    end

    if (!rst_n) begin
      hold_data = '0;
    end else if (!read_valid && candidate_valid) begin
      hold_data = candidate_data;
    end else begin
      hold_data = read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_valid <= ready_valid;
      read_data <= ready_data;
    end else begin
      read_valid <= hold_valid;
      read_data <= hold_data;
    end
  end

  assign count = store_left + (STORE_BITS+1)'(read_valid);

  // ASSERTIONS
  write_room: assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> store_left < (STORE_BITS+1)'(STORE_DEPTH));

  head_holds: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && !read_ready |=> read_valid && $stable(read_data));

endmodule
