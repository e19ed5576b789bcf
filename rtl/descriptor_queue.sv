// Queue of finished frame descriptors, in two macros with the head in flops.
module descriptor_queue
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        push,
  input  descriptor_t push_descriptor,
  output logic        full,

  output logic        head_valid,
  output descriptor_t head_descriptor,
  input  logic        pop
);

  localparam int DESCRIPTOR_BITS = BLOCK_BITS + 11 + 1 + CONTEXT_BITS;
  localparam int POINTER_BITS = 7;   // 128 entries, bit 0 picks the macro
  localparam int COUNT_BITS = 8;

  // Full rises one entry early. A push that was decided on the previous
  // cycle's full still finds room.
  localparam int FULL_LEVEL = DESCRIPTOR_DEPTH - 1;

  // OUTPUT STAGE
  // Head and spare in flops. Entries reach it from a macro read or, when the
  // macros hold nothing and no read is in flight, directly from the push.
  logic        spare_valid;
  descriptor_t spare_descriptor;
  logic [1:0]  stage_count;

  assign stage_count = {1'b0, head_valid} + {1'b0, spare_valid};

  // MACRO POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   memory_count;
  logic                    read_pending;
  logic                    read_pending_ram;
  logic                    bypass;
  logic                    memory_write;
  logic                    read_issue;
  logic                    write_collides;
  logic                    room_if_popped;
  logic                    room_if_kept;

  assign bypass = push & (memory_count == '0) & ~read_pending & ~spare_valid;
  assign memory_write = push & ~bypass;
  assign write_collides = memory_write & (write_pointer[0] == read_pointer[0]);

  // A read is issued only if its word will find a free place in the output
  // stage one cycle later, even when nothing is popped then. Both cases are
  // prepared from flops and the pop picks one.
  assign room_if_kept = ~spare_valid & ~(head_valid & read_pending);
  assign room_if_popped = ~(spare_valid & read_pending);
  assign read_issue = (memory_count != '0) & ~write_collides & (pop ? room_if_popped : room_if_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      memory_count <= '0;
      read_pending <= 1'b0;
      read_pending_ram <= 1'b0;
    end else begin
      if (memory_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      memory_count <= memory_count + COUNT_BITS'(memory_write) - COUNT_BITS'(read_issue);
      read_pending <= read_issue;
      read_pending_ram <= read_pointer[0];
    end
  end

  // MACROS
  logic [1:0]  ram_write;
  logic [1:0]  ram_read;
  logic [27:0] ram_read_data [2];
  logic [27:0] ram_write_data;

  assign ram_write_data = {{(28 - DESCRIPTOR_BITS){1'b0}}, push_descriptor};

  for (genvar r = 0; r < 2; r++) begin : gen_ram
    assign ram_write[r] = memory_write & (write_pointer[0] == 1'(r));
    assign ram_read[r] = read_issue & (read_pointer[0] == 1'(r));
  end

  sram_64x28 u_ram0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (ram_write[0] | ram_read[0]),
    .write      (ram_write[0]),
    .address    (ram_write[0] ? write_pointer[POINTER_BITS-1:1] : read_pointer[POINTER_BITS-1:1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  sram_64x28 u_ram1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (ram_write[1] | ram_read[1]),
    .write      (ram_write[1]),
    .address    (ram_write[1] ? write_pointer[POINTER_BITS-1:1] : read_pointer[POINTER_BITS-1:1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  // OUTPUT STAGE UPDATE
  logic        incoming_valid;
  descriptor_t incoming_descriptor;
  logic        shifted_head_valid;
  descriptor_t shifted_head;
  logic        shifted_spare_valid;

  assign incoming_valid = bypass | read_pending;

  always_comb begin
    if (read_pending) begin
      incoming_descriptor = ram_read_data[read_pending_ram][DESCRIPTOR_BITS-1:0];
    end else begin
      incoming_descriptor = push_descriptor;
    end
  end

  always_comb begin
    if (pop) begin
      shifted_head_valid = spare_valid;
      shifted_head = spare_descriptor;
      shifted_spare_valid = 1'b0;
    end else begin
      shifted_head_valid = head_valid;
      shifted_head = head_descriptor;
      shifted_spare_valid = spare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= shifted_head_valid | incoming_valid;
      spare_valid <= shifted_spare_valid | (shifted_head_valid & incoming_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid && !shifted_head_valid) begin
      head_descriptor <= incoming_descriptor;
    end else begin
      head_descriptor <= shifted_head;
    end
    if (incoming_valid && shifted_head_valid) begin
      spare_descriptor <= incoming_descriptor;
    end
  end

  // FULL
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] held_next;

  assign held = memory_count + COUNT_BITS'(read_pending) + COUNT_BITS'(stage_count);
  assign held_next = held + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= held_next >= COUNT_BITS'(FULL_LEVEL);
    end
  end

  // ASSERTIONS
  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

  memory_room: assert property (@(posedge clk) disable iff (!rst_n)
    memory_write |-> (memory_count < COUNT_BITS'(DESCRIPTOR_DEPTH)) || read_issue);

  stage_room: assert property (@(posedge clk) disable iff (!rst_n)
    incoming_valid |-> !(shifted_head_valid && shifted_spare_valid));

endmodule
