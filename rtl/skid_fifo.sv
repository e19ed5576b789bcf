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

  output logic [STORE_BITS:0] count
);

  localparam int STORE_DEPTH = 2 ** STORE_BITS;

  // STORE BEHIND THE HEAD
  logic [WIDTH-1:0]      store [STORE_DEPTH];
  logic [STORE_BITS-1:0] store_write_pointer;
  logic [STORE_BITS-1:0] store_read_pointer;
  logic [STORE_BITS:0]   store_count;
  logic                  head_free;
  logic                  head_from_store;
  logic                  head_from_write;
  logic                  store_push;

  assign head_free = ~read_valid | read_ready;
  assign head_from_store = head_free & (store_count != '0);
  assign head_from_write = head_free & (store_count == '0) & write_valid;
  assign store_push = write_valid & ~head_from_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_pointer <= '0;
      store_read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        store_write_pointer <= store_write_pointer + 1'b1;
      end
      if (head_from_store) begin
        store_read_pointer <= store_read_pointer + 1'b1;
      end
      store_count <= store_count + (STORE_BITS+1)'(store_push) - (STORE_BITS+1)'(head_from_store);
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[store_write_pointer] <= write_data;
    end
  end

  // HEAD
  // The next head is prepared without out_ready, which only enables the load.
  logic             head_load;
  logic [WIDTH-1:0] head_candidate;

  assign head_load = head_free & ((store_count != '0) | write_valid);
  assign head_candidate = (store_count != '0) ? store[store_read_pointer] : write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (head_free) begin
      read_valid <= head_from_store | head_from_write;
    end
  end

  // The head is reset so that the output pins are known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (head_load) begin
      read_data <= head_candidate;
    end
  end

  assign count = store_count + (STORE_BITS+1)'(read_valid);

  // ASSERTIONS
  write_room: assert property (@(posedge clk) disable iff (!rst_n)
    store_push |-> (store_count < (STORE_BITS+1)'(STORE_DEPTH)) || head_from_store);

endmodule
