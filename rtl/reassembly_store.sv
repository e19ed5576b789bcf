// Eight-bank word store for frames under reassembly.
module reassembly_store
  import mcrs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // MERGER WRITES
  input  logic [1:0]            write_valid,
  input  logic [2:0]            write_bank [2],
  input  logic [BLOCK_BITS-1:0] write_address [2],
  input  logic [127:0]          write_data [2],

  // OUTPUT READS
  input  logic                  read_valid,
  input  logic [2:0]            read_bank,
  input  logic [BLOCK_BITS-1:0] read_address,
  output logic                  read_grant,
  output logic                  read_data_valid,
  output logic [127:0]          read_data
);

  localparam int BANKS = WORDS_PER_BLOCK;

  logic [BANKS-1:0] bank_written;
  logic [BANKS-1:0] read_select;
  logic [127:0]     bank_read_data [BANKS];

  // BANKS
  // A write wins its bank. The read is refused that cycle and comes again.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic                  write_first;
    logic                  write_second;
    logic                  read_here;
    logic                  bank_enable;
    logic [BLOCK_BITS-1:0] bank_address;
    logic [127:0]          bank_write_data;

    assign write_first = write_valid[0] & (write_bank[0] == 3'(b));
    assign write_second = write_valid[1] & (write_bank[1] == 3'(b));
    assign bank_written[b] = write_first | write_second;
    assign read_select[b] = read_valid & (read_bank == 3'(b));
    assign read_here = read_select[b] & ~bank_written[b];
    assign bank_enable = bank_written[b] | read_here;

    always_comb begin
      if (write_first) begin
        bank_address = write_address[0];
      end else if (write_second) begin
        bank_address = write_address[1];
      end else begin
        bank_address = read_address;
      end
    end

    assign bank_write_data = write_first ? write_data[0] : write_data[1];

    sram_256x128 u_bank (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (bank_enable),
      .write      (bank_written[b]),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );
  end

  assign read_grant = read_valid & ~|(read_select & bank_written);

  // READ PIPELINE
  // The bank select is registered with the read and applied to the macro
  // outputs in the next cycle, so the access time is not followed by a decode.
  logic             read_pending;
  logic [BANKS-1:0] pending_select;
  logic [127:0]     selected_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_select <= '0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending <= read_grant;
      pending_select <= read_grant ? read_select : '0;
      read_data_valid <= read_pending;
    end
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_data = selected_data | ({128{pending_select[b]}} & bank_read_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= selected_data;
    end
  end

  // ASSERTIONS
  write_banks_distinct: assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid == 2'b11) |-> (write_bank[0] != write_bank[1]));

endmodule
