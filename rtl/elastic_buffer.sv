// Elastic buffer that carries one channel's quanta from its recovered clock into the core clock.
module elastic_buffer
  import mcrs_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,
  input  logic        rx_uncorr,
  output logic        quantum_valid,
  output quantum_t    quantum,
  output logic        running,
  output logic        slipped
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // RX DOMAIN SIGNALS
  quantum_t   in_q;                 // input registers at the pins
  quantum_t   entry_q [DEPTH];
  logic [3:0] wr_ptr_q;
  logic [3:0] wr_gray_q;
  logic       rx_running_q;         // write side started
  logic       slipped_q;
  logic       core_ready_sync;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_ptr_seen_q;        // read pointer as seen by the write side
  logic       write_window;
  logic       full;
  logic       write;
  logic [3:0] wr_ptr_next;

  // CORE DOMAIN SIGNALS
  logic       rx_running_sync;
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_ptr_seen_q;        // write pointer one cycle behind its synchronizer
  logic       core_ready_q;
  logic       core_running_q;
  logic [3:0] rd_ptr_q;
  logic [3:0] rd_gray_q;
  logic [3:0] rd_ptr_next;
  logic       read;
  logic       quantum_valid_q;
  quantum_t   quantum_q;

  // RX DOMAIN
  always_ff @(posedge rx_clk) begin
    in_q <= {rx_uncorr, rx_ctrl, rx_data};
  end

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_state_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (core_ready_q),
    .sync_out (core_ready_sync)
  );

  sync_bits #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_gray_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_sync)
  );

  // Writes also need the core side's ready flag as it is now, because the read
  // pointer returns to zero in the same core cycle as that flag falls.
  assign write_window = rx_running_q & core_ready_sync;
  assign full = (wr_ptr_q ^ rd_ptr_seen_q) == 4'b1000;
  assign write = write_window & ~full;
  assign wr_ptr_next = wr_ptr_q + 4'd1;

  // The rx reset arrives at any point of the rx period, so only the running flag takes it.
  // The pointer returns home an edge after the flag has fallen, as in a stop, and the core
  // side never sees the pointer move before the stop.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rd_ptr_seen_q <= '0;
      rx_running_q <= 1'b0;
      slipped_q <= 1'b0;
    end else begin
      rd_ptr_seen_q <= gray_to_binary(rd_gray_sync);

      // Start from an empty buffer once the core side is ready and its read pointer is home
      if (!rx_running_q) begin
        if (core_ready_sync && rd_ptr_seen_q == 4'd0) begin
          rx_running_q <= 1'b1;
        end
      end else if (!core_ready_sync) begin
        rx_running_q <= 1'b0;
      end

      // A slip is shown until either side's reset
      if (!core_ready_sync) begin
        slipped_q <= 1'b0;
      end else if (write_window && full) begin
        slipped_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_running_q) begin
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= binary_to_gray(wr_ptr_next);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write) begin
      entry_q[wr_ptr_q[2:0]] <= in_q;
    end
  end

  // CORE DOMAIN
  // The synchronizer holds one after a core reset, so the core side waits until it
  // has seen the write side stop before it declares itself ready.
  sync_bits #(
    .WIDTH       (1),
    .STAGES      (3),
    .RESET_VALUE (1'b1)
  ) u_rx_state_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (rx_running_q),
    .sync_out (rx_running_sync)
  );

  sync_bits #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_wr_gray_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_sync)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_slipped_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (slipped_q),
    .sync_out (slipped)
  );

  // The pointer is taken one cycle after the running flag, so a write side that stops
  // and clears its pointer is always seen stopped first.
  assign read = core_running_q & rx_running_sync & (wr_ptr_seen_q != rd_ptr_q);
  assign rd_ptr_next = rd_ptr_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_ptr_seen_q <= '0;
      core_ready_q <= 1'b0;
      core_running_q <= 1'b0;
      quantum_valid_q <= 1'b0;
      quantum_q <= '0;
    end else begin
      wr_ptr_seen_q <= gray_to_binary(wr_gray_sync);
      quantum_valid_q <= read;

      // Run state
      if (!core_ready_q) begin
        if (!rx_running_sync) begin
          core_ready_q <= 1'b1;
        end
      end else if (!core_running_q) begin
        if (rx_running_sync) begin
          core_running_q <= 1'b1;
        end
      end else if (!rx_running_sync) begin
        core_running_q <= 1'b0;
      end

      if (read) begin
        quantum_q <= entry_q[rd_ptr_q[2:0]];
      end
    end
  end

  // Read side
  // Likewise the core reset clears only the run flags, and the read pointer, which the rx
  // side reads, returns home an edge later.
  always_ff @(posedge core_clk) begin
    if (!core_running_q || !rx_running_sync) begin
      rd_ptr_q <= '0;
      rd_gray_q <= '0;
    end else if (read) begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= binary_to_gray(rd_ptr_next);
    end
  end

  assign quantum_valid = quantum_valid_q;
  assign quantum = quantum_q;
  assign running = core_running_q;

  // ASSERTIONS
  // Each pointer moves by at most one while its side runs, and its Gray register always codes it.
  wr_gray_codes_pointer : assert property (
    @(posedge rx_clk) disable iff (!rx_rst_n)
    wr_gray_q == (wr_ptr_q ^ (wr_ptr_q >> 1))
  );

  wr_pointer_single_step : assert property (
    @(posedge rx_clk) disable iff (!rx_rst_n)
    !(rx_running_q && $past(rx_running_q)) || 4'(wr_ptr_q - $past(wr_ptr_q)) <= 4'd1
  );

  rd_gray_codes_pointer : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    rd_gray_q == (rd_ptr_q ^ (rd_ptr_q >> 1))
  );

  rd_pointer_single_step : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !(core_running_q && $past(core_running_q)) || 4'(rd_ptr_q - $past(rd_ptr_q)) <= 4'd1
  );

  // Pointer jumps only after the stop
  // A pointer that goes back, or on by more than one, is taken for new entries unless the other
  // side already sees this side stopped, so its flag must fall at an earlier edge. The checks
  // stay on in reset and wait for known values, since a four-state run starts at X.
  wr_jump_after_stop : assert property (
    @(posedge rx_clk)
    !$isunknown({$past(wr_gray_q), $past(rx_running_q)})
    && 4'(gray_to_binary(wr_gray_q) - gray_to_binary($past(wr_gray_q))) > 4'd1
    |-> !$past(rx_running_q)
  );

  // The read pointer also goes home one edge after the write side is seen stopped.
  rd_jump_after_stop : assert property (
    @(posedge core_clk)
    !$isunknown({$past(rd_gray_q), $past(core_ready_q), $past(rx_running_sync)})
    && 4'(gray_to_binary(rd_gray_q) - gray_to_binary($past(rd_gray_q))) > 4'd1
    |-> !$past(core_ready_q) || !$past(rx_running_sync)
  );

endmodule
