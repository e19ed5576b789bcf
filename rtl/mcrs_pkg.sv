// Codes, sizes and record layouts shared by the reconciliation units.
package mcrs_pkg;

  // CONTROL CHARACTERS
  localparam logic [7:0] CODE_IDLE      = 8'h07;
  localparam logic [7:0] CODE_START     = 8'hFB;
  localparam logic [7:0] CODE_TERMINATE = 8'hFD;
  localparam logic [7:0] CODE_ERROR     = 8'hFE;
  localparam logic [7:0] CODE_HEADER    = 8'h5C;
  localparam logic [7:0] CODE_EPAM      = 8'h9C;

  // DESKEW ENTRY KINDS
  localparam logic [1:0] KIND_PAYLOAD    = 2'd0;
  localparam logic [1:0] KIND_EPAM       = 2'd1;
  localparam logic [1:0] KIND_LOSS_OPEN  = 2'd2;
  localparam logic [1:0] KIND_LOSS_CLOSE = 2'd3;

  // CORE CLOCK AND THE CYCLE COUNTS DERIVED FROM IT
  // The core clock period for which the layout is built, in fs. Every rule that the
  // specification states as a time but the RTL counts in core cycles is derived from it
  // here, rounded up, and the reference model reads the same lines (specification,
  // section Sizes and margins, Cycle counts).
  localparam longint CORE_PERIOD_FS = 64'd640_000;
  // EPAM hold and lone join: 600 ns of skew and 25.8 ns for the channels' different
  // synchronizer and pipeline delays; at most 982 cycles at 640 ps (deskew budget).
  localparam longint HOLD_TIME_FS   = 64'd625_768_000;
  // Stop timeout of a joined channel whose progress has not moved: over four rx periods.
  localparam longint STALL_TIME_FS  = 64'd11_377_600;
  localparam int HOLD_CYCLES  = int'((HOLD_TIME_FS + CORE_PERIOD_FS - 1) / CORE_PERIOD_FS);
  localparam int STALL_CYCLES = int'((STALL_TIME_FS + CORE_PERIOD_FS - 1) / CORE_PERIOD_FS);
  // Widths of the counters that hold them (merger_order: epam_age, stall_count).
  localparam int HOLD_COUNT_BITS  = 10;
  localparam int STALL_COUNT_BITS = 5;

  // SIZES
  localparam int MAX_CONTEXTS     = 64;
  localparam int CONTEXT_BITS     = 6;
  localparam int BLOCKS           = 256;
  localparam int BLOCK_BITS       = 8;
  localparam int WORDS_PER_BLOCK  = 8;
  localparam int DESKEW_DEPTH     = 256;
  localparam int DESCRIPTOR_DEPTH = 128;

  typedef struct packed {
    logic        uncorr;
    logic [7:0]  ctrl;
    logic [63:0] data;
  } quantum_t;

  // Fields held in the 256x34 macro of each deskew buffer
  typedef struct packed {
    logic [7:0]              ctrl;
    logic                    uncorr;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [1:0]              kind;
    logic                    epoch;
    logic [15:0]             position;
  } entry_tag_t;

  // Fields held in the 64x28 descriptor macros (two bits spare)
  typedef struct packed {
    logic [BLOCK_BITS-1:0]   first_block;
    logic [10:0]             byte_count;
    logic                    error;
    logic [CONTEXT_BITS-1:0] context_index;
  } descriptor_t;

  // Per-context reassembly state, read and written by the merger every cycle
  typedef struct packed {
    logic                  in_frame;
    logic                  discarding;     // poisoned frame, bytes dropped until /T/
    logic                  error;
    logic                  skip_pending;   // four preamble bytes still to skip
    logic                  has_block;
    logic [3:0]            fill;           // bytes held in partial
    logic [119:0]          partial;        // byte k in bits 8k+7:8k
    logic [BLOCK_BITS-1:0] first_block;
    logic [BLOCK_BITS-1:0] write_block;
    logic [2:0]            write_word;
    logic [10:0]           byte_count;
  } context_state_t;

endpackage
