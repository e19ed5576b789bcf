// Deskew buffer: one channel's entries in a 256-entry circular buffer with a head stage in flops.
module deskew_buffer
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    flush,
  input  logic                    write_valid,
  input  logic [63:0]             write_data,
  input  entry_tag_t              write_tag,
  input  logic                    progress_update,
  input  logic                    progress_epoch,
  input  logic [15:0]             progress_position,
  output logic                    head_valid,
  output logic [63:0]             head_data,
  output logic [7:0]              head_ctrl,
  output logic                    head_uncorr,
  output logic [CONTEXTS-1:0]     head_context,
  output logic [CONTEXT_BITS-1:0] head_context_index,
  output logic [1:0]              head_kind,
  output logic                    head_epoch,
  output logic [15:0]             head_position,
  input  logic                    head_pop,
  output logic                    ready_epoch,
  output logic [15:0]             ready_position,
  output logic [8:0]              occupancy,
  output logic                    overflow
);

  // Head stage, fetch register and the read in the macro together never hold more than this.
  localparam int PREFETCH = 3;

  typedef struct packed {
    logic [CONTEXTS-1:0] context_select;
    entry_tag_t          tag;
    logic [63:0]         data;
  } head_entry_t;

  // MACRO PORT
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic [8:0]  stored_q;          // entries in the macros not yet read
  logic [8:0]  occupancy_q;       // every entry held, head stage included
  logic        read_pending_q;    // a read is in the macros this cycle
  logic        accept;
  logic        read_issue;
  logic [2:0]  prefetch_count;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;
  entry_tag_t  ram_tag;

  // A full buffer drops the entry, and the merger makes both channels leave on the overflow.
  assign accept = write_valid && !flush && !occupancy_q[8];

  // Writes own the port, and a read waits for a cycle without one.
  assign read_issue = !write_valid && !flush && stored_q != 9'd0 && prefetch_count < 3'(PREFETCH);
  assign ram_enable = accept || read_issue;
  assign ram_address = write_valid ? write_pointer_q : read_pointer_q;

  sram_256x64 u_data_ram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (ram_enable),
    .write      (accept),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  sram_256x34 u_tag_ram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (ram_enable),
    .write      (accept),
    .address    (ram_address),
    .write_data (write_tag),
    .read_data  (ram_tag)
  );

  // FETCH REGISTER
  // The macro output is registered as it is, and the context is decoded after it.
  logic        fetch_valid_q;
  logic [63:0] fetch_data_q;
  entry_tag_t  fetch_tag_q;
  head_entry_t fetch_entry;

  always_comb begin
    fetch_entry.data = fetch_data_q;
    fetch_entry.tag = fetch_tag_q;
    for (int i = 0; i < CONTEXTS; i++) begin
      fetch_entry.context_select[i] = fetch_tag_q.context_index == CONTEXT_BITS'(i);
    end
  end

  // HEAD STAGE
  logic        head0_valid_q;
  logic        head1_valid_q;
  head_entry_t head0_q;
  head_entry_t head1_q;
  logic        pop;
  logic        fetch_moves;

  // head_pop comes late from the merger's pick, so it only steers the last mux level.
  logic [8:0]  occupancy_kept;
  logic [8:0]  occupancy_after_pop;

  assign pop = head_pop && head0_valid_q;
  assign occupancy_kept = accept ? occupancy_q + 9'd1 : occupancy_q;
  assign occupancy_after_pop = accept ? occupancy_q : occupancy_q - 9'd1;
  assign fetch_moves = fetch_valid_q && (!head0_valid_q || !head1_valid_q || pop);
  assign prefetch_count = 3'(head0_valid_q) + 3'(head1_valid_q) + 3'(fetch_valid_q) + 3'(read_pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      occupancy_q <= '0;
      read_pending_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      head0_valid_q <= 1'b0;
      head1_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      stored_q <= stored_q + 9'(accept) - 9'(read_issue);
      occupancy_q <= pop ? occupancy_after_pop : occupancy_kept;
      read_pending_q <= read_issue;
      fetch_valid_q <= read_pending_q || (fetch_valid_q && !fetch_moves);
      head0_valid_q <= fetch_valid_q || head1_valid_q || (head0_valid_q && !pop);
      head1_valid_q <= (head1_valid_q && !pop) || (fetch_valid_q && head0_valid_q && head1_valid_q == pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_data_q <= '0;
      fetch_tag_q <= '0;
      head0_q <= '0;
      head1_q <= '0;
    end else begin
      if (read_pending_q) begin
        fetch_data_q <= ram_data;
        fetch_tag_q <= ram_tag;
      end
      if (pop) begin
        head0_q <= head1_valid_q ? head1_q : fetch_entry;
      end else if (!head0_valid_q) begin
        head0_q <= fetch_entry;
      end
      if (fetch_valid_q && head0_valid_q && head1_valid_q == pop) begin
        head1_q <= fetch_entry;
      end
    end
  end

  assign head_valid = head0_valid_q;
  assign head_data = head0_q.data;
  assign head_ctrl = head0_q.tag.ctrl;
  assign head_uncorr = head0_q.tag.uncorr;
  assign head_context = head0_q.context_select;
  assign head_context_index = head0_q.tag.context_index;
  assign head_kind = head0_q.tag.kind;
  assign head_epoch = head0_q.tag.epoch;
  assign head_position = head0_q.tag.position;
  assign occupancy = occupancy_q;

  // READY KEY
  // A key is published only while every entry written so far sits in the head stage
  // or has left, so an empty head never hides an older entry behind a newer key.
  logic        latest_epoch_q;
  logic [15:0] latest_position_q;
  logic        ready_epoch_q;
  logic [15:0] ready_position_q;
  logic        nothing_behind;
  logic        overflow_q;

  assign nothing_behind = stored_q == 9'd0 && !read_pending_q && !fetch_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latest_epoch_q <= 1'b0;
      latest_position_q <= '0;
      ready_epoch_q <= 1'b0;
      ready_position_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (progress_update) begin
        latest_epoch_q <= progress_epoch;
        latest_position_q <= progress_position;
      end
      if (nothing_behind) begin
        ready_epoch_q <= latest_epoch_q;
        ready_position_q <= latest_position_q;
      end
      overflow_q <= write_valid && !flush && occupancy_q[8];
    end
  end

  assign ready_epoch = ready_epoch_q;
  assign ready_position = ready_position_q;
  assign overflow = overflow_q;

  // ASSERTIONS
  prefetch_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    prefetch_count <= 3'(PREFETCH)
  );

  fetch_never_lost : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    !(read_pending_q && fetch_valid_q) || fetch_moves
  );

  occupancy_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    occupancy_q <= 9'd256
  );

endmodule
